2026-12-23-signoff7: hold margin 8 ps
=====================================

The hold margin went from 5 to 8 ps to cover the 5.03 ps that the scan input path of
signoff6 lost between placement estimates and extraction. Everything else was unchanged.
The same endpoint then missed by more::

    fail hold/shift/FF: -0.00196 ns (at least 0), scan_in[0] to
         u_ingress.g_vc[5].occupancy[2]$_SDFF_PP0_/SI; 1 of 20442 endpoints miss

The path shows why the margin does not reach it. The input delay counts from the register
that sign-off takes as the mean clock arrival at FF (u_egress2.g_entry[5].entry_data[181],
130.0 ps), while the first flop of chain 0 is clocked at 152.2 ps. Only an HB2xp67 (29.4 ps)
stands between the port and SI. The flow's hold pass chose its reference register from
placement estimates, so it saw another offset, and a hold pass on the extracted routed
database is needed to close this endpoint. The functional hold repair took fewer buffers
(4,814 against 4,869), and every other check of layout passed, IR at 0.445% again.

=========================  ==========  ==========
figure                     signoff6    signoff7
=========================  ==========  ==========
hold margin (ps)           5           8
worst hold (ps)            -0.033      -1.96
hold buffer share          5.38%       5.32%
setup WNS (ps)             +120.9      +119.6
core_clk skew SS (ps)      35.9        36.3
drop                       0.445%      0.445%
=========================  ==========  ==========

Structure and crossings passed on the configuration's new entries; their rows came off the
pending list.
