2026-12-23-route2: spacing faults at the second VC queue column
===============================================================

Detailed routing ended with 631 violations after 8 rounds and did not converge (the router's
line is in tools/logs/2026-12-23-route2.txt).

All but 3 were on M4 between signal wires and VDD or VSS at x = 54.16 to 54.18 um, along the pin
edge of the second VC queue column (slices 2 and 3, east edge 54.206 um): 210 metal spacing,
210 end-of-line spacing, 106 corner spacing and 102 end-of-line keep-out. The first column
(east edge 35.846 um) had none. On the M5 tracks (origin 12 nm, pitch 48 nm) the first column's
pin edge lies half a pitch off a track and the second column's lies on one, so the vias of its
pin access met the macro's own M4 supply pins.

The macro script now moves each queue column by whole sites until its pin edge lies midway
between two M5 tracks. The second column moved 0.162 um east.

Global routing also left 16 gcells over capacity by one track, which the next run looked at.

===============================  ======  ======
figure                           route2  route3
===============================  ======  ======
router violations                631     0
global route overflow (gcells)   16      21
===============================  ======  ======
