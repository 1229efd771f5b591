Runs 2026-12-25-flits1 to flits6: the first ECO runs of the sublink flit counters
==================================================================================

These runs took the ECO of release 1.7 from its first patch to the stage
that ``make signoff`` runs. Each started from the routed 1.6 database of a
layout as the clean build of run 2026-12-24-signoff20 left it (final DEF
digests 49f57a2e for the standard block, 79af9b50 for the compact
derivative and f0c80632 for the ram256 derivative) and ran the ECO stage
(``make FLOW_VARIANT=flits gds views``) and sign-off under the 1 GHz ECO
configuration. The ECO runs at 7 threads on every layout.

The patch list is the same in every run. On the standard block and the
compact derivative it copies 670 cells (64 flops, 4 clock gates, 602 gates
of the changed cones), and 663 on the ram256 derivative (595 gates). The
dead-gate sweep removes 152, 156 and 155 cells.

flits1: the first patch
-----------------------

The patch had no repair, and the finish was that of the start. Sign-off's
extraction left 174 nets without parasitics. They were the nets of the new
registers, whose names the patch had written with bare brackets, so that the
names in the DEF did not meet those of the SPEF. With the names in the
database's escaped form, the run was repeated and sign-off then failed on:

* ``frozen``: 14 start cells moved. The hold rounds put a hold cell on each
  side of ``rebuffer2067`` and pushed it one site, and the via-pair repair
  moved ``_10496_`` two sites to clear a pair on its pin.
* ``electrical``: 21 pins over the 0.32 ns slew limit at SS, the worst the
  scan input of the first new flop of chain 15 (0.52 ns). That chain has no
  link between two core_clk flops, so its four flops go behind ``scan_in``,
  198 um from its first flop in gearbox 0.
* ``slack``: the counters' increment at -90 ps at SS and 1 GHz.
* ``clocks``: 141.5 ps of clock slew at TT on the counters, each of whose 16
  flops hangs on one synthesized ICGx1 on a leaf net.

flits2 and flits3: start cells held, x8 gates, slew and setup repair
--------------------------------------------------------------------

The patch stage now marks every logic cell of the start. The hold rounds
lock the marked cells while hold cells go in, and the via-pair repair moves
the nearest new cell on the net instead of a start cell, or, on a start net
with no new cell, routes the net again with its neighbours (the compact
derivative's ``u_sched._0084_`` on ``u_sched._0525_``). The clock gates are
ICGx8DC, and a repair of slew and setup on placement estimates with a 20 ps
margin runs on the touched nets and new cells alone, with the start cells
locked and held by dont-touch.

Run flits2 stopped at the spare check: lifting the dont-touch after the
repair had also lifted it from the spare cells, which carry it from the
start. Only cells and nets that the start left free are held and freed now.

In run flits3 sign-off under the 1 GHz configurations passed every check of
the standard block and the ram256 derivative but ``rebuilt`` and ``record``,
whose files were not yet committed, and those of the compact derivative but
``frozen``, whose exceptions were not yet written. Two findings remained:

* The own hold account found one untagged hold cell, which the setup repair
  had put in. Those cells are now tagged with their cause.
* The increment had +12.2 ps at SS and 1 GHz on sign-off's extraction
  (``sublink_flits[16]`` to ``sublink_flits[31]``), which would have made it
  the worst path of the layout (the start's worst is +49.3 ps). The
  estimates read it about 200 ps better.

flits4 and flits5: SLVT logic
-----------------------------

The new gates go in as SLVT, which have the footprints of the other
flavours. In run flits4 the setup repair, reading the new paths as met,
gave most of them back to RVT and LVT, and the increment came out at
+14.7 ps. Run flits5 leaves setup alone and repairs slew only:

=====================  ==========  ============  ============
increment, SS, 1 GHz   standard    compact       ram256
=====================  ==========  ============  ============
flits3 (repaired)      +12.2 ps    not measured  not measured
flits4 (SLVT, repair)  +14.7 ps    not run       not run
flits5 (SLVT)          +291.6 ps   +310.6 ps     +302.5 ps
=====================  ==========  ============  ============

The slew repair added 6, 0 and 1 cells. The ram256 ECO of run flits5 gave
the final DEF that the clean build of run 2026-12-25-signoff21 gave
(md5 ``ee3bdd73``), and the committed views of the three ECO layouts are
those of run flits5.

flits6: the standard block's clock gates one level up
-----------------------------------------------------

The clean run 2026-12-25-signoff21 found the standard ECO's core_clk skew at
80.4 ps at SS against 80 ps (design review row 122). In run flits6 the
standard block's gates take the net that feeds the nearest leaf buffer
instead of the leaf:

===================================  ==============  ============
standard block, SS                   gates on leaf   one level up
===================================  ==============  ============
core_clk insertion at the counters   321.2 ps        301.5 ps
core_clk skew                        80.4 ps         60.7 ps
increment setup, 1 GHz               +291.6 ps       +288.0 ps
read data hold                       +193.4 ps       +98.0 ps
===================================  ==============  ============

The own clock, hold and cell checks passed at SS, TT and FF, and the
abstract still equals the start's. The views of the standard ECO are those
of run flits6.

Not checked here
----------------

The own checks, the 850 MHz configurations and the release bars ran only in
run 2026-12-25-signoff21. The slew repair's buffers on chain 15 were judged
by sign-off's ``electrical`` only, not by the shift simulation, which runs in
``make signoff``.
