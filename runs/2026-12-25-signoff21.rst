Run 2026-12-25-signoff21: the clean build of release 1.7
=========================================================

A fresh clone of commit 494c220 with an empty build folder ran ``make
signoff SIGNOFF_RUN=2026-12-25-signoff21``. It built the three 1.6 layouts
from the RTL, held each final DEF to its digest, ran the ECO of the sublink
flit counters on each and judged the twelve configurations, two builds at a
time within 15 cores. The make took 168 min 43 s. The release runs
2026-12-25-release20 to release25 then ran ``signoff run --release`` under
the six ECO configurations on the same build.

How the run went
----------------

The clone did not stay at one commit, and some steps ran by hand:

* Before any ECO lane began, the clone was moved forward to 9be1f05 (the
  hold cells of the patch stage's repair tagged, the new logic in SLVT, no
  setup repair on estimates), and before any ECO sign-off run to 7f18810
  (the views of run 2026-12-25-flits5). The start lanes read none of the
  files that changed. The compact and ram256 ECO layouts were made by the
  ECO stage of 7f18810.
* The ram256 ECO's first 1 GHz sign-off run failed ``design``, ``bench``,
  ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals``,
  because the make made the patched RTL but not the patched testbench and
  model, which the ECO configurations name. ``make eco-sources`` was run in
  the clone, and the 1 GHz run and its drop check were repeated after the
  lane; the lane's 850 MHz run passed as it stood. The failed lane kept make
  from starting the standard block's ECO lane, which was started by hand
  with the same target. ``make signoff`` makes the copies from commit
  6c0e776 on (design review row 121), and from 4641944 on a failed lane no
  longer keeps another from starting.
* The standard block's ECO lane then failed one own check: core_clk skew at
  SS was 80.4 ps against 80 ps (design review row 122). Its clock gates now
  take the net that feeds the nearest leaf buffer, the clone was moved to
  49b2e29 and the lane ran again by hand, from the patch stage on. The
  figures of the standard ECO below are those of that second lane.
* The own mutants of the ECO's added lines, their inert case and the refused
  patch ran by hand in the clone after the make (``make signoff`` runs them
  from commit 1e34038 on): 157 killed, 3 equivalent, none survived; the inert
  mutant survived and failed its step; the bad patch was refused.

The ECO layouts are those of the dev runs: the final DEFs of the compact and
ram256 ECOs equal those of run 2026-12-25-flits5 (md5 ``05e9dbb8`` and
``ee3bdd73``) and the standard ECO's that of run 2026-12-25-flits6
(``e8ded0b9``), whose views are committed.

Sign-off
--------

=================================  =====================================  ==================================
configuration                      make signoff                           release run
=================================  =====================================  ==================================
``kaimai_txs_1ghz``                SIGNOFF PASS, 29 passed                not run
``kaimai_txs``                     SIGNOFF PASS, 29 passed                not run
``kaimai_txs_flits_1ghz``          SIGNOFF PASS, 30 passed, second lane   release24: SIGNOFF PASS, 31 passed
``kaimai_txs_flits``               SIGNOFF PASS, 30 passed, second lane   release25: SIGNOFF PASS, 31 passed
``kaimai_txs_compact_1ghz``        SIGNOFF PASS, 29 passed                not run
``kaimai_txs_compact``             SIGNOFF PASS, 29 passed                not run
``kaimai_txs_compact_flits_1ghz``  SIGNOFF PASS, 30 passed                release22: SIGNOFF PASS, 31 passed
``kaimai_txs_compact_flits``       SIGNOFF PASS, 30 passed                release23: SIGNOFF PASS, 31 passed
``kaimai_txs_ram256_1ghz``         SIGNOFF PASS, 29 passed                not run
``kaimai_txs_ram256``              SIGNOFF PASS, 29 passed                not run
``kaimai_txs_ram256_flits_1ghz``   SIGNOFF PASS, 30 passed, repeated run  release20: SIGNOFF PASS, 31 passed
``kaimai_txs_ram256_flits``        SIGNOFF PASS, 30 passed                release21: SIGNOFF PASS, 31 passed
=================================  =====================================  ==================================

Each ECO started only after ``make check-held-def`` had found its start's
final DEF at the released digest (49f57a2e, 79af9b50 and f0c80632), and
each layout's digest check rejected its bad input.

Release 1.6 against release 1.7
-------------------------------

Sign-off's figures at 1 GHz unless the row names 850 MHz, the own checks'
for clocks, hold cells, SLVT and utilization:

===========================  ==============  ==============  ==============  ==============  ==============  ==============
figure                       standard 1.6    standard 1.7    compact 1.6     compact 1.7     ram256 1.6      ram256 1.7
===========================  ==============  ==============  ==============  ==============  ==============  ==============
setup func SS, 1 GHz (ps)    +49.3           +35.9           +66.5           +66.5           +41.9           +21.3
setup func SS, 850 MHz (ps)  +161.2          +160.3          +158.0          +158.0          +159.3          +159.3
hold, worst (ps)             +4.21           +3.60           +4.55           +3.37           +2.35           +3.07
hold cells (share)           689 (1.03%)     697 (1.03%)     657 (1.02%)     668 (1.02%)     678 (1.04%)     692 (1.04%)
core_clk insertion SS (ps)   281.5           301.5           264.6           296.4           266.1           306.1
core_clk skew SS / FF (ps)   40.9 / 23.1     60.7 / 33.6     30.9 / 28.0     62.4 / 40.1     20.0 / 20.4     59.7 / 38.8
tx_clk skew SS (ps)          6.5             6.5             12.0            12.1            5.9             5.9
shift_clk skew SS (ps)       40.9            60.7            30.9            62.4            22.2            60.1
SLVT share                   0.5%            2.8%            1.0%            3.2%            0.5%            2.7%
core utilization, routed     56.4%           56.8%           64.8%           65.3%           64.7%           65.2%
drop 1 GHz / 850 MHz         0.398 / 0.350%  0.398 / 0.350%  0.439 / 0.397%  0.433 / 0.393%  0.427 / 0.377%  0.427 / 0.376%
power 1 GHz / 850 MHz (mW)   45.41 / 41.30   45.27 / 41.14   45.29 / 41.16   45.15 / 41.00   42.37 / 38.65   42.23 / 38.50
standard-cell area (um2)     5,394.0         5,461.3         5,352.9         5,419.9         5,367.3         5,434.4
placed instances             26,081          26,614          25,879          26,405          25,865          26,389
routed wire (um)             311,537         318,699         291,616         299,102         280,499         287,556
router violations            0               0               0               0               0               0
===========================  ==============  ==============  ==============  ==============  ==============  ==============

The frozen check of each ECO layout under its 1 GHz configuration (the same
under 850 MHz):

========  ===========  =======  =====  =======  =============
layout    cells added  removed  moved  resized  nets rerouted
========  ===========  =======  =====  =======  =============
standard  685          152      0      0        1751
compact   682          156      0      0        3880
ram256    679          155      0      0        4139
========  ===========  =======  =====  =======  =============

Cells added are the copy (670, 670 and 663 cells), one lockup latch, the
slew repair's buffers and the hold rounds' cells, against the estimate's
663 to 800. The removed cells are the dead gates of the old cones, which
each configuration's exception list names with its reason.

New paths
---------

The new path classes at 1 GHz on sign-off's parasitics (``make
flits-paths``), func mode, in ps. The event bits reach the counters from
S3's registers with no register of their own. The increment and saturation
is a ripple of about 16 gates, closed by SLVT cells (run record
2026-12-25-flits1); the read mux adds the counters' rows to the bank's.
The increment's hold is that of the scan link between two counter flops.

========  ======  ===========  ==========  ===============  ==============  ==========  =========
layout    corner  event setup  event hold  increment setup  increment hold  read setup  read hold
========  ======  ===========  ==========  ===============  ==============  ==========  =========
ram256    SS      +433.6       +146.0      +302.5           +56.1           +603.9      +130.2
ram256    TT      +594.3       +94.9       +493.8           +35.7           +713.8      +88.1
ram256    FF      +682.3       +66.4       +600.3           +22.2           +772.8      +64.8
compact   SS      +459.9       +120.7      +310.6           +52.0           +607.0      +126.9
compact   TT      +613.8       +77.4       +504.8           +32.7           +716.5      +86.8
compact   FF      +696.1       +52.7       +610.2           +20.2           +773.5      +63.9
standard  SS      +438.6       +167.0      +288.0           +60.7           +629.7      +98.0
standard  TT      +599.3       +110.3      +486.4           +39.7           +733.1      +64.4
standard  FF      +686.7       +78.5       +594.8           +24.9           +787.0      +44.2
========  ======  ===========  ==========  ===============  ==============  ==========  =========

Density and drop
----------------

``make flits-density`` reads the logic cell area over the row area in the
box of the copied cells, for the ECO layout and for its start:

==========  ====================  =================  =================  ==================  ==================
layout      box of the copy       rows, 1.6          rows, 1.7          densest tile, 1.6   densest tile, 1.7
==========  ====================  =================  =================  ==================  ==================
standard    17.9 x 32.7 um        58.3%              69.9%              70.2%               94.6%
compact     34.3 x 17.3 um        70.4%              84.3%              75.4%               99.5%
ram256      30.9 x 15.9 um        68.6%              84.5%              74.3%               97.3%
==========  ====================  =================  =================  ==================  ==================

The copy went into the rows by the bank at the west edge, which the 1.6
placement filled to 58 to 70%. The densest 10 um tile is nearly full, and
the legalizer moved the new cells by 4.2 to 4.9 um at the median and 12.4 um
at most from the places that their connections asked for; the router left
no violation. The drop by node of the ECO layouts, with the decaps that the
finish took off signal M1 (97, 99 and 151), at each grade's workload:

========  =======  =============  ===============  =========  =============  ===============  =========
layout    grade    VDD VC queues  VDD replay RAMs  VDD cells  VSS VC queues  VSS replay RAMs  VSS cells
========  =======  =============  ===============  =========  =============  ===============  =========
ram256    1 GHz    0.405%         0.158%           0.427%     0.380%         0.153%           0.359%
ram256    850 MHz  0.356%         0.148%           0.376%     0.334%         0.144%           0.348%
compact   1 GHz    0.405%         0.117%           0.433%     0.380%         0.114%           0.374%
compact   850 MHz  0.356%         0.107%           0.393%     0.334%         0.104%           0.333%
standard  1 GHz    0.395%         0.118%           0.220%     0.398%         0.115%           0.281%
standard  850 MHz  0.348%         0.108%           0.190%     0.350%         0.105%           0.246%
========  =======  =============  ===============  =========  =============  ===============  =========

Hand-off constraints
--------------------

The hand-off SDCs of 1.6 (four for each layout) were checked by hand against
each ECO layout's hand-off netlist and parasitics at SS, TT and FF with the
project's hand-off check (``flow/check_handoff_sdc.tcl``), and all 36 checks
passed. The ECO's own hand-off SDCs, which ``make signoff`` writes and checks,
differ from them only in the register clock pin that stands for the mean
core_clk arrival (234.27 against 233.61 ps at SS in the standard block).

Worst paths
-----------

Worst setup and hold path of each ECO layout, grade, mode and corner
(sign-off's reports; register names without their suffix). The start
layouts' worst paths are those of run 2026-12-24-signoff20, which this run
reproduced.

========  =======  =====  ======  ==========  ====================================================================  =========  ==========================================================================
layout    grade    mode   corner  setup (ps)  setup path                                                            hold (ps)  hold path
========  =======  =====  ======  ==========  ====================================================================  =========  ==========================================================================
standard  1 GHz    func   SS      +35.9       ``u_replay.cnt_nack_ignored[0]`` to ``u_replay.cnt_nack_ignored[2]``  +17.4      ``rx_ack_seq[3]`` to ``u_replay.ack_seq[3]``
standard  1 GHz    func   TT      +222.8      ``fab_vc[2]`` to ``u_ingress.g_vc[2].occupancy[4]``                   +10.1      ``u_gearbox0.sl_data[59]`` to ``u_gearbox0.upper_beats[187]``
standard  1 GHz    func   FF      +301.5      ``fab_vc[2]`` to ``u_ingress.g_vc[3].occupancy[4]``                   +4.0       ``rx_nack_seq[1]`` to ``u_replay.nack_seq[1]``
standard  1 GHz    shift  SS      +4379.4     ``scan_lockup_15_flits`` to ``u_gearbox0.sl_data[45]``                +16.9      ``rx_ack_seq[3]`` to ``u_replay.ack_seq[3]``
standard  1 GHz    shift  TT      +4479.7     ``scan_lockup_15_flits`` to ``u_gearbox0.sl_data[45]``                +9.4       ``rx_ack_seq[3]`` to ``u_replay.ack_seq[3]``
standard  1 GHz    shift  FF      +4534.8     ``scan_lockup_15_flits`` to ``u_gearbox0.sl_data[45]``                +3.6       ``rx_nack_seq[1]`` to ``u_replay.nack_seq[1]``
standard  850 MHz  func   SS      +160.3      ``fab_vc[2]`` to ``u_ingress.g_vc[2].occupancy[4]``                   +17.4      ``rx_ack_seq[3]`` to ``u_replay.ack_seq[3]``
standard  850 MHz  func   TT      +313.9      ``fab_vc[2]`` to ``u_ingress.g_vc[2].occupancy[4]``                   +10.1      ``u_gearbox0.sl_data[59]`` to ``u_gearbox0.upper_beats[187]``
standard  850 MHz  func   FF      +392.7      ``fab_vc[2]`` to ``u_ingress.g_vc[3].occupancy[4]``                   +4.0       ``rx_nack_seq[1]`` to ``u_replay.nack_seq[1]``
standard  850 MHz  shift  SS      +4379.4     ``scan_lockup_15_flits`` to ``u_gearbox0.sl_data[45]``                +16.9      ``rx_ack_seq[3]`` to ``u_replay.ack_seq[3]``
standard  850 MHz  shift  TT      +4479.7     ``scan_lockup_15_flits`` to ``u_gearbox0.sl_data[45]``                +9.4       ``rx_ack_seq[3]`` to ``u_replay.ack_seq[3]``
standard  850 MHz  shift  FF      +4534.8     ``scan_lockup_15_flits`` to ``u_gearbox0.sl_data[45]``                +3.6       ``rx_nack_seq[1]`` to ``u_replay.nack_seq[1]``
compact   1 GHz    func   SS      +66.5       ``u_stamp.s2_body[163]`` to ``u_stamp.s3_flit[21]``                   +23.9      ``u_ingress.in_data[3]`` to ``u_ingress.in_data[18]``
compact   1 GHz    func   TT      +250.1      ``fab_vc[1]`` to ``u_ingress.g_vc[6].occupancy[4]``                   +12.2      ``u_ingress.in_data[3]`` to ``u_ingress.in_data[18]``
compact   1 GHz    func   FF      +319.1      ``fab_vc[1]`` to ``u_ingress.g_vc[6].occupancy[4]``                   +4.8       ``u_ingress.in_data[3]`` to ``u_ingress.in_data[18]``
compact   1 GHz    shift  SS      +4419.2     ``scan_lockup_15_pclk`` to ``u_apb_regs.request_wdata[7]``            +16.1      ``scan_in[11]`` to ``u_egress3.g_entry[1].entry_data[28]``
compact   1 GHz    shift  TT      +4513.3     ``scan_lockup_15_pclk`` to ``u_apb_regs.request_wdata[7]``            +6.9       ``apb_wdata[9]`` to ``u_apb_regs.request_wdata[9]``
compact   1 GHz    shift  FF      +4560.6     ``scan_lockup_15_pclk`` to ``u_apb_regs.request_wdata[7]``            +3.4       ``apb_wdata[15]`` to ``u_apb_regs.request_wdata[15]``
compact   850 MHz  func   SS      +158.0      ``u_gearbox1.sl_data[51]`` to ``sl1_data[51]``                        +23.9      ``u_ingress.in_data[3]`` to ``u_ingress.in_data[18]``
compact   850 MHz  func   TT      +328.8      ``u_gearbox1.sl_data[51]`` to ``sl1_data[51]``                        +12.2      ``u_ingress.in_data[3]`` to ``u_ingress.in_data[18]``
compact   850 MHz  func   FF      +406.0      ``rx_crd_inc[26]`` to ``u_sched.u_credit_pool.inc_q[26]``             +4.8       ``u_ingress.in_data[3]`` to ``u_ingress.in_data[18]``
compact   850 MHz  shift  SS      +4419.2     ``scan_lockup_15_pclk`` to ``u_apb_regs.request_wdata[7]``            +16.1      ``scan_in[11]`` to ``u_egress3.g_entry[1].entry_data[28]``
compact   850 MHz  shift  TT      +4513.3     ``scan_lockup_15_pclk`` to ``u_apb_regs.request_wdata[7]``            +6.9       ``apb_wdata[9]`` to ``u_apb_regs.request_wdata[9]``
compact   850 MHz  shift  FF      +4560.6     ``scan_lockup_15_pclk`` to ``u_apb_regs.request_wdata[7]``            +3.4       ``apb_wdata[15]`` to ``u_apb_regs.request_wdata[15]``
ram256    1 GHz    func   SS      +21.3       ``u_apb_regs.cfg_mask[3]`` to ``u_replay.active``                     +15.4      ``u_egress1.u_rd_hold_sync.stage2`` to ``u_replay.ack_seq[4]``
ram256    1 GHz    func   TT      +227.7      ``fab_vc[1]`` to ``u_ingress.g_vc[3].occupancy[4]``                   +9.7       ``u_egress1.u_rd_hold_sync.stage2`` to ``u_replay.ack_seq[4]``
ram256    1 GHz    func   FF      +303.0      ``fab_vc[0]`` to ``u_ingress.g_vc[3].occupancy[4]``                   +3.1       ``u_egress3.g_entry[2].entry_data[89]`` to ``u_apb_regs.sublink_flits[0]``
ram256    1 GHz    shift  SS      +4386.8     ``scan_lockup_15_flits`` to ``u_gearbox2.upper_beats[14]``            +3.8       ``scan_in[13]`` to ``u_sched.queued[4]``
ram256    1 GHz    shift  TT      +4479.4     ``scan_lockup_15_flits`` to ``u_gearbox2.upper_beats[14]``            +3.9       ``scan_in[13]`` to ``u_sched.queued[4]``
ram256    1 GHz    shift  FF      +4530.5     ``scan_lockup_15_flits`` to ``u_gearbox2.upper_beats[14]``            +3.1       ``u_egress3.g_entry[2].entry_data[89]`` to ``u_apb_regs.sublink_flits[0]``
ram256    850 MHz  func   SS      +159.3      ``u_gearbox3.sl_data[1]`` to ``sl3_data[1]``                          +15.4      ``u_egress1.u_rd_hold_sync.stage2`` to ``u_replay.ack_seq[4]``
ram256    850 MHz  func   TT      +318.9      ``fab_vc[1]`` to ``u_ingress.g_vc[3].occupancy[4]``                   +9.7       ``u_egress1.u_rd_hold_sync.stage2`` to ``u_replay.ack_seq[4]``
ram256    850 MHz  func   FF      +394.1      ``fab_vc[0]`` to ``u_ingress.g_vc[3].occupancy[4]``                   +3.1       ``u_egress3.g_entry[2].entry_data[89]`` to ``u_apb_regs.sublink_flits[0]``
ram256    850 MHz  shift  SS      +4386.8     ``scan_lockup_15_flits`` to ``u_gearbox2.upper_beats[14]``            +3.8       ``scan_in[13]`` to ``u_sched.queued[4]``
ram256    850 MHz  shift  TT      +4479.4     ``scan_lockup_15_flits`` to ``u_gearbox2.upper_beats[14]``            +3.9       ``scan_in[13]`` to ``u_sched.queued[4]``
ram256    850 MHz  shift  FF      +4530.5     ``scan_lockup_15_flits`` to ``u_gearbox2.upper_beats[14]``            +3.1       ``u_egress3.g_entry[2].entry_data[89]`` to ``u_apb_regs.sublink_flits[0]``
========  =======  =====  ======  ==========  ====================================================================  =========  ==========================================================================

Pictures
--------

``doc/layout_ram256_flits.png``, ``doc/layout_compact_flits.png`` and
``doc/layout_flits.png`` show the ECO layouts with the new cells in white
(``make FLOW_VARIANT=flits picture-routed``). The copy sits by the APB bank
at the west edge, and a few buffers and hold cells lie along the chain links
and the event nets.

Not checked
-----------

* A ``make signoff`` of the final commit in one piece has not run. It ran
  later as run 2026-12-25-signoff22, with the same final DEFs and figures.
* The DRC deck judges a draw of windows; a window of the rerouted wiring
  that no draw reached was not judged.
* The own hold account's tags of the patch stage's hold cells were seen only
  on this run's layouts.
