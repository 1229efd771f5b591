2026-12-23-place1: first placement at FIFO_DEPTH 6
==================================================

The flow ran through the floorplan, global and detailed placement on the netlist of FIFO_DEPTH 6
(18,860 cells, 8,862 registers), with the scan swap after the floorplan and the stitch after the
first global placement (16 chains of 553 or 554 flops, two lockup latches). From a clean flow
folder it took 32 s on 8 threads. The core was sized at 52% from the netlist's cell area with
every plain flop counted at its scan twin's, and came to 54.0% after placement.

Setup at SS, ideal clocks, placement parasitics::

    clock       period_ps     wns_ps     tns_ps  failing
    core_clk       1176.5      275.9        0.0        0
    pclk          10000.0     -277.7     -277.7        1
    tx_clk         1280.0      410.6        0.0        0

The one failure was the scan crossing from scan_lockup_15_pclk (a tx_clk latch) to
u_apb_regs.apb_rdata[18]/SI. The functional constraints did not relate tx_clk to pclk, so the
timer took the pair as synchronous and chose a tx_clk fall 80 ps before a pclk rise. No
functional path joins the two domains. We asked for a bound on the pair, and the constraints
now have it (set_max_delay of 1,280 ps with the hold check removed both ways).

The placement checks, the floorplan check, its six bad cases and the equivalence of the placed,
stitched netlist all passed. Hold was not repaired at this stage, and no tree or route was run.

=========================  ==========
figure                     place1
=========================  ==========
cells / registers          18,860 / 8,862
utilization                54.0%
WNS core_clk / tx_clk      +275.9 / +410.6 ps
WNS pclk                   -277.7 ps (scan crossing)
=========================  ==========
