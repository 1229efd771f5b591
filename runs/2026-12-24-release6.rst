Runs 2026-12-24-signoff16, 2026-12-24-release6 and 2026-12-24-release7: release 1.3
===================================================================================

A fresh clone of commit 273596a with an empty build folder ran ``make signoff
SIGNOFF_RUN=2026-12-24-signoff16`` in 44 min 32 s and ended without error. It
built the 1.2 base and the counter-clear ECO on it, and judged each:

* the base under ``signoff/kaimai_txs.toml``: SIGNOFF PASS, 29 passed;
* the ECO layout under ``signoff/kaimai_txs_eco.toml``: SIGNOFF PASS, 30
  passed, ``frozen`` among them;
* every own and hand-off check of each layout passed, and every bad input was
  rejected, those of the ECO's own checks included (held wiring, spares in
  use, the equivalence of the two netlists).

``signoff run --release`` on that build then judged each configuration:

* run 2026-12-24-release6, the base: SIGNOFF PASS, 30 passed, in 10 min 25 s;
* run 2026-12-24-release7, the ECO: SIGNOFF PASS, 31 passed, ``record`` and
  ``rebuilt`` among them, in 11 min 7 s.

``runs/2026-12-24-release6-report.txt`` and
``runs/2026-12-24-release7-report.txt`` hold their check lines. ``tb/pending``
is empty.

The base is the 1.2 layout
--------------------------

The base's final DEF is the same file, byte for byte, as that of the 1.2
release build (run 2026-12-23-signoff15), digest
``c51735f0e9c5006f5958da3776b997ba``. The base's record figures, written
again by this run, equal those of 1.2 in ``runs/signoff.csv`` to the last
digit, and its own checks give the figures of 1.2 (hold +3.06 ps in sign-off
and +3.78 ps in the own account, both at shift FF). The GDS files differ only
in the date that the merge writes. The ECO's final DEF has digest
``ff80dee5b8ecc5a6356a83b9f69d98cb``, the same file as that of the working
build on which the extra DRC draws ran (run record 2026-12-24-eco1).

Release 1.2 against 1.3
-----------------------

Figures of 1.2 are from runs 2026-12-23-signoff15 and 2026-12-23-release5,
those of 1.3 from run 2026-12-24-signoff16 (ECO layout) and run
2026-12-24-release7. Clock figures are the own check's worst over SS, TT and
FF. Standard-cell area is sign-off's, spares included.

========================================  =======================  ==========================
figure                                    1.2                      1.3
========================================  =======================  ==========================
sign-off verdicts                         PASS (29), release PASS  base PASS (29), release PASS
                                          (30)                     (30); ECO PASS (30),
                                                                   release PASS (31)
cells added / removed / moved / resized   not judged               0 / 0 / 0 / 0
nets rerouted                             not judged               52
spares in use                             0                        21 (6 NOR2, 5 NAND2,
                                                                   5 AOI21, 5 inverters)
setup, worst (func SS)                    +159.9 ps                +159.5 ps (``fab_vc[2]``)
hold, worst in sign-off                   +3.06 ps (shift FF)      +2.89 ps (shift FF)
hold, worst in the own account            +3.78 ps (shift FF)      +2.90 ps (shift FF)
clear paths, setup (func SS) / hold (FF)  none                     +270.0 / +83.4 ps
hold cells                                650, 50.40 um2 (0.96%)   650, 50.40 um2 (0.96%)
hold cells needed in no reading           43 (6.6%)                43 (6.6%)
core_clk insertion / skew                 290.0 / 40.5 ps (SS)     290.1 / 40.5 ps (SS)
tx_clk insertion / skew                   281.6 / 6.5 ps (SS)      281.6 / 6.5 ps (SS)
pclk skew                                 1.0 ps (FF)              1.0 ps (FF)
shift_clk skew                            40.5 ps (SS)             40.5 ps (SS)
SLVT share                                0.3%                     0.3%
static drop                               0.445%                   0.445%
die area (goal 17,907.6 um2)              17,907.6 um2             17,907.6 um2
power at the workload (TT)                41.16 mW                 41.16 mW (+0.001)
standard-cell area                        5,329.5 um2              5,329.5 um2
placed instances                          25,399                   25,399
routed wire length                        296,323 um               296,723 um (+400 um)
model check, largest difference           0.88 ps                  0.88 ps
farthest register from a whole cluster    17.7 um                  17.7 um
farthest register from an unused spare    17.7 um                  34.3 um
of every type
testbench runs                            11                       12 (``counter_clear``)
lines / branches covered                  100% / 99.45%            100% / 99.47% (187 of 188)
mutants (all / control)                   100% / 95%               100% / 95%
own mutants of the added lines            none                     142 of 143 killed, the one
                                                                   left proved equivalent
                                                                   (``make eco-mutant-proof``,
                                                                   run after this record's
                                                                   runs)
========================================  =======================  ==========================

Worst paths of 1.3
------------------

Sign-off's worst setup and hold path of each mode and corner on the ECO layout
(run 2026-12-24-release7, slack in ps):

=====  ======  ======  ===============================================================
mode   corner  check   path
=====  ======  ======  ===============================================================
func   SS      setup   +159.5, ``fab_vc[2]`` to ``u_ingress.g_vc[0].occupancy[4]``
func   SS      hold    +23.3, ``u_egress2.u_rd_hold_sync.stage2`` to
                       ``u_egress2.u_rd_pin_sync.stage2`` (SI)
func   TT      setup   +311.7, ``fab_vc[2]`` to ``u_ingress.g_vc[2].occupancy[4]``
func   TT      hold    +11.7, ``u_egress2.u_rd_hold_sync.stage2`` to
                       ``u_egress2.u_rd_pin_sync.stage2`` (SI)
func   FF      setup   +388.9, ``fab_vc[2]`` to ``u_ingress.g_vc[1].occupancy[4]``
func   FF      hold    +4.3, ``rx_crd_inc[29]`` to ``u_sched.u_credit_pool.inc_q[29]``
shift  SS      setup   +4,425.8, ``scan_lockup_15_pclk`` to ``u_apb_rst_sync.stage1`` (SI)
shift  SS      hold    +17.9, ``apb_wdata[1]`` to ``u_apb_regs.request_wdata[1]``
shift  TT      setup   +4,510.8, ``scan_lockup_15_pclk`` to ``u_apb_rst_sync.stage1`` (SI)
shift  TT      hold    +6.0, ``apb_wdata[1]`` to ``u_apb_regs.request_wdata[1]``
shift  FF      setup   +4,557.0, ``scan_lockup_15_pclk`` to ``u_apb_rst_sync.stage1`` (SI)
shift  FF      hold    +2.9, ``apb_wdata[1]`` to ``u_apb_regs.request_wdata[1]``
=====  ======  ======  ===============================================================

The new clear paths, timed through the ECO's nets in the router on sign-off's
parasitics (``make FLOW_VARIANT=eco eco-clear-paths``), are worst at
``u_apb_regs.access_index[3]`` to ``u_replay.cnt_ack_ignored[14]`` for setup
(+270.0 ps func SS, +563.5 TT, +725.5 FF) and at
``u_apb_regs.access_index[0]`` to ``u_replay.cnt_nack_ignored[5]`` for hold
(+195.8 ps SS, +124.7 TT, +83.4 FF), the same in both modes.

The worst hold at shift FF moved from +3.06 to +2.89 ps on a path that the
ECO did not touch. Its input budget counts from the register clock pin
nearest the mean clock arrival, and the rerouted wires changed the extracted
load of the clock root by 0.05 fF, which moved the mean by about 0.2 ps and
the reference to another register of the same leaf. The own account's
reading there moved by 0.88 ps: the same 0.17 ps, and 0.71 ps from the two
timers' picks of the reference register near the mean, which put the own
reading 0.72 ps above sign-off's on the base and 0.01 ps above it on the ECO
layout (``make hold-compare`` of each layout in run 2026-12-24-signoff16).
At func FF the picks moved the other way: the own reading at
``u_sched.u_credit_pool.inc_q[29]`` is 0.57 ps below sign-off's on the ECO
layout, against 0.07 ps above it on the base.

Open
----

* Branch coverage reads 99.47% (187 of 188) against the 99.5% asked for in
  release 1.2. The arm left is the same implied else of ``else if
  (write_strobe)`` in ``txs_apb_regs``, which the patch does not reach.
* The via pair repair by wiring alone had nothing to mend here and is shown
  only on the bd121f6 build (run record 2026-12-24-eco1).
* The DRC deck judges only the windows of a draw. Every window with rerouted
  wires was judged by at least one of 56 further draws, all passing (run
  record 2026-12-24-eco1).
