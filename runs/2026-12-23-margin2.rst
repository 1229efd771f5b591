Run 2026-12-23-margin2: hold margins read again on the trimmed layout
=====================================================================

The first flow with the hold trim (commit 96f5d67, post-tree margin 8.5 ps,
trim and ECO margin 2.5 ps) took 196 hold cells out on the routed database.
The trim takes slack out of paths by design, so more endpoints sit near the
margin afterwards and the near-margin population changes. ``make
measure-margin`` on that final database read:

====================  ===========  =========  =====  ======
view                  near-margin  p99 (ps)   max    margin
====================  ===========  =========  =====  ======
placement             22,063       9.01       63.46  8.5
extraction            21,899       3.32       6.31   2.5
====================  ===========  =========  =====  ======

At FF in ``func`` the extraction's p99 was 1.81 ps on scan links, 5.08 ps on
macro pins and 3.88 ps on functional pins, so the 2.5 ps margin was short of
the 99th percentile on the layout that the trim and the ECO act on. We set the
trim and ECO margin to 3.5 ps (commit d59a01d). The post-tree margin stays at
the 8.5 ps of run 2026-12-23-margin1, which was read on the layout that the
post-tree repair produces, before any trim.

With 3.5 ps the trim took out 181 cells instead of 196, and the final database
read 3.09 ps at the 99th percentile of the extraction view (below the margin)
and 8.96 ps for the placement view (0.46 ps over the post-tree margin; what the
post-tree repair leaves short is found by the trim's verify step and the ECO
on extraction). The figures of the release build are in run
2026-12-23-signoff10.
