2026-12-23-signoff9: clean sign-off with the new hold account and the hand-off checks
=====================================================================================

This run is ``make signoff SIGNOFF_RUN=2026-12-23-signoff9`` at commit 167870b, in a fresh
clone with an empty build folder. Against signoff8 the flow now tags every hold cell (the
hold buffers of the setup repairs after the tree and the cells that hold repair sizes up), the
own checks fail on what they cannot read, and ``make signoff`` also builds the hand-off views
and runs the model, constraint and abstract checks with all bad inputs. The whole run took
18 min 45 s: 2 min 48 s to the GDS, 2 min 14 s for the views (most of it sign-off's
extraction), about 10 min of sign-off and 3.5 min of own and hand-off checks, unit tests and
gate-level runs.

::

    SIGNOFF PASS kaimai_txs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    Hold account (func, fast): PASS
    Model check (func ss): PASS, largest difference 6.51 ps (rx_crd_inc[19] setup)
    Hand-off SDC check (kaimai_txs.sdc, ff): PASS
    Abstract check (LEF against GDS): PASS
    scan_shift_tb: pass, 16 chains, 652 bits each, longest chain 620 flops
    xprop_reset_tb: pass, control outputs known from 100 ns after reset

Every sign-off check that applies passed, ``rebuilt`` among them (the committed abstract and
six models equal the rebuilt ones), and ``goals`` holds the die at 17,907.6 um2. The own checks
passed at SS, TT and FF, every bad input of the own and hand-off checks was rejected, and the
unit tests passed (9 of 9). ``record`` wrote the figures to ``runs/signoff.csv``.

=================================  ==========  ==========
figure                             signoff8    signoff9
=================================  ==========  ==========
worst hold (ps)                    +3.7        +3.3
setup WNS (ps)                     +118.2      +118.8
hold cells in the account          5,826       5,874
hold cell share                    6.34%       6.44%
untagged hold cells                99          0
shift-pass hold buffers            68          18
core_clk skew SS (ps)              33.0        32.9
standard-cell area (um2)           5,573.2     5,570.2
wire length (um)                   282,668     282,578
drop                               0.445%      0.445%
=================================  ==========  ==========

The signoff8 account read 6.34% because it left out 99 untagged cells; the same layout read
6.49% with all of them (run record 2026-12-23-holdcount). The layout changed only through the
tags: the 80 hold buffers of the first setup repair are now renamed by cause like the others,
and the shift pass then inserted 18 buffers where signoff8's inserted 68 (the router's lines are
in tools/logs/2026-12-23-signoff9.txt). The cause of that difference in the shift pass was not
traced. The hold ECO added 9 buffers at the fast corner and none at the typical one.

The clock figures, worst over the corners, are core_clk insertion 283.8 ps and skew 32.9 ps
(SS), tx_clk insertion 260.7 ps (SS) and skew 6.1 ps (FF), pclk skew 1.4 ps (SS) and shift_clk
skew 32.9 ps (SS). Not run here: a top built from the hand-off files, and the equivalence of
the routed netlist by the project's own equivalence step (sign-off's ``equiv`` and ``rtl``
judge the final netlist).
