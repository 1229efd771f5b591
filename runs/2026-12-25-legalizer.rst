Run 2026-12-25-legalizer1: the legalizer after the tree in the ram256 derivative
===================================================================================

In the ram256 derivative the repair after the tree (``flow/post_cts.tcl``)
placed every cell anew, and 309 port cells had to be set back at their pins
afterwards. Run 2026-12-25-legalizer1 looked for the cause in a scratch build
(``make BUILD=/var/cache/kaimai/h7 LAYOUT=ram256 cts`` at the flow's 7
threads, commit 0e7ba6c). Its tree database has the SHA-1 of that of run
2026-12-24-signoff20 (``2ec038dcedc234cf7390``), so the scratch build is the
released layout up to that stage.

Cause
-----

The legalizer's message comes from the first setup repair
of the hook, not from the hook's own ``detailed_placement``, which moved no cell (0.0 um) in any of the
three layouts. The repair sizes cells (489 in this pass, 164 of them up),
adds 30 hold buffers and moves cells for its own ends, and then legalizes.
That legalization pushed registers so that the largest register clock slew
of the tree rose from 43.9 to 44.3 ps and its skew by 0.7 ps. The tree was
built with no skew to spare, because the builder keeps 39 ps back for
legalizing and routing, which takes up the whole 25 ps limit of the flow's
tree arguments.
The legalizer then placed every cell again from where it stood, holding the
registers near their leaves, and the port cells, which the placement hook
had set at their pins against the pull of their loads, were drawn back
toward the loads (204 over 10 um, up to 44.9 um). The lines of the cts
stage log are kept with the tools' log excerpts (``tools/logs/2026-12-25-legalizer1.txt``).

The 43.9 ps is the slew at ``u_egress1.g_entry[0].entry_data[253]`` and
``[125]``, on leaf ``clknet_leaf_1_u_egress1__0033_`` (buffer at 9.67,
32.00 um). Its 22 registers, one gated entry of egress unit 1, are spread
over x 5.9 to 26.4 um and y 13.1 to 54.4 um, on both sides of VC queue
slice 0. The placement between the two legalizations is not kept, so which
register was pushed is inferred from the slew and not seen. The standard
block and the compact derivative have the same full skew budget and the
same hook, and the compact tree's largest slew is higher (45.1 ps). In
their repair the legalization did not widen the tree, their logs have no
such message, and no port cell had to be set back.

We ruled out the other settings:

* No displacement limit or padding is set, and the hook's legalization moved
  nothing before the port cells were set back.
* The repair's option that leaves a crowded die unplaced gave the same
  database, with the same message and the same 309 port cells.
* The spare cells moved little (117 of 784, at most 3.6 um), and the leaf is
  at a VC queue, not at the RAM or its halo.

Displacement
------------

The hook was copied into the scratch build with a database written before
and after its first setup repair, and ran in a session that repeats the cts
stage. Its final database equals the stage's own. ``flow/legalizer_moves.tcl``
compares two databases (Manhattan distance of each cell's origin, in um):

::

    make BUILD=/var/cache/kaimai/h7 LAYOUT=ram256 flow-script FLOW_SCRIPT=flow/legalizer_moves.tcl \
      FLOW_LOG=4_moves_base MOVES_BEFORE=.../4_probe_before.odb MOVES_AFTER=.../4_probe_after.odb

The repair gives the names of cells it removed to new ones, so a cell whose
nets changed is left out of the comparison. Across the first setup repair:

=================  =====  =====  =====  =====  ======
class              cells  moved  mean   p95    max
=================  =====  =====  =====  =====  ======
all cells          25220  8031   0.44   1.40   42.88
registers          9916   2555   0.15   0.92   13.34
spare cells        784    117    0.09   0.65   3.56
clock buffers      678    17     0.02   0.00   3.59
leaf buffers       486    0      0.00   0.00   0.00
=================  =====  =====  =====  =====  ======

The leaf buffers stayed where the tree put them, and the registers moved
less than a micron at the 95th percentile. The largest register moves were
``u_stamp.s3_flit[16]`` (13.3 um, on the latest path) and
``u_egress1.g_entry[6].entry_data[41]`` (11.2 um). Cells over 10 um were
186 port cells, 36 buffers, 16 inverters and 10 others. The port check on
this database fails on 204 ports (farthest ``scan_out[4]``, 44.9 um).

Fix
---

The ram256 derivative's setup repairs after the tree should run without cell
moves, so that the repair sizes cells where they stand and its legalization
only makes room for them. With that option in both setup calls of the hook, the cts
stage of ``make cts`` in the scratch build gave no such message, the port
cells were not set back, and the port check passed on the tree database
(the repair's command line and the check's lines are in the same log excerpt).

================================  =================  ===================
figure, cts stage                 release flow       with the fix
================================  =================  ===================
legalizer message                 once               none
port cells set back               309                none
first repair: registers moved     2555 of 9916       298 of 9569
first repair: registers p95/max   0.92 / 13.34 um    0.00 / 0.86 um
first repair: leaf buffers moved  0                  3 (at most 0.11 um)
first repair: port cells >10 um   204 (44.9 um)      0 (6.7 um)
first repair: cells resized       489                2853
hold buffers                      797                789
setup WNS, end of stage           +26.6 ps           +28.1 ps
core_clk skew, end of stage       21.0 ps            18.0 ps
scan enable tree                  543 buffers        485 buffers
cells moved off sagging rails     20                 0
tree database, SHA-1              2ec038dcedc2       b2cde8061c7e
================================  =================  ===================

With the fix the repair rebuilt more logic and swapped more pins, so 347
registers whose nets changed are left out of its figures.

The fix was not applied. It changes the ram256 tree database and so the
released ram256 final DEF (md5 ``f0c80632fc231d74e5f11e774c2f84e5``) and
its views. It is recorded for the next full rebuild of that layout. The
option belongs with the router's settings in ``tools/`` as extra arguments
of the hook's setup repair that only the ram256 layout sets. The standard
block and the compact derivative then run the same commands as now and keep
their digests.
The port cell restore can stay as a guard.

A tree limit of 47 ps, as the builder suggests, also gave no message and
kept the port cells within 7.7 um. It was not chosen because the tree then
spends skew (22.4 ps for core_clk before repair against 15.0 ps), and the
tree arguments are shared by all three layouts.

Not checked
-----------

The fix ran only to the tree database. Routing, the hold ECO and sign-off
were not run on it. The repair no longer moves cells off the most sagging
rails, so the drop near the RAM (2.99 mV, 0.427% in run 2026-12-24-ram3)
needs a sign-off run. The standard block and the compact derivative were
not rebuilt, because their digests need 8 threads. Their behaviour rests on
the logs of run 2026-12-24-signoff20.
