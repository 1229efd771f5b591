2026-12-23-full-pass: the first full pass by class of violation
================================================================

The first full pass took the full-size block (FIFO_DEPTH 7, 20,654 synthesized cells) from the
netlist to a routed GDS and a whole sign-off run in both modes at SS, TT and FF. Its first
verdict, in run 2026-12-23-gds1, was SIGNOFF FAIL. Seven more clean rebuilds followed, and run
2026-12-23-signoff8 gave SIGNOFF PASS with an empty pending list. The table gives each class as
gds1 found it, what it needed, and where signoff8 left it. The records of the runs between
give the report lines.

.. list-table::
   :header-rows: 1

   * - class
     - first pass (gds1)
     - what it needed
     - signoff8
   * - setup
     - met, +83.2 ps at func SS
     - nothing
     - +118.2 ps
   * - hold
     - -67.9 ps at shift SS (reset synchronizers, chain heads); -0.06 ps at func FF (a scan link)
     - a shift hold pass without the functional port bounds, its buffers kept (signoff2, signoff4); HB cells for hold only (signoff5); an ECO on the routed database for the scan input ports (eco1)
     - +3.7 ps at FF in both modes; hold buffers 6.34% of cell area
   * - slew, capacitance
     - 2 ports with no buffer (core_rst_n, presetn)
     - the same shift-pass fix, which had removed those port buffers
     - pass
   * - clocks
     - insertion 266 ps, skew 24 ps at SS (own check); sign-off's clocks check not reached
     - macro clock buffers that climb the tree (cts3), no BUFx4 in the tree (signoff4)
     - core_clk 285 / 33 ps at SS, shift_clk skew 33 ps; pass
   * - routing
     - overflow 0, router markers 0
     - soft bands in front of the macro pin edges, once a later placement overflowed
     - overflow 0, markers 0
   * - antenna
     - N/A: the kit has no antenna rules
     - nothing
     - N/A
   * - DRC
     - V6.S.1-2-3 4,446 and M7.W.2 19 in the M6-to-M8 via stacks
     - M7 straps in the grid, with cut pitches that meet the deck (signoff3)
     - pass
   * - LVS
     - not reached: a name clash of a macro clock buffer and its net stopped the netlist checks
     - the buffer renamed (signoff2)
     - pass
   * - IR
     - not reached (the same clash)
     - M5 straps at 2.16 um over the macros, M7 straps at 2.7 um (signoff3 to signoff6)
     - 0.445% against 0.5%
   * - power
     - not reached (the same clash)
     - nothing
     - 41.3 mW, 32.5 mW of it in the macros (estimate)

Two more items failed in later runs and were mended by the configuration or the flow: the
crossing schemes and the structure exceptions (listed in the sign-off configuration after
signoff5), and the four-state reset run of the project's own, whose scan outputs stayed unknown
until each chain ended on a flop that reset clears (place2).

Against the specification's targets at signoff8: setup and hold met in both modes at every
corner; hold buffers 6.34% of standard-cell area against 8%; core_clk insertion 285 ps and
tx_clk 263 ps against 350 ps; skew at most 33 ps within each clock, shift_clk included, against
80 ps; SLVT 0.2% of cells against 35%; static drop 0.445% against the block's share of 0.5%; the
two latencies 3 and 8 cycles against 4 and 8. The power figure and every path through a macro
rest on the macros' typical-only views and are estimates.

Not run in the pass: the hand-off views, which ``make views`` writes from the final database,
and equivalence of the routed netlist with the RTL in the project's own step (sign-off's equiv
and rtl checks compared the final netlist and passed).
