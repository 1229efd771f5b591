2026-12-23-signoff5: hold cells
===============================

Hold repair could now use HB1xp67 to HB4xp67, which setup repair still may not, and each pass
could add up to 30% more cells. The functional pass closed its own misses (5,391 buffers,
worst hold +5.1 ps on placement estimates, against 5,503 and -25.5 ps at the cap before), and
the shift pass added 60. Of the functional buffers 4,807 were HB1xp67.

Every slack item of sign-off passed, at SS, TT and FF in both modes::

    PASS  slack        36 of 36 items passed
    figures: ... setup_slack_ns=0.14668 hold_slack_ns=0.000147 ...

Sign-off failed on ir alone among the layout checks (0.592% on VDD and 0.551% on VSS, at the
VC queue macros), and on structure and crossings, which are entries of the sign-off
configuration.

=========================  ==========  ==========
figure                     signoff4    signoff5
=========================  ==========  ==========
func hold buffers          5,503 cap   5,391
shift hold buffers         371         60
hold buffer area           452.8 um2   331.9 um2
hold buffer share          8.02%       6.00%
worst hold (ps)            -0.45       +0.15
setup WNS (ps)             +114.6      +146.7
standard-cell area (um2)   5,648.9     5,533.1
=========================  ==========  ==========
