Runs 2026-12-23-signoff15 and 2026-12-23-release5: release 1.2
===============================================================

A fresh clone of commit 24fc99d with an empty build folder ran ``make signoff
SIGNOFF_RUN=2026-12-23-signoff15`` in 24 min 21 s (run record
2026-12-23-signoff15). Sign-off ended in SIGNOFF PASS with 29 checks passed,
``rebuilt`` among them, and every own and hand-off check passed with its bad
inputs rejected. ``signoff run signoff/kaimai_txs.toml --release`` on that
build (run 2026-12-23-release5, 7 min 2 s) ended in SIGNOFF PASS with 30
passed, ``record`` among them. ``runs/2026-12-23-release5-report.txt`` holds
its check lines. Fourteen other draws of sign-off's DRC windows on the same
layout passed (run record 2026-12-23-vias1).

Release 1.2 was built twice before. At commit a70d4ea (runs
2026-12-23-signoff12 and 2026-12-23-release3) it failed the own model check
at ``tx_rst_n``; the port buffers were then moved to their pins (run record
2026-12-23-ports1). At commit bd121f6 (runs 2026-12-23-signoff13 and
2026-12-23-release4) both runs passed, but other draws of the DRC windows
found the V0 width rule broken at two XOR2 pins; the spare XOR2 inputs were
then split and a via pair repair added (run record 2026-12-23-vias1).

Release 1.1 against 1.2
-----------------------

Figures of 1.1 are from runs 2026-12-23-signoff10 and 2026-12-23-release2,
those of the bd121f6 build from runs 2026-12-23-signoff13 and
2026-12-23-release4, and those of 1.2 from these runs. Power is sign-off's at
the workload, TT. Clock figures are the own check's worst over SS, TT and FF.
Standard-cell area is sign-off's, spares included.

======================================  ====================  ====================  ======================
figure                                  1.1                   bd121f6 (not          1.2
                                                              released)
======================================  ====================  ====================  ======================
spare cells                             none                  882 in 63 clusters,   882 in 63 clusters,
                                                              88.18 um2 (1.69%)     88.18 um2 (1.68%)
farthest register from a whole cluster  none                  17.2 um               17.7 um (limit 20 um)
port buffers over 10 um from the pin    not counted           0 of 676              0 of 676 (farthest
                                                                                    8.1 um)
model check, largest difference         not kept              0.84 ps               0.88 ps
via pairs on a pin (V0 width breaks)    not counted           3 (2 seen by the      0
                                                              deck)
hold cells                              604                   620                   650
hold-cell area (share, every mode and   49.76 um2 (0.95%)     48.73 um2 (0.93%)     50.40 um2 (0.96%)
corner)
hold cells needed in no reading         18 (3.0%)             50 (8.1%)             43 (6.6%)
setup, worst (func SS)                  +141.4 ps             +162.1 ps             +159.9 ps
hold, worst in sign-off                 +0.13 ps (shift FF)   +2.72 ps (shift FF)   +3.06 ps (shift FF)
hold, worst in the own account          -1.5 ps (shift FF)    +3.58 ps (shift FF)   +3.78 ps (shift FF)
power at the workload                   41.20 mW              41.03 mW              41.16 mW
standard cells (clock, sequential,      8.66 mW               8.49 mW               8.62 mW
combinational)
clock / sequential / combinational      2.04 / 4.42 / 2.20    1.83 / 4.45 / 2.21    1.97 / 4.44 / 2.21
leakage (whole block)                   0.789 mW              0.788 mW              0.789 mW
standard-cell area                      5,234.0 um2           5,304.9 um2           5,329.5 um2 (5,241.3
                                                                                    without spares)
placed instances                        24,468                25,395                25,399
routed wire length                      299,847 um            298,285 um            296,323 um
core_clk insertion / skew               274.6 / 43.9 ps (SS)  266.6 / 59.0 ps (SS)  290.0 / 40.5 ps (SS)
tx_clk insertion / skew                 257.3 (SS) / 5.0      243.5 (SS) / 7.4      281.6 (SS) / 6.5
                                        (FF) ps               (FF) ps               (SS, FF) ps
pclk skew                               2.4 ps (SS)           2.4 ps (SS)           1.0 ps (FF)
shift_clk skew                          43.9 ps (SS)          59.0 ps (SS)          40.5 ps (SS)
SLVT share                              0.3%                  0.3%                  0.3%
static drop                             0.445%                0.445%                0.445%
die area (goal 17,907.6 um2)            17,907.6 um2          17,907.6 um2          17,907.6 um2
lines / branches covered                100% / 99.45%         100% / 99.45%         100% / 99.45%
mutants (all / control)                 100% / 95%            100% / 95%            100% / 95%
======================================  ====================  ====================  ======================

Every target of the release is met but branch coverage. It reads 99.45% as
in 1.1, whose documents rounded it to 99.5%, below the 99.5% that the release
asked for. The RTL and the bench are locked, and sign-off's coverage bar
passes.

Against 1.1, the spares add 882 placed instances and 88.2 um2, and the
hold cells rise by 46 to 650, still 0.96% of standard-cell area. Setup gains
18.5 ps, the routed wire is 3,524 um shorter and power 0.04 mW lower. The
split spare ties changed the layout from the placement's repair on, and with it the hold
cells (650 against the bd121f6 build's 620) and the tree's skew (40.5 against
59.0 ps at SS); the cause of each difference in the tree was not traced.
