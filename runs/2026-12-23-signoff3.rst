2026-12-23-signoff3: grid with M7 straps
========================================

The second clean rebuild passed drc, routing, lvs, electrical, gatesim, power and equiv. It
failed on::

    FAIL  slack  fail hold/func/FF: -0.00168 ns, rx_nack_seq[0] to u_replay.nack_seq[0]/D;
                 3 of 20420 endpoints miss
                 fail hold/shift/FF: -0.003257 ns, same path; 6 of 20442 endpoints miss
    FAIL  ir     fail drop/VDD: 0.73443 % (at most 0.5), 5.14 mV at u_vc_queue.g_slice[2]...
                 fail drop/VSS: 0.811 %, 5.68 mV at u_vc_queue.g_slice[0]...

The own checks passed, but core_clk's skew was 72.1 ps at SS (the plan aims at 60) and its
insertion 290.7 ps. About 800 registers came 50 ps after the rest, behind a trunk stage that
the tree builder had made of a BUFx4 on a long wire::

    63.34  152.46 ^ clkbuf_1_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
    69.74  222.19 ^ clkbuf_2_2_0_core_clk/Y (BUFx4_ASAP7_75t_L)

Built again on the same placement without BUFx4, the tree gave 41.5 ps of skew (39.5 with
BUFx12f alone), so the buffer list is now BUFx8 and BUFx12f. The soft pin bands were ruled out
as the cause: the tree came out the same with them removed.

The drop at the cells was at most 2.5 mV (0.36%); the misses are the VC queue macros alone
(4.7 to 5.7 mV, against 1.2 mV at the replay macros, which draw more). The M7 straps stood at
10.8 um, so one queue column had no VDD strap and the other no VSS strap over it. They now
stand at 5.4 um.

The hold misses are 1.7 and 3.3 ps on input ports at FF, inside the step from placement
estimates to extraction that the 5 ps margin is meant to cover.
