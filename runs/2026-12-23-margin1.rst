Run 2026-12-23-margin1: hold repair margins measured on the restitched layout
=============================================================================

Each hold repair of the flow keeps hold a margin above the estimate that it
sees. Up to release 1.0 both margins were set values: 8 ps for the repair after
the tree, which times placement parasitics at the slow and fast corners, and
4 ps for the routed hold ECO, which times the router's own extraction one
corner at a time. This run measured both views against sign-off's parasitics
on the layout of commit 6255045 (chains stitched again after the tree, placement
stitch over 6 um tiles, margins still 8 and 4 ps, no trim stage yet).

``make measure-margin`` timed every hold-checked endpoint of the final database
in each view and on sign-off's SPEF of the corner, at FF and TT, in ``func``
and in ``shift`` as the repairs read it (``scan_en`` free, the functional port
bounds taken out), one router session each. Optimism is the view's slack less
the slack on sign-off's parasitics, so a positive value is hold that the view
promises and sign-off does not find. An endpoint is near the margin where
either slack is under 30 ps. Sign-off's side is the router's timer on sign-off's
SPEF, not sign-off's own report. The hold buffers of this database were
inserted with the same views, so the figures are the error of each view on one
finished netlist.

Optimism near the margin at FF, ``func`` (ps):

================  ==============  =========  ====  =====  =====
view              class           endpoints  mean  p99    max
================  ==============  =========  ====  =====  =====
placement         scan link       8,995      0.47  3.51   41.99
placement         macro pin       113        3.72  14.77  19.09
placement         functional      453        2.58  15.43  19.20
extraction        scan link       8,955      0.72  1.81   4.12
extraction        macro pin       98         2.13  4.45   4.66
extraction        functional      451        0.63  2.47   5.34
================  ==============  =========  ====  =====  =====

Summary lines of the report::

    post-tree repair (placement view): 99th percentile of the optimism near the margin 8.50 ps
      over 21794 endpoints of all classes, modes and corners, largest 67.49 ps, margin 8 ps
    hold ECO (extraction view): 99th percentile of the optimism near the margin 2.43 ps
      over 21641 endpoints of all classes, modes and corners, largest 5.45 ps, margin 4.0 ps

The placement view's tail lies on paths from input ports and into the macros.
Register-to-register paths stay within about 5 ps. We set the margin of the
repair after the tree to 8.5 ps, the 99th percentile over every class, mode and
corner. The ECO's margin went to 2.5 ps from this run, and was raised to 3.5 ps
by run 2026-12-23-margin2 once the trim stage had changed the layout that the
ECO sees.

On the release 1.0 database the same measurement gave 8.60 ps and 2.37 ps.
A single margin per stage is what the repair takes, so the placement view's
macro and functional tails (p99 about 15 ps) are left to the stages after it,
which time the routed layout on extraction.
