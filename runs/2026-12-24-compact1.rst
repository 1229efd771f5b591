Runs 2026-12-24-compact1 to compact3: first builds of the compact derivative
============================================================================

Run compact1 is the first build of the derivative, made in the working
build at commit d946fc1 (``make LAYOUT=compact place``, ``route``, ``gds``,
``views`` and ``signoff-layout``, then ``signoff-grade`` at 850 MHz), with
the settings of ``flow/layout_compact.mk``: core 140.4 x 103.14 um, the VC
queues' east halo at 38.72 um, the replay pair at 68.72 um with a 12 um
channel, and the standard block's grid. The standard block was rebuilt in
the same build from the new settings file, and its final DEF kept the
digest of release 1.4 (``49f57a2ed13819b9838069d95e18b80a``).

Runs compact2 and compact3 were two attempts at a grid with more margin,
each in a scratch build from compact1's sources with one setting changed.
Neither was kept.

Placement and route
-------------------

The floorplan started at 60.4% (4,811.5 um2 of cells with each flop at its
scan flop's area, 3,932.5 um2 of macros) and the placement check read 63.3%,
inside the band of 57.3 to 65.3%. Setup at SS with ideal clocks after
placement was +45.2 ps (``u_stamp.s2_body[46]`` into ``u_stamp.s3_flit[18]``,
three full adders of the CRC). The region report of the first placement
(``make LAYOUT=compact region-report``) gave these densities, all within 3
points of each other:

============ ========= ======== ========= =================
region       rows      cells    density   without pin bands
============ ========= ======== ========= =================
ingress      840.8     582.2    69.2%     69.2%
queues       1,292.8   632.3    48.9%     70.2%
scheduler    2,891.2   1,424.5  49.3%     71.8%
replay pair  1,530.7   715.3    46.7%     69.7%
egress       2,502.6   1,783.9  71.3%     71.3%
============ ========= ======== ========= =================

The global route's first pass overflowed 5,979 tracks on 3,500 gcell edges,
and its last iterations left 1 track on 1 edge, which the final congestion
report reads as none (the standard block ended at 5 tracks). The one edge is
in the scheduler column at (58.7, 53.0) um, 26 wires for 25 tracks, none over
the replay pair. Setup at the global route was +63.4 ps (standard block
+31.9 ps). The routed layout crosses the west RAM on M6 with 452 nets, the
east RAM with 291 and both with 29, against 1,101 free M6 tracks; the
standard block has 378, 218 and 42.

The detailed route and every repair stage ended with no violation at their
first pass (``Route: pass`` appears in no log), where one ECO round of the
standard block left 3,101. The decap step took 96 decaps off signal M1
(standard block 154). The via pair repair moved one cell.

Sign-off
--------

==================================  ==================================  ====================
figure                              compact1                            standard, 1.4
==================================  ==================================  ====================
1 GHz sign-off                      SIGNOFF PASS, 29 passed             SIGNOFF PASS
850 MHz sign-off                    SIGNOFF PASS, 29 passed             SIGNOFF PASS
setup, func SS                      +66.5 ps at 1 GHz, +158.0 at 850    +49.3 / +161.2 ps
hold, worst                         +4.55 ps                            +4.21 ps
power                               45.29 / 41.16 mW                    45.41 / 41.30 mW
drop, worst rail                    0.439% / 0.397%                     0.398% / 0.350%
standard-cell area                  5,352.9 um2                         5,394.0 um2
placed instances                    25,879                              26,081
routed wire                         291,616 um                          311,537 um
utilization routed                  64.8% (ceiling 66.5%)               56.4%
core_clk insertion / skew (SS)      264.6 / 30.9 ps                     281.5 / 40.9 ps
==================================  ==================================  ====================

Every own and hand-off check passed, the derivative's pin check among them,
except the bad input of the point proof: ``points_bad_swap`` names a gate of
the standard netlist and changed nothing in the derivative's, so the check
could not be seen to fail. Commit 268abcb gives the derivative its own case,
which swaps the D and SI nets of ``u_stamp.s3_flit[20]`` by register name;
the proof then found the difference at ``next_state[20]``.

Drop map
--------

``make check-drop-nodes`` read sign-off's map at 1 GHz:

::

    Drop check: VDD VC queues: 2.834 mV (0.405%) at u_vc_queue.g_slice\[0\].u_sram.u_macro, 260 nodes
    Drop check: VDD replay RAMs: 1.012 mV (0.145%) at u_replay.u_sram_lo.u_ram_27, 18 nodes
    Drop check: VDD cells: 3.071 mV (0.439%) at FILLER_202_1622, 60331 nodes
    Drop check: VSS VC queues: 2.660 mV (0.380%) at u_vc_queue.g_slice\[2\].u_sram.u_macro, 260 nodes
    Drop check: VSS cells: 2.638 mV (0.377%) at FILLER_202_1622, 60331 nodes

The queue node is where the plan put it, 2.83 mV against 2.76 mV in the
standard block, because its straps are unchanged. The cells doubled (1.54 to
3.07 mV) rather than rising by a third. The peak lies in the channel between
the replay RAMs at (89.8, 57.0) um: the macro grids keep the core straps 1.8
um from each RAM, so one core M5 strap (at 94.26 um) feeds the channel's 8 um
rails, and the FIFO storage there runs at 74%. The rows at the other RAM and
queue edges show the same pattern at lower density.

* Run compact2 moved the pair 2.02 um west (``LAYOUT_REPLAY_WEST`` 66.7), so
  that two core straps fall in the channel. The channel's peak went, but the
  west RAM's west edge lost its nearest strap, and the drop read 0.526% on VSS
  at ``macro_clock_0_buffer`` (66.15, 85.86) um, over the share. Setup at the
  global route fell to +28.5 ps, with the scheduler column 2 um narrower.
* Run compact3 halved the core M5 pitch to 2.7 um, which halves the longest
  rail run at every macro edge. The global route ended with no overflow at
  +72.9 ps and the route with no violation, but in the first hold ECO round,
  at the typical corner, the router left one open M1 pin in three passes: the
  A pin of a new hold buffer on net ``eco1_shift_fast_4567`` at (28.93,
  94.64) um, above the VC queues. (This record first named the net as the
  buffer and the round as the second; the rebuild in run record
  2026-12-24-ram256 corrected both.) Two more passes that took out that
  net's wires and routed it from a new global route left it open too, so the
  stage stopped, and no drop was read.

The grid therefore stays that of compact1, with 0.06 points of margin on
the cells at 1 GHz. The cause of compact3's open pin was not found in this
run; it was found in release 1.6 (design review row 102).
