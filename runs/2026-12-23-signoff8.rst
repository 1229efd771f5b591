2026-12-23-signoff8: chain ends and hold ECO, signed off
========================================================

This run is a clean `make signoff` with the chain ends of place2 and the hold ECO of eco1, both
now stages of the flow. It took 13 min 12 s: 3 min 15 s to the GDS (the tree and its repair
1 min 59 s, the hold ECO 24 s), 9 min 23 s of sign-off and 34 s of own checks, unit tests and
gate-level runs. The layout came out the same as in eco1, with the same 10 ECO buffers::

    Hold ECO: func at fast, 4 endpoints under 4.0 ps, worst 1.74
    Hold ECO: shift at fast, 6 endpoints under 4.0 ps, worst 0.67
    Hold ECO: 10 buffers, 20 nets rerouted
    SIGNOFF PASS kaimai_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                 faults, record

Every check that applies passed, and the pending list is empty. The own checks passed at SS,
TT and FF, the unit tests passed (9 of 9), and the scan shift and four-state reset runs passed
on the routed netlist::

    scan_shift_tb: pass, 16 chains, 652 bits each, longest chain 620 flops
    xprop_reset_tb: pass, control outputs known from 100 ns after reset

=================================  ==========  ==========
figure                             signoff7    signoff8
=================================  ==========  ==========
verdict                            FAIL        PASS
worst hold (ps)                    -1.96       +3.7
setup WNS (ps)                     +119.6      +118.2
scan_out bits unknown after reset  12 to 14    0
hold buffer share                  5.32%       6.34%
core_clk skew SS (ps)              36.3        33.0
standard-cell area (um2)           5,496.6     5,573.2
utilization                        57.0%       57.4%
wire length (um)                   278,102     282,668
drop                               0.445%      0.445%
=================================  ==========  ==========

The hold-buffer share rose because the placement changed with the new chain ends, and the
repair after the tree then took 5,748 functional buffers where signoff7's took 4,814. The share
stays under the budget of 8%. Not run here: the hand-off views (make views) and the
equivalence of the routed netlist. The equivalence of the placed netlist passed after place2.
