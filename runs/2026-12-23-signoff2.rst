2026-12-23-signoff2: first clean rebuild
========================================

make signoff rebuilt the design from an empty build folder (netlist, placement, tree, route,
GDS), with the renamed macro clock buffers, the shift pass without the functional port bounds,
and the M6-to-M8 connection in single vias on every second M7 track. Sign-off took about 8
minutes and failed on these layout items::

    FAIL  slack  fail hold/shift/SS: -0.033552 ns, core_rst_n to u_core_rst_sync.stage1/D;
                 11 of 20442 endpoints miss
    FAIL  drc    fail rule/M7.W.2: 72 ...  fail rule/M7.W.5: 144 of 'Min. vertical width of M7'
    FAIL  ir     fail drop/VDD: 1.221 % (at most 0.5), 8.55 mV at u_vc_queue.g_slice[3]...
                 fail drop/VSS: 1.1469 %, 8.03 mV at u_vc_queue.g_slice[2]...

Global routing of the new placement left 8 gcells one track over, on M3 and M5 beside the
upper replay macro's pin edge (x = 77 to 82 um, y = 56 um). More congestion rounds (100 in
place of 30) left the same 6.

- Shift hold: the misses were the reset synchronizers' first stages and the first SI of a
  chain, all fed from ports. The functional constraints time no hold on those ports, so the
  functional setup repair after the shift pass took its buffers out again. The shift pass now
  marks its buffers dont_touch.
- M7: the split vias left M7 pads 32 nm wide, under M7's 44 nm. The grid now has M7 straps
  (0.544 um) with M6-to-M7 vias at a cut pitch of {0.34 0.08} and M7-to-M8 vias at their
  crossings, and no M6-to-M8 stack.
- IR: the worst drop was at the VC queue macros, which one core M5 strap of each net crossed.
  The macro grid now adds M5 straps at 2.16 um over every macro, and its halo was narrowed to
  1.8 um so that the first rail beside a macro still meets the core straps (the grid generator reports an unconnected rail otherwise).
- Overflow: a soft placement band, 6 um in front of each macro pin edge, keeps the global
  placer's cells off the wires that fan out to the pins. A first version with a 50% density
  limit stopped detailed placement (the detailed placer found taps under the blockage).

Structure (lockup latches and unread APB inputs not under [[allow]]) and crossings (resets and
synchronizers without [[crossing]] entries) are entries of the sign-off configuration, and
mutants failed on the testbench; none of them is a layout item.

===========================  ==========  ==========
figure                       signoff2    signoff3
===========================  ==========  ==========
setup WNS (ps)               +136.4      +75.3
worst hold (ps)              -33.6       -3.3
global route overflow        8 gcells    0
M7.W.2 / M7.W.5 markers      72 / 144    0 / 0
drop VDD / VSS               1.22% /     0.73% /
                             1.15%       0.81%
===========================  ==========  ==========
