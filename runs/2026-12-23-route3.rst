2026-12-23-route3: overflow on M6 over the replay macros
========================================================

Detailed routing was clean, but global routing ended with 21 gcells one track over capacity::

    M6              280227        112680           40.21%             1 /  0 / 11
    Total          2236067        520093           23.26%             1 /  3 / 21

The congestion report placed them at the west edges of the two replay macros (x = 86 to 87 um
and 102.6 to 103.2 um, y = 48 to 56 um), on horizontal gcells. Over the replay macros M6 is the
only horizontal signal layer, and the flit bus from the stamp stage to the egress FIFOs crosses
them there. The platform keeps a quarter of every layer's tracks in reserve, and the detailed
router had routed those same gcells without a fault.

A pre-global-route hook lowers M6's reserve to a tenth. The other layers keep the platform's.

===============================  ======  ======
figure                           route3  gds1
===============================  ======  ======
global route overflow (gcells)   21      0
router violations                0       0
===============================  ======  ======
