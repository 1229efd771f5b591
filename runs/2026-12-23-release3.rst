Runs 2026-12-23-signoff12 and 2026-12-23-release3: release 1.2
===============================================================

A fresh clone of commit a70d4ea with an empty build folder ran ``make signoff
SIGNOFF_RUN=2026-12-23-signoff12`` in 28 min 33 s (run record
2026-12-23-signoff12). Sign-off ended in SIGNOFF PASS with 29 checks passed,
``rebuilt`` among them. ``signoff run signoff/kaimai_txs.toml --release`` on
that build (run 2026-12-23-release3, 10 min 3 s) ended in SIGNOFF PASS with
30 passed, ``record`` among them. ``runs/2026-12-23-release3-report.txt``
holds its check lines. Of the own and hand-off checks, only the shift model
at FF failed, at one port.

Release 1.1 against 1.2
-----------------------

Figures of 1.1 are from runs 2026-12-23-signoff10 and 2026-12-23-release2,
those of 1.2 from these runs. Power is sign-off's at the workload, TT. Clock
figures are the own check's worst over SS, TT and FF. Standard-cell area is
sign-off's, spares included.

======================================  ====================  ======================
figure                                  1.1                   1.2
======================================  ====================  ======================
spare cells                             none                  882 in 63 clusters,
                                                              88.18 um2 (1.68%)
farthest register from a whole cluster  none                  18.1 um (limit 20 um)
hold cells                              604                   640
hold-cell area (share, every mode and   49.76 um2 (0.95%)     51.69 um2 (0.99%)
corner)
hold cells needed in no reading         18 (3.0%)             42 (6.6%)
setup, worst (func SS)                  +141.4 ps             +154.7 ps
hold, worst in sign-off                 +0.13 ps (shift FF)   +2.87 ps (func FF)
hold, worst in the own account          -1.5 ps (shift FF)    +2.69 ps (func FF)
power at the workload                   41.20 mW              41.13 mW
standard cells (clock, sequential,      8.66 mW               8.60 mW
combinational)
clock / sequential / combinational      2.04 / 4.42 / 2.20    1.99 / 4.38 / 2.22
leakage (whole block)                   0.789 mW              0.788 mW
standard-cell area                      5,234.0 um2           5,332.7 um2 (5,244.6
                                                              without spares)
placed instances                        24,468                25,587
routed wire length                      299,847 um            299,965 um
core_clk insertion / skew               274.6 / 43.9 ps (SS)  289.0 / 75.5 ps (SS)
tx_clk insertion / skew                 257.3 (SS) / 5.0      268.9 / 5.1 ps (SS)
                                        (FF) ps
pclk skew                               2.4 ps (SS)           2.1 ps (SS)
shift_clk skew                          43.9 ps (SS)          75.5 ps (SS)
SLVT share                              0.3%                  0.2%
static drop                             0.445%                0.445%
die area (goal 17,907.6 um2)            17,907.6 um2          17,907.6 um2
lines / branches covered                100% / 99.45%         100% / 99.45%
mutants (all / control)                 100% / 95%            100% / 95%
======================================  ====================  ======================

Branch coverage was 99.45% in 1.1 as well, where the documents rounded it to
99.5%. It is below the 99.5% that the release asked for. The RTL and the
bench are unchanged, and sign-off's coverage bar passes.

The spares add 882 placed instances and 88.2 um2. The hold cells rise by 36.
The trim now keeps 2.5 ps on sign-off's parasitics where it kept 3.5 ps on
the router's extraction, and took out 167 of 790 cells, and the ECO added 17
buffers on sign-off's parasitics, none of which its second round needed to
add to. More cells are needed in no reading (42 against 18), still under a
tenth; which removals the trim turned down for them was not traced. The tree put three VC queue macros two
levels up, 30 to 40 ps ahead of the registers, which took core_clk skew to
75.5 ps at SS, within the 80 ps limit.
