2026-12-23-place2: chain ends cleared by reset
==============================================

The four-state reset run failed with 12 to 14 of the 16 scan_out bits unknown after reset
(scan_en at 0), because those chains ended on egress FIFO entry flops, which no reset clears. The stitch now chooses each chain's end before it cuts the chains. The
end is the flop where an even cut of the order would end the chain if reset clears it, or else
the nearest cleared flop of the same tree that no other chain ends on. The remaining flops are
cut in order, so the chains stay ordered by tree and stitched by location, and stay within one
flop of each other.

A flop counts as cleared by reset when its D cone reaches a reset synchronizer's output
(stage 2 or 3 of a txs_reset_sync) and holds no macro output and no flop that does not count
itself. This is worked out over every flop to a fixed point. The egress FIFO entries and the
gearbox data registers have no reset and are left out by name. The reset synchronizers, the
first stages and every flop whose cone holds a flop of another tree are no chain ends, so no
chain ends on a synchronizer's first stage. 203 flops qualify::

    chain  2: 620 flops, u_egress0.g_entry[4].entry_data[210] to u_ingress.in_vc[1]
    chain  3: 620 flops, u_egress0.g_entry[1].entry_data[85] to u_egress2.u_rd_hold_sync.stage2
    chain  4: 620 flops, u_egress2.g_entry[6].entry_data[209] to u_apb_regs.cfg_weight[22]
    chain 14: 619 flops, u_egress2.g_entry[1].entry_data[184] to u_egress2.u_write_hold_sync.stage2
    chain 15: 619 flops, u_gearbox2.sl_data[36] to u_apb_regs.apb_ready

The placement is the current flow's at FIFO_DEPTH 7, with the tx_clk to pclk bound in the
constraints. Setup at SS, ideal clocks, placement parasitics::

    clock       period_ps     wns_ps     tns_ps  failing
    core_clk       1176.5       46.7        0.0        0
    pclk          10000.0     4305.9        0.0        0
    tx_clk         1280.0      359.5        0.0        0

The worst core_clk paths end in u_replay (near_limit, count, timer).

=====================================  =============  ==========
figure                                 before         place2
=====================================  =============  ==========
scan_out bits unknown after reset      12 to 14       0
chains (flops)                         619 to 620     619 to 620
lockup latches                         2              2
WNS core_clk at placement (ps)         not recorded   +46.7
standard-cell area                     not recorded   5,017.4 um2
utilization                            not recorded   54.1%
=====================================  =============  ==========

make place passed with its floorplan check, check-floorplan-bad rejected all five bad cases,
and make xprop-sim and make scan-sim passed on the placed netlist and again on the routed one.
