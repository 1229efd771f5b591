Runs 2026-12-24-ram1 to ram3 and compact4: first builds of the ram256 derivative
================================================================================

Runs ram1 to ram3 built the ram256 derivative in the working build, each
with ``make LAYOUT=ram256 place``, ``gds`` and, from ram2, ``views``,
``views-commit`` and ``signoff-layout`` at 1 GHz, at the flow's 7 threads
for this layout. The standard block and the compact derivative were rebuilt
in the same build from the changed flow, and both final DEFs kept their
digests. Run compact4 rebuilt the compact derivative with the core M5
straps at 2.7 um in a scratch build, to find the cause of run compact3's
open pin.

Run ram1
--------

The first build, with the RAM at the compact west RAM's place moved five
sites east so that its pin edge lies midway between two M5 tracks (71.172
um). The floorplan started at 60.2% and the placement check read 63.0%.
Setup at SS with ideal clocks after placement was +51.6 ps. The global
route ended with 1 track over on 1 edge, and the route with no violation.
The hold ECO added no buffer. Sign-off at 1 GHz passed every check but
``rebuilt`` and ``record``, for which nothing was committed yet: setup
+55.3 ps, hold +3.22 ps, 42.29 mW, drop 0.466%.

Two faults showed:

* The spare check failed: 14 registers of the credit pools, in the ingress
  strip above the VC queues, were 20.1 to 22.1 um from a whole cluster. The
  plan samples every fourth row piece, and where the same macros cut every
  row the ingress piece is never sampled, so no cluster was filled in there.
  The ram256 layout now samples every fourth row by height (56 clusters,
  1.48%, farthest register 17.6 um). The other layouts keep their plan.
* The drop on the cells, 3.26 mV (0.466%), was within the share but sat on
  the first rail east of the RAM (107.35, 57.51 um). The macro grid keeps the
  core M5 straps 1.8 um from the RAM, so the strap pair at 105.06 um ran only
  over the RAM, and those rows were fed from the pair at 110.46 um, 4.2 um
  away on M1 and M2.

Drop map of ram1 at 1 GHz (VDD, highest drop in mV in each 10 um square,
north at the top):

::

    y\x    0    10   20   30   40   50   60   70   80   90  100  110  120  130  140
    100  0.99 1.08 1.53 1.40 1.40 1.06 0.44 0.31 0.28 0.34 0.26 0.28 0.29 0.71 0.90
     70  1.55 2.62 0.57 2.57 0.94 0.69 0.36  RAM  RAM  RAM 2.61 0.98 0.63 0.87 1.01
     50  1.44 1.05 0.94 0.60 1.74 1.05 1.33  RAM  RAM  RAM 3.26 1.39 0.91 1.27 1.48
     40  1.50 1.06 1.67 0.00 1.90 1.31 0.41  RAM 1.11  RAM 2.94 1.33 0.74 1.76 2.02
     30  1.11 2.83 0.70 2.80 0.75 1.04 0.25  RAM  RAM  RAM 1.14 0.67 0.81 0.94 0.95

Run ram2
--------

The RAM moved 1.296 um east (three steps of 0.432 um, on both the site and
the M5 track grid) to 72.468 um, which keeps its pin edge midway between two
M5 tracks, puts the rows east of the RAM 2.9 um from a strap and those west
of it 3.2 um from theirs, and widens the stamp column to 29.6 um. Placed
setup fell to +32.9 ps, on ``u_replay.active`` (control), which repair after
the tree closed. The region report and the first global route's guide
density of this placement are those of the specification (section Ram256
derivative): 65.6 to 68.1% in every region outside the pin bands, and on
M4 to M7 in the pin band a mean demand of 5 to 23% of the free tracks and at
most 75% in a gcell, with no gcell over 100% in the band or over the RAM.
The router's final congestion report had no overflow. The route left no
violation, and the hold ECO added 12 buffers in round 1 and none in round 2.
Sign-off at 1 GHz ended in SIGNOFF PASS (29 passed, ``record`` written):
setup +41.9 ps, hold +3.27 ps, 42.37 mW.

One own check failed: ``check-ports-final`` found 205 port buffers over
10 um from their pins, up to 47 um. They had been at most 8.3 um away after
placement and were already out at the tree's database. In the repair after
the tree, the legalizer reported DPL-9534 (registers too far for their clock
tree) and placed every cell anew, and the port buffers went back toward
their loads. No other layout of this block reached that message. The fix
sets every port cell more than 5 um from its pin back at the row place
nearest the pin, when any stands over 10 um away, and legalizes again.

Run ram3
--------

The same placement with the port buffer fix: 309 port cells moved back, the
farthest then 4.9 um from its pin. The route left no violation, and the hold
ECO added 11, 2 and 0 buffers in three rounds. Sign-off at 1 GHz and at
850 MHz ended in SIGNOFF PASS, and every own and hand-off check passed with
its bad inputs rejected. Its final DEF (md5
``f0c80632fc231d74e5f11e774c2f84e5``) gave the views committed in
``views/ram256``. The drop on the cells fell to 2.99 mV (0.427%) at 1 GHz:

=====================  =================  =================
figure, 1 GHz          ram1               ram3
=====================  =================  =================
RAM's west edge        71.172 um          72.468 um
setup, func SS         +55.3 ps           +41.9 ps
hold                   +3.22 ps           +2.36 ps
drop, cells            3.26 mV (0.466%)   2.99 mV (0.427%)
drop, VC queues        2.84 mV (0.405%)   2.83 mV (0.405%)
drop, RAM              1.11 mV (0.158%)   1.10 mV (0.158%)
power                  42.29 mW           42.37 mW
port buffers           not judged         4.9 um
spare check            failed (22.1 um)   passed (17.6 um)
=====================  =================  =================

The worst cell nodes of ram3 are at the RAM's west halo (69.71, 52.11 um,
2.99 mV) and east of it (2.82 mV).

Run compact4
------------

Run compact3 (run record 2026-12-24-compact1) left one open M1 pin in a
hold ECO with the core M5 straps at 2.7 um, and its cause was not found.
Run compact4 rebuilt that case in a scratch build from commit a825906, with
``make LAYOUT=compact LAYOUT_CORE_M5_PITCH=2.7 gds`` at the flow's 8 threads.
The open came back in round 1 at the typical corner: the A pin of the new
hold buffer on ``scan_in[5]`` to ``u_replay.cnt_replay[10]`` SI, net
``eco1_shift_fast_4567`` at (28.927, 94.635) um.

* The buffer went directly west of the fast corner's buffer on the same
  input, so along the row the pins run new A, new Y, old A, old Y, and the
  net has to pass two pins of other nets within 0.4 um.
* Every M2 track over those pins already held another net's wire or via
  (``_00241_`` on the A pin's only preferred access point, ``net3055``,
  ``net641``'s via stack, ``u_apb_regs._0250_`` and ``_0268_``), and the
  router keeps wires it takes as sound, so every pass ended the same way.
  Pin access found an access point for every pin.
* The M5 pair nearest the pin is the same in both grids; the 2.7 um grid
  only changed the whole route, and with it which endpoints got buffers.
* Taking out the straps' via stacks, the net's guides, or moving the buffer
  by one to four sites left it open. Taking out the wires of the 10 signal
  nets through the spot (clock nets kept) routed it clean.

The flow's route clean-up now does that for an open left after three
passes: the wires of the signal nets within 0.5 um along the row and one row
up or down are taken out, and the router gets a fourth pass. With it the
2.7 um build went through three ECO rounds to its final DEF with no
violation, and the 5.4 um compact build and the standard block gave their
held digests. No sign-off ran on the 2.7 um layout, so its drop is not
known; the compact grid stays as it is.
