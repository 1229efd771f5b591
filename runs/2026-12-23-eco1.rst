2026-12-23-eco1: hold ECO on the routed database
================================================

Sign-off times the port paths against the register that it takes as the mean clock arrival on
extracted wires, and the flow's hold repair after the tree could only estimate both. On the
routed layout with the new chain ends (place2), before any ECO, sign-off's slack check found::

    fail hold/shift/FF: -0.000472 ns (at least 0), scan_in[11] to
         u_egress3.g_entry[4].entry_data[111]$_DFF_P_/SI; 2 of 20442 endpoints miss

A new stage (flow/eco_hold.tcl) now runs on the routed, filled database before the final
report. It works one corner a session, the fast corner first and then the typical one. Each
session extracts the routed wires with the cuts at the kit's resistance, reads the SPEF, and
only then reads the functional and the shift constraints, so that the port budgets count from
the mean arrival as sign-off's do. Each endpoint under a margin of 4 ps gets one HB1xp67 in
front of its pin. The buffers are tagged with their cause and mode as after the tree, all other
cells are locked while the new ones are legalized, and only the nets of the new buffers are
routed again. The final report, DEF and GDS are then written from the result.

A first version called the repair command with the same margin. For 2 and 3 endpoints under
2 ps it added 676 and 183 buffers (1,716 nets rerouted), so it was replaced by the buffer in
front of each endpoint. The stage then took 24 s::

    Hold ECO: func at fast, 4 endpoints under 4.0 ps, worst 1.74
    Hold ECO: shift at fast, 6 endpoints under 4.0 ps, worst 0.67
    Hold ECO: 10 buffers, 20 nets rerouted
    Hold ECO: func at typical, 0 endpoints under 4.0 ps, worst none

This session still reads port paths up to 2 ps better than sign-off does. At scan_in[11] it had
+1.24 ps where sign-off had -0.47 ps. The driving cell's pin delay (3.3 against 5.5 ps), the
HB1xp67 at the port (34.0 against 30.3 ps) and the library hold time (4.93 against 5.10 ps) all
differ, because sign-off reads its own copy of the sequential Liberty. The margin of 4 ps
covers that gap.

=================================  ==========  ==========
sign-off slack and electrical      before      eco1
=================================  ==========  ==========
hold WNS, shift FF (ps)            -0.47       +3.7
hold WNS, func FF (ps)             +0.5        +3.7
hold endpoints missing             2           0
setup WNS, func SS (ps)            +118.3      +118.2
ECO buffers (func / shift)         none        4 / 6
electrical                         pass        pass
=================================  ==========  ==========

Only slack and electrical were run on this layout. The whole sign-off follows in signoff8.
