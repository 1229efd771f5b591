Run 2026-12-23-trim1: hold cells that no reading needs taken out
================================================================

After the restitch and the measured margins (runs 2026-12-23-restitch1 and
2026-12-23-margin1), the routed database of commit 6255045 held 788 hold cells,
1.16% of standard-cell area. The hold account's test (a cell is needed where
the hold slack through it is smaller than its own delay) found 215 of them
needed in no mode at no corner: 201 at macro pins, 7 functional, 4 on scan links
and 3 across trees. That is 27%, over the tenth allowed. Most are pairs in front
of a macro input, such as ``hold_macro_pin_hold3976`` and ``hold3977`` with 29 ps
of slack at FF through both and 22 and 18 ps of delay: each looks spare alone,
but not both.

Fix
---

``flow/hold_trim.tcl`` runs on the routed, filled database before the hold ECO,
on the router's extraction as the ECO is, in three phases:

- survey: at FF, TT and SS, in ``func`` and in ``shift`` with ``scan_en`` free,
  the worst hold slack through each hold buffer and its delay
- apply: cells are taken in order of rising delay, and one goes only if every
  cell of its path (the hold cells before and after it) keeps the ECO's margin
  in every mode at every corner once the delays of all cells taken out on it
  are subtracted; its loads join its input net, and the router follows the
  changed nets
- verify: the result is timed again at each corner in both modes, and an
  endpoint that misses the margin where the routed database did not puts the
  removed cells on its path on a keep list, and the removal is made again from
  the routed database (three rounds at most, else nothing is kept)

Inverters and the resized port buffers are left alone. ``make hold-trim-bad``
chooses a removal with a margin of -30 ps. Its verify step found 753 endpoints
under the margin at FF, 502 of them new and on removed cells, so the bad removal
is rejected.

Results
-------

============================  ============  ============  ============
figure                        before trim   trim, 2.5 ps  trim, 3.5 ps
============================  ============  ============  ============
hold cells taken out          0             196           181
hold cells after the ECO      788           589           604
hold-cell area                60.83 um2     48.84 um2     49.76 um2
share of cell area            1.16%         0.93%         0.95%
needed in no reading          215 (27%)     6 (1.0%)      18 (3.0%)
new misses in verify          none run      0             0
ECO buffers (FF / TT)         not read      5 / 0         5 / 0
============================  ============  ============  ============

The first trim run passed every sign-off check but ``rebuilt`` (views not yet
recommitted) and ``record`` (cell area and wire length moved from 1.0's
recorded figures), with setup +141.4 ps and hold +1.2 ps (shift FF). The margin
then went to 3.5 ps (run 2026-12-23-margin2), and the release build runs the
trim with it.
