2026-12-23-route1: VC queue pins off the M4 tracks
==================================================

The first route stopped in the pin access step of global routing: 655 macro pins had no access
point, the first of them u_vc_queue.g_slice[0].u_sram.u_macro/rdata_out[3], because they lay on
no track of their layer (the router's lines are in tools/logs/2026-12-23-route1.txt).

All 655 pins were on the four VC queue macros, none on the replay macros. The macro script put
every macro on the row grid (0.27 um), but the macro pins lie on M4 at a pitch of 48 nm. The
replay macros sit on the core's south edge, whose offset happens to suit the tracks, and the
queues did not.

The macro origins now move in steps of 8 rows (2.16 um, 45 M4 tracks), so the pins of every
macro stay on the tracks. The queues moved from y = 17.01 and 56.7 um to 17.28 and 56.16 um.

==========================  =============  ==========
figure                      route1         route2
==========================  =============  ==========
stage reached               global route   routed
pins without access         655            0
==========================  =============  ==========
