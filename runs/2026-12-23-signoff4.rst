2026-12-23-signoff4: tree without BUFx4, M7 straps at 5.4 um
============================================================

The third clean rebuild had global routing without overflow and no router violation, and the
layout checks passed except these::

    FAIL  slack  fail hold/shift/FF: -0.000453 ns, scan_in[11] to
                 u_egress3.g_entry[0].entry_data[247]/SI; 2 of 20442 endpoints miss
    FAIL  ir     fail drop/VDD: 0.592 % (at most 0.5), 4.14 mV at u_vc_queue.g_slice[2]...
                 fail drop/VSS: 0.55114 %, 3.86 mV at u_vc_queue.g_slice[0]...

and the own hold account failed at 8.02% of standard-cell area. The tree came out at 285.5 ps
of insertion and 50.8 ps of skew at SS (30.8 ps at FF), against 290.7 and 72.1 ps before.

The functional hold repair had stopped at its cap of 20% more cells, after 5,503 buffers and
with the worst endpoint still at -25.5 ps on placement estimates (the router's lines are in
tools/logs/2026-12-23-signoff4.txt).

The shift pass then mended the rest (166 endpoints, 371 buffers), so the account charged
functional misses to shift. Of the 5,503 functional buffers, 728 were needed at FF by the
extracted figures (hold slack through the buffer under its own delay). Every buffer was BUFx2
or BUFx4 of RVT, because the platform bars the xp cells, the hold buffers HB1xp67 (0.058 um2)
to HB4xp67 among them, where BUFx2 takes 0.073 um2 for less delay.

The next run frees the HB cells for hold repair only and raises the repair's cap to 30%, so
that each mode's pass closes its own misses.

bench, coverage, mutants and gatesim failed on one testbench run (test=credits_weights,seed=3,
a grant that the reference model gives to another VC) on the RTL, which is no layout item.

=========================  ==========  ==========
figure                     signoff3    signoff4
=========================  ==========  ==========
core_clk skew SS (ps)      72.1        50.8
core_clk insertion SS      290.7       285.5
worst hold (ps)            -3.3        -0.45
hold buffer share          7.69%       8.02%
drop VDD / VSS             0.73 /      0.59 /
                           0.81%       0.55%
=========================  ==========  ==========
