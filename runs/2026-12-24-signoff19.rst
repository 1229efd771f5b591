Runs 2026-12-24-signoff19 and release10 to release13: release 1.5
=================================================================

A fresh clone of commit 60d83ce with an empty build folder ran ``make
signoff SIGNOFF_RUN=2026-12-24-signoff19`` in 54 min 4 s with exit status 0.
It synthesized once and built the standard block and the compact derivative
side by side at 8 threads each, and judged each under its 1 GHz and 850 MHz
configuration. All four sign-off runs ended in SIGNOFF PASS (28 passed each;
``lock`` does not apply in a clone outside the project folder). Every own and
hand-off check passed and rejected its bad inputs (44 rejections for the
derivative, 45 for the standard block with the DEF digest's), and the unit
tests, the scan shift runs and the four-state reset runs passed.

* The standard block's final DEF has the digest of release 1.4,
  ``49f57a2ed13819b9838069d95e18b80a`` (``make check-standard-def``), and its
  sign-off figures are those of 1.4 at both grades.
* The derivative's final DEF is the same file as that of the working build
  of run 2026-12-24-compact1, digest ``79af9b50b0c84feba7ca4a74bcfc775b``, so
  its views in ``views/compact`` and its rows in ``runs/signoff.csv`` were
  rebuilt unchanged.

``signoff run --release`` on that build, from a clone of commit 87763e4 in
the project folder (so that ``lock`` is compared), then judged each
configuration, two runs side by side at 7 threads each:

* run 2026-12-24-release10, ``signoff/kaimai_txs_compact_1ghz.toml``:
  SIGNOFF PASS, 30 passed, ``lock``, ``rebuilt`` and ``record`` among them,
  in about 13 min;
* run 2026-12-24-release11, ``signoff/kaimai_txs_compact.toml``: SIGNOFF
  PASS, 30 passed, in about 13 min;
* run 2026-12-24-release12, ``signoff/kaimai_txs_1ghz.toml``: SIGNOFF PASS,
  30 passed;
* run 2026-12-24-release13, ``signoff/kaimai_txs.toml``: SIGNOFF PASS, 30
  passed.

``runs/2026-12-24-release10-report.txt`` to
``runs/2026-12-24-release13-report.txt`` hold the check lines of the release
runs. ``tb/pending`` is empty.

Standard block against the derivative
-------------------------------------

Sign-off figures are those of signoff19's sign-off runs, which the release
runs repeat. Clock, hold-cell and cell figures are the own checks' of
signoff19, the worst over SS, TT and FF (at SS in every case).

========================================  ==========================  ==========================
figure                                    standard block (1.4)        compact derivative
========================================  ==========================  ==========================
die                                       166.644 x 107.46 um,        144.72 x 107.46 um,
                                          17,907.6 um2                15,551.6 um2 (goal 15,560)
utilization, start / routed               52.2% / 56.4%               60.4% / 64.8%
setup, func SS, 1 GHz                     +49.3 ps                    +66.5 ps
setup, func SS, 850 MHz                   +161.2 ps                   +158.0 ps
hold, worst in sign-off                   +4.21 ps (shift FF)         +4.55 ps (shift FF)
hold, worst in the own account            +4.02 ps (shift FF)         +4.79 ps (func and shift FF)
hold cells                                689, 1.03%                  657, 53.92 um2, 1.02%
core_clk insertion / skew                 281.5 / 40.9 ps             264.6 / 30.9 ps
tx_clk insertion / skew                   248.0 / 6.5 ps              256.3 / 12.0 ps
shift_clk skew                            40.9 ps                     30.9 ps
SLVT share                                0.5%                        1.0% (257 of 25,879)
static drop, 1 GHz / 850 MHz              0.398% / 0.350%             0.439% / 0.397%
worst drop node                           a VC queue (2.79 mV)        cells between the replay
                                                                      RAMs (3.07 mV)
power, 1 GHz / 850 MHz                    45.41 / 41.30 mW            45.29 / 41.16 mW
standard-cell area                        5,394.0 um2                 5,352.9 um2
placed instances                          26,081                      25,879
routed wire                               311,537 um                  291,616 um
router's violations left, last step       3,101 after one ECO round,  none in any stage
                                          none after a second route
decaps taken off signal M1                154                         96
spares                                    882, 1.66%, 17.3 um         798 in 57 clusters, 1.51%,
                                                                      17.3 um
port buffers, farthest from its pin       9.0 um                      8.3 um
M6 nets across the west RAM / both        378 / 42                    452 / 29
bench goals                               100% / 100%                 100% / 100%
========================================  ==========================  ==========================

The derivative has less wire and fewer cells than the standard block because
its paths are shorter: the egress slabs lie closer to the stamp stage, and
repair and the tree needed fewer buffers.

Worst paths
-----------

Sign-off's worst setup and hold path of each mode, corner, grade and layout,
in ps, from signoff19's sign-off reports. The standard block's are those of
release 1.4 (run record 2026-12-24-release8) to the reports' last digit.

=========  =======  =====  ======  =====  ========  ==========================================  ==================================================
layout     grade    mode   corner  check  slack     start                                       end
=========  =======  =====  ======  =====  ========  ==========================================  ==================================================
compact    1 GHz    func   SS      setup  +66.5     ``u_stamp.s2_body[163]$_SDFF_PP0_``         ``u_stamp.s3_flit[21]$_SDFF_PP0_``
compact    1 GHz    func   SS      hold   +23.1     ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
compact    1 GHz    func   TT      setup  +250.7    ``fab_vc[1]``                               ``u_ingress.g_vc[6].occupancy[4]$_SDFF_PP0_``
compact    1 GHz    func   TT      hold   +12.2     ``u_ingress.in_data[3]$_DFF_P_``            ``u_ingress.in_data[18]$_DFF_P_``
compact    1 GHz    func   FF      setup  +318.2    ``fab_vc[1]``                               ``u_ingress.g_vc[6].occupancy[4]$_SDFF_PP0_``
compact    1 GHz    func   FF      hold   +4.8      ``u_ingress.in_data[3]$_DFF_P_``            ``u_ingress.in_data[18]$_DFF_P_``
compact    1 GHz    shift  SS      setup  +4419.5   ``scan_lockup_15_pclk``                     ``u_apb_regs.request_wdata[7]$_DFFE_PP_``
compact    1 GHz    shift  SS      hold   +14.8     ``scan_in[11]``                             ``u_egress3.g_entry[1].entry_data[28]$_DFF_P_``
compact    1 GHz    shift  TT      setup  +4513.6   ``scan_lockup_15_pclk``                     ``u_apb_regs.request_wdata[7]$_DFFE_PP_``
compact    1 GHz    shift  TT      hold   +7.1      ``apb_wdata[9]``                            ``u_apb_regs.request_wdata[9]$_DFFE_PP_``
compact    1 GHz    shift  FF      setup  +4560.7   ``scan_lockup_15_pclk``                     ``u_apb_regs.request_wdata[7]$_DFFE_PP_``
compact    1 GHz    shift  FF      hold   +4.5      ``apb_wdata[9]``                            ``u_apb_regs.request_wdata[9]$_DFFE_PP_``
compact    850 MHz  func   SS      setup  +158.0    ``u_gearbox1.sl_data[51]$_DFFE_PP_``        ``sl1_data[51]``
compact    850 MHz  func   SS      hold   +23.1     ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
compact    850 MHz  func   TT      setup  +328.8    ``u_gearbox1.sl_data[51]$_DFFE_PP_``        ``sl1_data[51]``
compact    850 MHz  func   TT      hold   +12.2     ``u_ingress.in_data[3]$_DFF_P_``            ``u_ingress.in_data[18]$_DFF_P_``
compact    850 MHz  func   FF      setup  +405.2    ``rx_crd_inc[26]``                          ``u_sched.u_credit_pool.inc_q[26]$_SDFF_PP0_``
compact    850 MHz  func   FF      hold   +4.8      ``u_ingress.in_data[3]$_DFF_P_``            ``u_ingress.in_data[18]$_DFF_P_``
compact    850 MHz  shift  SS      setup  +4419.5   ``scan_lockup_15_pclk``                     ``u_apb_regs.request_wdata[7]$_DFFE_PP_``
compact    850 MHz  shift  SS      hold   +14.8     ``scan_in[11]``                             ``u_egress3.g_entry[1].entry_data[28]$_DFF_P_``
compact    850 MHz  shift  TT      setup  +4513.6   ``scan_lockup_15_pclk``                     ``u_apb_regs.request_wdata[7]$_DFFE_PP_``
compact    850 MHz  shift  TT      hold   +7.1      ``apb_wdata[9]``                            ``u_apb_regs.request_wdata[9]$_DFFE_PP_``
compact    850 MHz  shift  FF      setup  +4560.7   ``scan_lockup_15_pclk``                     ``u_apb_regs.request_wdata[7]$_DFFE_PP_``
compact    850 MHz  shift  FF      hold   +4.5      ``apb_wdata[9]``                            ``u_apb_regs.request_wdata[9]$_DFFE_PP_``
standard   1 GHz    func   SS      setup  +49.3     ``u_egress3.write_hold$_SDFF_PP1_``         ``u_replay.active$_SDFFE_PP0P_``
standard   1 GHz    func   SS      hold   +17.7     ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
standard   1 GHz    func   TT      setup  +223.3    ``fab_vc[2]``                               ``u_ingress.g_vc[2].occupancy[4]$_SDFF_PP0_``
standard   1 GHz    func   TT      hold   +10.1     ``u_gearbox0.sl_data[59]$_DFFE_PP_``        ``u_gearbox0.upper_beats[187]$_SDFF_PP0_``
standard   1 GHz    func   FF      setup  +302.0    ``fab_vc[2]``                               ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_``
standard   1 GHz    func   FF      hold   +4.6      ``fab_data[33]``                            ``u_ingress.in_data[33]$_DFF_P_``
standard   1 GHz    shift  SS      setup  +4531.0   ``scan_lockup_15_pclk``                     ``u_apb_rst_sync.stage1$_DFF_P_``
standard   1 GHz    shift  SS      hold   +17.2     ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
standard   1 GHz    shift  TT      setup  +4576.3   ``scan_lockup_15_pclk``                     ``u_apb_rst_sync.stage1$_DFF_P_``
standard   1 GHz    shift  TT      hold   +9.8      ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
standard   1 GHz    shift  FF      setup  +4600.4   ``scan_lockup_15_pclk``                     ``u_apb_rst_sync.stage1$_DFF_P_``
standard   1 GHz    shift  FF      hold   +4.2      ``fab_data[33]``                            ``u_ingress.in_data[33]$_DFF_P_``
standard   850 MHz  func   SS      setup  +161.2    ``fab_vc[2]``                               ``u_ingress.g_vc[2].occupancy[4]$_SDFF_PP0_``
standard   850 MHz  func   SS      hold   +17.7     ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
standard   850 MHz  func   TT      setup  +314.5    ``fab_vc[2]``                               ``u_ingress.g_vc[2].occupancy[4]$_SDFF_PP0_``
standard   850 MHz  func   TT      hold   +10.1     ``u_gearbox0.sl_data[59]$_DFFE_PP_``        ``u_gearbox0.upper_beats[187]$_SDFF_PP0_``
standard   850 MHz  func   FF      setup  +393.1    ``fab_vc[2]``                               ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_``
standard   850 MHz  func   FF      hold   +4.6      ``fab_data[33]``                            ``u_ingress.in_data[33]$_DFF_P_``
standard   850 MHz  shift  SS      setup  +4531.0   ``scan_lockup_15_pclk``                     ``u_apb_rst_sync.stage1$_DFF_P_``
standard   850 MHz  shift  SS      hold   +17.2     ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
standard   850 MHz  shift  TT      setup  +4576.3   ``scan_lockup_15_pclk``                     ``u_apb_rst_sync.stage1$_DFF_P_``
standard   850 MHz  shift  TT      hold   +9.8      ``rx_ack_seq[3]``                           ``u_replay.ack_seq[3]$_SDFF_PP0_``
standard   850 MHz  shift  FF      setup  +4600.4   ``scan_lockup_15_pclk``                     ``u_apb_rst_sync.stage1$_DFF_P_``
standard   850 MHz  shift  FF      hold   +4.2      ``fab_data[33]``                            ``u_ingress.in_data[33]$_DFF_P_``
=========  =======  =====  ======  =====  ========  ==========================================  ==================================================

The reports give slacks to 0.1 ps; the summary figures of sign-off (+4.55
and +4.21 ps) have one more digit.

How each class of path was closed in the derivative
---------------------------------------------------

No path of the derivative failed at any stage, so no class needed a fix of
its own. Each was judged at placement and global route before the detailed
route, at SS with scan flops, clock gates, OCV and uncertainty:

* Arithmetic: the CRC's full adders between S2 and S3 of the stamp stage are
  the worst at placement (+45.2 ps) and after the route at 1 GHz (+66.5 ps).
  The stamp stage lies in the scheduler column beside the replay pair, as
  in the standard block.
* Control: the replay's ``active`` and limit flags, the worst of the
  standard block, stand at +70.8 ps at placement and are not among the worst
  after the route.
* Crossing of the pair: the S3 write bus and the east RAM's signals cross the
  west RAM on M6 (452 nets). No path across the pair is among the worst.
* Port: ``fab_vc[1]`` into the occupancy counters is the worst at TT and FF
  at 1 GHz, and the sublink outputs at 850 MHz, where core_clk paths have the
  longer period and tx_clk's do not.
* Macro: the replay RAMs' and VC queues' pins are not among the worst.
* Clock: the derivative's trees are shorter and tighter (core_clk 264.6 ps
  and 30.9 ps of skew at SS), with the tree settings unchanged.

SLVT cells are 1.0% of all cells, against the 35% limit.

Maps read
---------

* Congestion: the global route's final report has no overflow; the one edge
  left over capacity in its last iteration lies in the scheduler column, none
  over the replay pair.
* Density: the region report of the first placement, 69 to 72% in each
  region outside the pin bands (run record 2026-12-24-compact1).
* Drop: the drop map at both grades, by node (``make check-drop-nodes``):

  ::

      1 GHz    VDD VC queues 2.834 mV (0.405%)   cells 3.071 mV (0.439%)
               VSS VC queues 2.660 mV (0.380%)   cells 2.638 mV (0.377%)
      850 MHz  VDD VC queues 2.495 mV (0.356%)   cells 2.781 mV (0.397%)
               VSS VC queues 2.342 mV (0.335%)   cells 2.368 mV (0.338%)

.. image:: ../doc/layout_compact.png
   :width: 640
   :alt: routed layout of the compact derivative

The derivative's routed layout, run 2026-12-24-signoff19 (``make
LAYOUT=compact picture-routed``): from west to east the ingress strip, the
VC queues, the scheduler and stamp column, the replay pair with its channel,
and the egress slabs.
