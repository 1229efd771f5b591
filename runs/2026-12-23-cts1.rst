2026-12-23-cts1: first clock tree, hold margin 20 ps
====================================================

The first tree used the tree builder alone, with LVT buffers (BUFx4, BUFx8, BUFx12f), clock wires
priced on M5 and a skew bound of 40 ps. The macro clock pins were taken off before the tree and
joined to the nearest ungated register leaf after it. The hold margin was 20 ps.

The functional hold repair found 9,158 endpoints under the margin and stopped at its buffer cap
after 5,472 buffers, with misses left (the router's lines are in tools/logs/2026-12-23-cts1.txt).

We stopped the run in the shift repair and read the paths on the tree before repair. At FF,
1,857 endpoints missed hold, 1,175 of them by under 10 ps, and nearly all were scan links, a
flop's QN straight into the next flop's SI (1,183 in u_egress2 alone). The 20 ps margin put
9,207 endpoints under it. The worst misses were at the replay macro: its clock pin sat on a leaf
67 um away and was clocked 81 ps after that leaf, so its inputs missed hold by 91 ps at FF.

The margin was lowered to 5 ps, which covers the step from placement estimates to extraction,
and the macros were given clock buffers of their own (2026-12-23-cts2).

============================  ==========  ==========
figure (SS, placement RC)     cts1        cts2
============================  ==========  ==========
core_clk insertion (ps)       345.2       336.8
core_clk skew (ps)            105.4       82.8
func hold endpoints to mend   9,158       2,500
func hold buffers             5,472, cap  5,491, cap
hold buffer share             not run     7.65%
============================  ==========  ==========

The shift repair and routing were not run.
