Runs 2026-12-23-signoff10 and 2026-12-23-release2: release 1.1
===============================================================

A fresh clone of commit 3d0e47b with an empty build folder ran ``make signoff
SIGNOFF_RUN=2026-12-23-signoff10`` in 17 min 19 s: synthesis, placement with
the tile stitch, the tree with the chains stitched again, routing, the hold
trim (181 cells out, no new miss in its verify step) and the hold ECO (5
buffers at FF, none at TT), the views, the whole sign-off run, every own and
hand-off check with its bad inputs, the unit tests and the gate-level scan and
reset runs. Sign-off ended in SIGNOFF PASS with 29 checks passed, ``rebuilt``
among them. ``signoff run signoff/kaimai_txs.toml --release`` on that build
(run 2026-12-23-release2, 8 min 38 s) ended in SIGNOFF PASS with 30 passed,
``record`` among them. ``runs/2026-12-23-release2-report.txt`` holds its check
lines.

Release 1.0 against 1.1
-----------------------

Figures of 1.0 are from runs 2026-12-23-signoff9 and 2026-12-23-release1,
those of 1.1 from these runs. Power is sign-off's at the workload, TT. Clock
figures are the own check's worst over SS, TT and FF.

====================================  ==================  ==================
figure                                1.0                 1.1
====================================  ==================  ==================
hold cells                            5,874               604
hold-cell area (share, every mode     358.7 um2 (6.44%)   49.76 um2 (0.95%)
and corner)
hold cells needed in no reading       4,439               18 (3.0%)
setup, worst (func SS)                +118.8 ps           +141.4 ps
hold, worst                           +3.3 ps (FF)        +0.13 ps (shift FF)
power at the workload                 41.32 mW            41.20 mW
standard cells (clock, sequential,    8.78 mW             8.66 mW
combinational)
clock / sequential / combinational    2.11 / 4.36 / 2.30  2.04 / 4.42 / 2.20
leakage (whole block)                 0.789 mW            0.789 mW
switching (whole block)               3.42 mW             3.41 mW
internal (whole block)                28.31 mW            28.20 mW
standard-cell area                    5,570.2 um2         5,234.0 um2
placed instances                      30,077              24,468
routed wire length                    282,578 um          299,847 um
core_clk insertion / skew             283.8 / 32.9 ps     274.6 / 43.9 ps
                                      (SS)                (SS)
tx_clk insertion / skew               260.7 (SS) / 6.1    257.3 (SS) / 5.0
                                      (FF) ps             (FF) ps
pclk skew                             1.4 ps (SS)         2.4 ps (SS)
shift_clk skew                        32.9 ps (SS)        43.9 ps (SS)
static drop                           0.445%              0.445%
die area (goal 17,907.6 um2)          17,907.6 um2        17,907.6 um2
lines / branches covered              100% / 99.5%        100% / 99.5%
mutants (all / control)               100% / 95%          100% / 95%
====================================  ==================  ==================

The power report splits the block by group (clock, sequential,
combinational and the macros' stated 32.54 mW, which add up to the total) and,
for the whole block, into internal, switching and leakage power, which do not
add up to the total there, so the standard cells' own split is not shown
apart. Leakage does not move at this resolution, because the cells taken out
are mostly HB1 and BUFx2 cells, which leak little. The clock and
combinational groups fall and the sequential group rises a little, which we
take to come from the longer scan links on the flops' outputs (not traced). The routed wire grows by 6%, because a link
within a clock leaf is longer than a link of the placement snake (run record
2026-12-23-restitch1). Every clock stays within the specification's limits
(350 ps insertion, 80 ps skew).

Hold is met with +0.13 ps at FF in shift, thinner than 1.0's 3.3 ps. The
routed hold ECO kept 3.5 ps on the router's extraction there, so the
extraction was optimistic by more than its 99th percentile at that endpoint.
The router's timer on sign-off's SPEF reads that reading as -1.5 ps (the hold
account's worst slack); sign-off's own timing passes it.

Own checks in ``make signoff``: the clock and hold-buffer account at SS, TT and
FF, the cell check, the chain checks after the tree and routed, the routed
netlist's equivalence, the CRC point proof, the model, hand-off SDC and
abstract checks, and the margin measurement (post-tree view 8.96 ps at the
99th percentile against its 8.5 ps margin, extraction 3.09 ps against 3.5 ps).
Every bad input was rejected.
