Runs 2026-12-24-grade1 to grade4: the first layouts at 1 GHz
=============================================================

Four layouts were built in a working build from the folded 1.3 RTL under the
1 GHz constraints, inside the fixed 1.3 outline, each with ``make gds`` at 8
threads and judged by ``signoff run signoff/kaimai_txs_1ghz.toml``. The
``rebuilt`` item failed in each, because the views of the new layout were
not yet committed, and ``record`` because the configuration had no recorded
figures yet. Every other miss is below.

==========  ===============================  ==========  ==========  ========  ==========  ========
run         change                           placed WNS  setup (ps)  hold      drop        other
                                             (ps)                    (ps)                  misses
==========  ===============================  ==========  ==========  ========  ==========  ========
grade1      first 1 GHz build                +24.1       +64.2       +3.44     0.506%      ir
grade2      M5 straps at 1.08 um over the    +18.6       +87.8       +3.60     0.398%      pins
            VC queues
grade3      pins placed from the 1.3         +36.0       +50.1       +1.93     0.398%      routing,
            abstract                                                                       lvs
grade4      decaps over M1 replaced, route   +36.0       +49.3       +4.21     0.398%      none
            again while violations remain
==========  ===============================  ==========  ==========  ========  ==========  ========

Placed WNS is the flow's setup at SS after placement, with ideal clocks and
with scan flops, clock gates, OCV and the 30 ps uncertainty in. Setup and
hold are sign-off's worst over both modes and SS, TT and FF.

Long paths
----------

No path failed at placement in any build. In grade4 the twenty worst
endpoints at placement are arithmetic (the credit pool counters, whose
update runs through a full-adder chain, 51.7 to 103 ps) and control (the
replay's ``active``, ``near_limit`` and ``at_limit`` flags and pointer, 36.0
to 102 ps), with the stamp's header bits between them. After the tree and
the route the worst setup at func SS is a control path from
``u_egress3.write_hold`` into ``u_replay.active`` (+49.3 ps), and at TT and
FF a port path from ``fab_vc[2]`` into the ingress occupancy counters. The
placed timing was within 5% of the period in every build, so no class
needed a change of placement, threshold or RTL.

Drop (grade1)
-------------

::

    fail drop/VDD: 0.50614 % (at most 0.5), 3.54 mV at u_vc_queue.g_slice[0].u_sram.u_macro (32.044, 34.224)
    fail drop/VSS: 0.50343 % (at most 0.5), 3.52 mV at u_vc_queue.g_slice[0].u_sram.u_macro (32.044, 33.84)

The four worst nodes of the drop map were the four VC queue macros (3.54 to
3.24 mV); the next, a clock buffer, had 1.5 mV. Each queue draws 6.73 mW at
the 1 GHz workload, a sixth more than at 850 MHz. A model of the placed grid
with the macros' current alone, solved by the router's grid analysis, gave
6.20 mV at the queues with the 1.3 grid, 3.83 mV with the macro grid's M5
straps at 1.08 um over every macro and 5.70 mV with M8 straps at 5.4 um.
At 1.08 um a strap falls on the edge of each replay RAM, where 218 vias did
not fit, so only the VC queues got the denser straps. Grade2 read 0.398%
(2.79 mV) in sign-off.

Pins (grade2)
-------------

The pin placer chose again on the new placement and moved 503 of the 698
signal pins, by up to 29.1 um (``fab_data[62]``), which the pin check
reported as ``Pin check: FAIL pin fab_data[0] moved``. From grade3 on
``flow/pins.tcl`` places every signal pin from the 1.3 abstract, and the
abstract of grade4 is the same file as that of 1.3.

The first build of grade2 also stopped at the final report, because the via
pair repair had moved one cell twice to the east and left two open nets
(``RCX-0570``). The repair now tries west and east in turn and stops on a
violation; the rebuild placed that cell two sites east in its second round.

Routing and LVS (grade3)
------------------------

::

    fail rules/Corner_Spacing/M1: 931
    fail rules/Metal_Spacing/M1: 2172
    fail rules/Short/M1: 1 ... inst:FILLER_319_1263 and net2477 at 71.469 88.506 um
    fail shorts: 1 shorts: net2477 to the inside of FILLER_319_1263

The 3,103 spacing faults came from the first round of the hold ECO: every
iteration of its route read 0 violations, and the router's last
whole-layout step then read 3,101, M1 patches too close to the rails.
Sign-off's routing check passed on the DEF of the routed layout and on that
of the trimmed one, so the layout was clean before that step. Running the
router once more on the result cleared them all in 16 s. The repair stages
now route again while violations remain (``flow/route_clean.tcl``), and in
grade4 the second pass cleared the same 3,101.

The short is a DECAPx10 that the fill placed over an M1 jog of ``net2477``,
which the router had laid in an empty site. 152 decaps of grade3 reach signal
M1 in their outline. From grade4 on they are replaced by plain fillers after
the last repair (154 in grade4).

Not checked in these runs
-------------------------

The own checks and the hand-off checks ran only in the clean run that
followed. The 850 MHz configuration judged grade4 alone.
