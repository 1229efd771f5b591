Runs 2026-12-24-signoff20 and release14 to release19: release 1.6
=================================================================

A fresh clone of commit 474b1eb with an empty build folder ran ``make
signoff SIGNOFF_RUN=2026-12-24-signoff20`` in 104 min 39 s with exit status 0.
It synthesized the two netlists and built the standard block and then the
compact derivative at 8 threads, beside the ram256 derivative at 7, and
judged each layout under its 1 GHz and 850 MHz configuration. All six sign-off
runs ended in SIGNOFF PASS (29 passed each, ``lock`` among them; ``record``
is written, not compared, in a recording run). Every own and hand-off check
passed and rejected its bad inputs (44 rejections for the ram256 derivative,
45 each for the compact derivative and the standard block with the DEF
digest's), and the unit tests, the scan shift runs and the four-state reset
runs passed.

* The standard block's final DEF has the digest of release 1.4,
  ``49f57a2ed13819b9838069d95e18b80a``, and the compact derivative's that of
  release 1.5, ``79af9b50b0c84feba7ca4a74bcfc775b`` (``make check-held-def``
  in each build).
* The ram256 derivative's final DEF is the same file as that of run
  2026-12-24-ram3 (md5 ``f0c80632fc231d74e5f11e774c2f84e5``), so its views in
  ``views/ram256`` were rebuilt unchanged.

``signoff run --release`` on that build, from a clone of commit 942c43b (which adds the unit test
``window_limit``, notes and the recorded figures), then judged each
configuration, two runs side by side at 7 threads each while the compact
derivative was still being built and judged:

* run 2026-12-24-release14, ``signoff/kaimai_txs_ram256_1ghz.toml``:
  SIGNOFF PASS, 30 passed, ``lock``, ``rebuilt`` and ``record`` among them;
* run 2026-12-24-release15, ``signoff/kaimai_txs_ram256.toml``: SIGNOFF
  PASS, 30 passed;
* run 2026-12-24-release16, ``signoff/kaimai_txs_compact_1ghz.toml``: SIGNOFF PASS, 30 passed;
* run 2026-12-24-release17, ``signoff/kaimai_txs_compact.toml``: SIGNOFF PASS, 30 passed;
* run 2026-12-24-release18, ``signoff/kaimai_txs_1ghz.toml``: SIGNOFF PASS,
  30 passed;
* run 2026-12-24-release19, ``signoff/kaimai_txs.toml``: SIGNOFF PASS, 30
  passed.

``runs/2026-12-24-release14-report.txt`` to
``runs/2026-12-24-release19-report.txt`` hold the check lines of the release
runs. ``tb/pending`` is empty.

Compact derivative against ram256
---------------------------------

Sign-off figures are those of signoff20's sign-off runs, which the release
runs repeat. Clock, hold-cell and cell figures are the own checks' of
signoff20: insertion at SS, skew the worst over SS, TT and FF. The compact
derivative's are those of release 1.5, which signoff20 reproduced.

========================================  ==========================  ==========================
figure                                    compact derivative (1.5)    ram256 derivative
========================================  ==========================  ==========================
die                                       144.72 x 107.46 um,         the same
                                          15,551.6 um2
utilization, start / routed               60.4% / 64.8%               60.2% / 64.7%
macros                                    3,932.5 um2                 3,916.6 um2
setup, func SS, 1 GHz                     +66.5 ps                    +41.9 ps
setup, func SS, 850 MHz                   +158.0 ps                   +159.3 ps
hold, worst in sign-off                   +4.55 ps (shift FF)         +2.36 ps (shift FF)
hold, worst in the own account            +4.79 ps                    +2.71 ps (shift FF)
hold cells                                657, 1.02%                  678, 54.85 um2, 1.04%
                                                                      (365 at macro pins)
core_clk insertion / skew                 264.6 / 30.9 ps             266.1 / 20.4 ps
tx_clk insertion / skew                   256.3 / 12.0 ps             252.0 / 7.0 ps
shift_clk skew                            30.9 ps                     23.2 ps
SLVT share                                1.0%                        0.5% (120 of 25,865)
static drop, 1 GHz / 850 MHz              0.439% / 0.397%             0.427% / 0.377%
drop by node, 1 GHz: VC queues            2.83 mV (0.405%)            2.83 mV (0.405%)
drop by node, 1 GHz: replay RAMs          0.82 mV (0.117%)            1.10 mV (0.158%)
drop by node, 1 GHz: cells                3.07 mV (0.439%)            2.99 mV (0.427%)
power, 1 GHz / 850 MHz                    45.29 / 41.16 mW            42.37 / 38.65 mW
macros, 1 GHz / 850 MHz                   36.59 / 32.55 mW            33.74 / 30.10 mW
replay RAMs, 1 GHz / 850 MHz              5.65 / 4.84 mW              2.83 / 2.42 mW (estimate,
                                                                      fake model)
standard-cell area                        5,352.9 um2                 5,367.3 um2
placed instances                          25,879                      25,865
routed wire                               291,616 um                  280,499 um
M6 nets across the RAMs                   452 (west RAM)              228 (20.7% of 1,101)
router's violations left, last step       none in any stage           none in any stage
decaps taken off signal M1                96                          111
spares                                    798 in 57 clusters, 1.51%,  784 in 56 clusters, 1.48%,
                                          17.3 um                     17.6 um
port buffers, farthest from its pin       8.3 um                      4.9 um
scan chains                               16 of 619 to 620 flops      16 of 619 to 620 flops
bench goals                               100% / 100%                 100% / 100%
========================================  ==========================  ==========================

The power falls by 2.9 mW at 1 GHz, the second RAM's clock power in the
model; the cells draw about the same. The routed wire is 11,000 um shorter
because the FIFO storage lies further east: the egress region starts 10.6 um
further west, and fewer nets cross the RAM.

Worst paths
-----------

Sign-off's worst setup and hold path of each mode, corner and grade of the
ram256 derivative, in ps, from signoff20's sign-off reports.

=======  =====  ======  =====  ========  ==============================================  ==================================================
grade    mode   corner  check  slack     start                                           end
=======  =====  ======  =====  ========  ==============================================  ==================================================
1 GHz    func   SS      setup  +41.9     ``u_replay.base[1]$_SDFFE_PP0P_``               ``u_replay.cnt_replay[12]$_SDFFE_PP0P_``
1 GHz    func   SS      hold   +16.5     ``u_egress1.u_rd_hold_sync.stage2$_SDFF_PP1_``  ``u_replay.ack_seq[4]$_SDFF_PP0_``
1 GHz    func   TT      setup  +227.9    ``fab_vc[1]``                                   ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_``
1 GHz    func   TT      hold   +9.7      ``fab_vc[0]``                                   ``u_ingress.in_vc[0]$_SDFF_PP0_``
1 GHz    func   FF      setup  +302.6    ``fab_vc[0]``                                   ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_``
1 GHz    func   FF      hold   +3.6      ``fab_vc[0]``                                   ``u_ingress.in_vc[0]$_SDFF_PP0_``
1 GHz    shift  SS      setup  +4514.9   ``scan_lockup_15_pclk``                         ``u_apb_regs.request_wdata[0]$_DFFE_PP_``
1 GHz    shift  SS      hold   +3.5      ``scan_in[13]``                                 ``u_sched.queued[4]$_SDFF_PP0_``
1 GHz    shift  TT      setup  +4566.1   ``scan_lockup_15_pclk``                         ``u_apb_regs.request_wdata[0]$_DFFE_PP_``
1 GHz    shift  TT      hold   +4.2      ``scan_in[13]``                                 ``u_sched.queued[4]$_SDFF_PP0_``
1 GHz    shift  FF      setup  +4595.9   ``scan_lockup_15_pclk``                         ``u_apb_regs.request_wdata[0]$_DFFE_PP_``
1 GHz    shift  FF      hold   +2.4      ``fab_vc[0]``                                   ``u_ingress.in_vc[0]$_SDFF_PP0_``
850 MHz  func   SS      setup  +159.3    ``u_gearbox3.sl_data[1]$_DFFE_PP_``             ``sl3_data[1]``
850 MHz  func   SS      hold   +16.5     ``u_egress1.u_rd_hold_sync.stage2$_SDFF_PP1_``  ``u_replay.ack_seq[4]$_SDFF_PP0_``
850 MHz  func   TT      setup  +319.0    ``fab_vc[1]``                                   ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_``
850 MHz  func   TT      hold   +9.7      ``fab_vc[0]``                                   ``u_ingress.in_vc[0]$_SDFF_PP0_``
850 MHz  func   FF      setup  +393.8    ``fab_vc[0]``                                   ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_``
850 MHz  func   FF      hold   +3.6      ``fab_vc[0]``                                   ``u_ingress.in_vc[0]$_SDFF_PP0_``
850 MHz  shift  SS      setup  +4514.9   ``scan_lockup_15_pclk``                         ``u_apb_regs.request_wdata[0]$_DFFE_PP_``
850 MHz  shift  SS      hold   +3.5      ``scan_in[13]``                                 ``u_sched.queued[4]$_SDFF_PP0_``
850 MHz  shift  TT      setup  +4566.1   ``scan_lockup_15_pclk``                         ``u_apb_regs.request_wdata[0]$_DFFE_PP_``
850 MHz  shift  TT      hold   +4.2      ``scan_in[13]``                                 ``u_sched.queued[4]$_SDFF_PP0_``
850 MHz  shift  FF      setup  +4595.9   ``scan_lockup_15_pclk``                         ``u_apb_regs.request_wdata[0]$_DFFE_PP_``
850 MHz  shift  FF      hold   +2.4      ``fab_vc[0]``                                   ``u_ingress.in_vc[0]$_SDFF_PP0_``
=======  =====  ======  =====  ========  ==============================================  ==================================================

The RAM's pins at func FF, by the same extraction: the write data from the
S2 flops have +7.41 ps of hold (``u_stamp.s2_body[200]`` into
``wd_in[232]``; 240 pins, ``wd_in[31:16]`` tied), the address +24.02 ps,
``ce_in`` +34.02 ps and ``we_in`` +93.34 ps, and the read data into S2
+176.56 ps. The hold buffers of the write bus count under the macro-pin
cause (365 cells).

How each class of path was closed
---------------------------------

Each idea was judged at placement and global route, at SS with scan flops,
clock gates, OCV and uncertainty:

* Control: the replay's ``active`` flag was the worst at placement once the
  RAM moved east (+32.9 ps, 3.3% of the period), and the replay's counters
  are the worst after the route at 1 GHz (``u_replay.base[1]`` into
  ``u_replay.cnt_replay[12]``, +41.9 ps). Repair after the tree closed them
  by sizing, with SLVT at 0.5%.
* Macro: the RAM's write bus from S2 and its read data into S2 stay in the
  stamp column, against the 12 um pin band. Their setup is not among the
  worst, and their hold is met with the buffers of the macro-pin cause.
* Crossing of the RAM: 228 nets on M6, none among the worst.
* Arithmetic: the CRC adders between S2 and S3, the compact derivative's
  worst, are not among the worst here.
* Port: ``fab_vc`` into the occupancy counters is the worst at TT and FF,
  and the sublink outputs at 850 MHz. The port buffers stand within 4.9 um of
  their pins after the fix of run 2026-12-24-ram3.
* Clock: the trees are tighter than the compact derivative's (core_clk skew
  20.4 ps), with the tree settings unchanged.

Maps read
---------

* Congestion: the first global route's guides over the pin band and the RAM
  (``make LAYOUT=ram256 guide-density``): on M4 to M7 in the band the mean
  demand is 6.7 to 23.0% of the free tracks and 75% at most in a gcell (M5),
  and over the RAM M6 takes 30.6% on the mean and 78% at most; no gcell is
  over 100%. The router's final report has no overflow.
* Density: the region report of the first placement, 65.6 to 68.1% in every
  region outside the pin bands (run record 2026-12-24-ram256).
* Drop: the map of run ram1 led to the RAM's move (run record
  2026-12-24-ram256). By node:

  ::

      1 GHz    VDD VC queues 2.833 mV (0.405%)  RAM 1.103 mV (0.158%)  cells 2.990 mV (0.427%)
               VSS VC queues 2.660 mV (0.380%)  RAM 1.069 mV (0.153%)  cells 2.529 mV (0.361%)
      850 MHz  VDD VC queues 2.494 mV (0.356%)  RAM 1.037 mV (0.148%)  cells 2.639 mV (0.377%)
               VSS VC queues 2.341 mV (0.334%)  RAM 1.005 mV (0.144%)  cells 2.449 mV (0.350%)

.. image:: ../doc/layout_ram256.png
   :width: 640
   :alt: routed layout of the ram256 derivative

The ram256 derivative's routed layout, run 2026-12-24-signoff20 (``make
LAYOUT=ram256 picture-routed``): from west to east the ingress strip, the
VC queues, the scheduler and stamp column with the RAM's pin band, the
256x256 RAM with FIFO storage above it, and the egress slabs.
