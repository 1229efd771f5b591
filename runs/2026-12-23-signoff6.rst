2026-12-23-signoff6: M7 straps at 2.7 um
========================================

With M7 straps at 5.4 um the VC queues still dropped 0.59% (VDD) and 0.55% (VSS), against
1.2 mV at the replay macros, which draw more. A queue is 8.4 um wide and 33.6 um high, so it has
about four M7-to-M8 crossings of each net over it, where a replay macro has about 24, and each
crossing carried three times the current. The M7 straps now stand at 2.7 um (M7 carried 4.4% of
its tracks in signal wires before).

The static drop passed at 0.445% (3.12 mV), and drc, routing and lvs stayed clean. The tree came
out at 266.1 ps of insertion and 35.9 ps of skew at SS.

One hold endpoint missed, in shift at FF, by 0.033 ps::

    fail hold/shift/FF: -3.3e-05 ns (at least 0), scan_in[0] to
         u_ingress.g_vc[5].occupancy[2]$_SDFF_PP0_/SI; 1 of 20442 endpoints miss

It is a scan input port into the first flop of a chain. The 5 ps hold margin covers the step
from placement estimates to extraction on most paths, and this one lost 5.03 ps on it. It was
not mended: the next run would need a post-route hold pass on extracted parasitics, or a larger
margin for the scan and reset ports alone.

=========================  ==========  ==========
figure                     signoff5    signoff6
=========================  ==========  ==========
drop VDD                   0.592%      0.445%
drop VSS                   0.551%      under 0.445%
core_clk skew SS (ps)      51.1        35.9
core_clk insertion SS      286.8       266.1
worst hold (ps)            +0.15       -0.033
setup WNS (ps)             +146.7      +120.9
hold buffer share          6.00%       5.38%
standard-cell area (um2)   5,533.1     5,500.2
=========================  ==========  ==========
