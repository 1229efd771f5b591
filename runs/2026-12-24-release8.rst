Runs 2026-12-24-signoff17, signoff18, release8 and release9: release 1.4
=========================================================================

A fresh clone of commit 39f394b with an empty build folder ran ``make
signoff SIGNOFF_RUN=2026-12-24-signoff17`` in 36 min 53 s. The layout was
built once and judged under both configurations, and both sign-off runs
ended in SIGNOFF PASS, but the run ended with exit status 2 on two own
checks:

* ``make check-models`` failed at func SS, TT and FF: every ``fab_*`` and
  ``rx_*`` model slack read 80 to 90 ps under the flat block's, because the
  check's wrapper still set the 850 MHz budgets (530 and 590 ps) while the
  flat block was timed with the 1 GHz SDC.
* ``make equivalence-points-bad`` failed with ``FAIL points_bad_swap: the
  case changes nothing``, because its sed script named gates of the 1.3
  netlist.

Commit 8e46d0a reads the budgets from the grade's SDC and rewrites the case
for the new netlist (the NOR before the D pin of ``u_stamp.s3_flit[20]`` made
an OR). Both targets then passed on the signoff17 build, and a second fresh
clone at commit 8e46d0a ran ``make signoff SIGNOFF_RUN=2026-12-24-signoff18``
in 44 min 5 s with exit status 0: every own and hand-off check passed and rejected its bad inputs, the unit tests, the scan shift run and the four-state reset run passed. Its final DEF is the same file as that of
signoff17 and of the working build grade4 (run record 2026-12-24-grade1),
digest ``49f57a2ed13819b9838069d95e18b80a``.

``signoff run --release`` on that build, after the record of signoff18 was
committed (9cfc48b), then judged each configuration, the two runs side by
side at 7 threads each:

* run 2026-12-24-release8, 1 GHz: SIGNOFF PASS, 30 passed, ``rebuilt`` and
  ``record`` among them, in about 11 min;
* run 2026-12-24-release9, 850 MHz: SIGNOFF PASS, 30 passed, in about 11 min.

In signoff18 the two sign-off runs ended in SIGNOFF PASS (29 passed each),
and every own and hand-off check passed with its bad inputs rejected.

``runs/2026-12-24-release8-report.txt`` and
``runs/2026-12-24-release9-report.txt`` hold the check lines of the release
runs. ``tb/pending`` is empty.

Release 1.3 against 1.4
-----------------------

Figures of 1.3 are from runs 2026-12-24-signoff16 and 2026-12-24-release7,
those of 1.4 from runs 2026-12-24-signoff18, 2026-12-24-release8 (1 GHz) and
2026-12-24-release9 (850 MHz). Clock figures are the own check's worst over
SS, TT and FF. Standard-cell area is sign-off's, spares included.

========================================  ==========================  ==========================
figure                                    1.3 (850 MHz)               1.4
========================================  ==========================  ==========================
sign-off verdicts                         PASS, release PASS          PASS and release PASS at
                                                                      both grades
setup, worst (func SS)                    +159.5 ps (``fab_vc[2]``)   +49.3 ps at 1 GHz, +161.2
                                                                      ps at 850 MHz
hold, worst in sign-off                   +2.89 ps (shift FF)         +4.21 ps (shift FF), both
                                                                      grades
hold, worst in the own account            +2.90 ps (shift FF)         +4.02 ps (shift FF)
hold cells                                650, 50.40 um2 (0.96%)      689, 54.82 um2 (1.03%)
core_clk insertion / skew (SS)            290.1 / 40.5 ps             281.5 / 40.9 ps
tx_clk insertion / skew (SS)              281.6 / 6.5 ps              248.0 / 6.5 ps
SLVT share                                0.3%                        0.5% (142 of 26,081)
static drop, worst rail                   0.445%                      0.398% at 1 GHz, 0.350% at
                                                                      850 MHz
power at the workload                     41.16 mW                    45.41 mW at 1 GHz, 41.30 mW
                                                                      at 850 MHz
standard-cell area                        5,329.5 um2                 5,394.0 um2
placed instances                          25,399                      26,081
routed wire                               296,723 um                  311,537 um
utilization, start / routed               52% / 56.0%                 52.2% / 56.4%
spares, area and reach                    882, 88.18 um2, 17.7 um     882, 88.18 um2 (1.66%),
                                                                      17.3 um
bench goals                               100% / 100%                 100% / 100% at both grades
lines / branches covered                  100% / 99.47%               100% / 99.47%
outline and pins                          die 166.644 x 107.46 um     the same; the abstract is
                                                                      the same file
========================================  ==========================  ==========================

The cell area leaves room for repair: the fixed core holds 16,742.1 um2, of
which the macros take 3,932.5 um2 and the standard cells 5,394.0 um2, so the
routed core is 56.4% full (taps included) against the 65% limit of the own
cell check, about 1,440 um2 more before that limit.

Worst paths
-----------

Sign-off's worst setup and hold path of each mode, corner and grade, in ps:

=======  =====  ======  =====  ========  ==============================================  ====================================================
grade    mode   corner  check  slack     start                                           end
=======  =====  ======  =====  ========  ==============================================  ====================================================
1 GHz    func   SS      setup  +49.3     ``u_egress3.write_hold$_SDFF_PP1_/QN``          ``u_replay.active$_SDFFE_PP0P_/D``
1 GHz    func   SS      hold   +17.69    ``rx_ack_seq[3]``                               ``u_replay.ack_seq[3]$_SDFF_PP0_/D``
1 GHz    func   TT      setup  +223.3    ``fab_vc[2]``                                   ``u_ingress.g_vc[2].occupancy[4]$_SDFF_PP0_/D``
1 GHz    func   TT      hold   +10.10    ``u_gearbox0.sl_data[59]$_DFFE_PP_/QN``         ``u_gearbox0.upper_beats[187]$_SDFF_PP0_/SI``
1 GHz    func   FF      setup  +302.0    ``fab_vc[2]``                                   ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_/D``
1 GHz    func   FF      hold   +4.57     ``fab_data[33]``                                ``u_ingress.in_data[33]$_DFF_P_/D``
1 GHz    shift  SS      setup  +4531.0   ``scan_lockup_15_pclk/Q``                       ``u_apb_rst_sync.stage1$_DFF_P_/SI``
1 GHz    shift  SS      hold   +17.19    ``rx_ack_seq[3]``                               ``u_replay.ack_seq[3]$_SDFF_PP0_/D``
1 GHz    shift  TT      setup  +4576.3   ``scan_lockup_15_pclk/Q``                       ``u_apb_rst_sync.stage1$_DFF_P_/SI``
1 GHz    shift  TT      hold   +9.75     ``rx_ack_seq[3]``                               ``u_replay.ack_seq[3]$_SDFF_PP0_/D``
1 GHz    shift  FF      setup  +4600.4   ``scan_lockup_15_pclk/Q``                       ``u_apb_rst_sync.stage1$_DFF_P_/SI``
1 GHz    shift  FF      hold   +4.21     ``fab_data[33]``                                ``u_ingress.in_data[33]$_DFF_P_/D``
850 MHz  func   SS      setup  +161.2    ``fab_vc[2]``                                   ``u_ingress.g_vc[2].occupancy[4]$_SDFF_PP0_/D``
850 MHz  func   SS      hold   +17.69    ``rx_ack_seq[3]``                               ``u_replay.ack_seq[3]$_SDFF_PP0_/D``
850 MHz  func   TT      setup  +314.5    ``fab_vc[2]``                                   ``u_ingress.g_vc[2].occupancy[4]$_SDFF_PP0_/D``
850 MHz  func   TT      hold   +10.10    ``u_gearbox0.sl_data[59]$_DFFE_PP_/QN``         ``u_gearbox0.upper_beats[187]$_SDFF_PP0_/SI``
850 MHz  func   FF      setup  +393.1    ``fab_vc[2]``                                   ``u_ingress.g_vc[3].occupancy[4]$_SDFF_PP0_/D``
850 MHz  func   FF      hold   +4.57     ``fab_data[33]``                                ``u_ingress.in_data[33]$_DFF_P_/D``
850 MHz  shift  SS      setup  +4531.0   ``scan_lockup_15_pclk/Q``                       ``u_apb_rst_sync.stage1$_DFF_P_/SI``
850 MHz  shift  SS      hold   +17.19    ``rx_ack_seq[3]``                               ``u_replay.ack_seq[3]$_SDFF_PP0_/D``
850 MHz  shift  TT      setup  +4576.3   ``scan_lockup_15_pclk/Q``                       ``u_apb_rst_sync.stage1$_DFF_P_/SI``
850 MHz  shift  TT      hold   +9.75     ``rx_ack_seq[3]``                               ``u_replay.ack_seq[3]$_SDFF_PP0_/D``
850 MHz  shift  FF      setup  +4600.4   ``scan_lockup_15_pclk/Q``                       ``u_apb_rst_sync.stage1$_DFF_P_/SI``
850 MHz  shift  FF      hold   +4.21     ``fab_data[33]``                                ``u_ingress.in_data[33]$_DFF_P_/D``
=======  =====  ======  =====  ========  ==============================================  ====================================================

The 850 MHz run times the same layout against the longer period, so every
setup figure moves by about the period's difference less the uncertainty's
(111 ps), and every hold figure is the same, as the grade check predicts.

How each class of path was closed
---------------------------------

* Port paths (``fab_*`` into the ingress, ``rx_*`` into the credit pool and
  replay): their budgets are the grade's shares of the period, 450 and 500 ps
  at 1 GHz, and the port buffers stand within 9.0 um of their pins. The worst
  is ``fab_vc[2]`` into the occupancy counters, +223.3 ps at TT; at SS a
  control path is worse.
* Arithmetic (the credit pool counters' adder chains): the worst endpoint
  at placement, 51.7 ps; closed by the repairs of placement and the tree
  under the 1 GHz SDC.
* Control (the replay's ``active`` and limit flags, fed from the egress
  FIFO's hold and the acknowledgment window): the worst at SS after the
  route, +49.3 ps, from ``u_egress3.write_hold`` into ``u_replay.active``.
* Macro paths: the replay RAMs' minimum period leaves 843 ps of the 1,000 ps;
  no macro pin path is among the worst.
* Clock: the trees keep core_clk insertion at 281.5 ps and skew at 40.9 ps at
  SS; nothing was changed in the tree for 1 GHz.

No path needed a change of placement settings, threshold or RTL. SLVT cells
are 0.5% of all cells.

Hold
----

``make hold-compare`` timed sign-off's worst hold and output hold endpoint of
each mode and corner again in the router, once against each grade's report.
The two grades' reports named the same endpoints with the same figures, so
the two comparisons are the same, in ps:

=====  ======  ==================================================  ========  =======  =======
mode   corner  endpoint                                            sign-off  own      own -
                                                                                      sign-off
=====  ======  ==================================================  ========  =======  =======
func   SS      ``u_replay.ack_seq[3]$_SDFF_PP0_/D``                17.689    19.281   +1.59
func   SS      ``apb_rdata[18]``                                   116.580   111.566  -5.01
func   TT      ``u_gearbox0.upper_beats[187]$_SDFF_PP0_/SI``       10.101    10.097   -0.00
func   TT      ``apb_rdata[18]``                                   76.397    72.729   -3.67
func   FF      ``u_ingress.in_data[33]$_DFF_P_/D``                 4.572     4.354    -0.22
func   FF      ``apb_rdata[18]``                                   52.872    50.025   -2.85
shift  SS      ``u_replay.ack_seq[3]$_SDFF_PP0_/D``                17.190    16.942   -0.25
shift  SS      ``sl1_data[52]``                                    101.950   62.155   -39.80
shift  TT      ``u_replay.ack_seq[3]$_SDFF_PP0_/D``                9.753     11.311   +1.56
shift  TT      ``sl1_data[52]``                                    67.475    39.515   -27.96
shift  FF      ``u_ingress.in_data[33]$_DFF_P_/D``                 4.215     4.021    -0.19
shift  FF      ``sl1_data[52]``                                    45.866    23.239   -22.63
=====  ======  ==================================================  ========  =======  =======

Eight endpoints differ by more than 1 ps. The six output rows differ by the
two timers' convention for an output delay with a reference pin, as in
release 1.2 (run record 2026-12-23-signoff15). The two register rows, +1.59
and +1.56 ps, are the input path from ``rx_ack_seq[3]``, whose budget counts
from the reference register that each timer picks at the mean clock
arrival; the own reading is the higher one there, and the worst own reading
(+4.02 ps at shift FF) lies under sign-off's worst (+4.21 ps).

Not checked
-----------

* The Liberty models were compared with the flat block at 1 GHz only.
* The own checks of hold, clocks and cells ran under the 1 GHz grade alone;
  ``make hold-compare`` compared the same endpoints with each grade's
  sign-off report.
* The drop and power rest on the macros' stated power and typical views.
