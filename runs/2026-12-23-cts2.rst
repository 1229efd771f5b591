2026-12-23-cts2: macro clock buffers
====================================

Each macro got a clock buffer of its own, beside its clock pins, fed from the net that feeds the
nearest ungated register leaf. The macros were then clocked 40 to 75 ps after the registers
(300 to 337 ps against a register mean of 262 ps), because the feed nets lay far off and the two
clock pins of a VC queue load one buffer. Skew over core_clk was 82.8 ps, and hold at the macro
inputs took 1,380 buffers (2.12% of cell area)::

    macro_pin        1380     119.67    2.12%
    same_domain      4111     311.73    5.53%
    total                     431.41    7.65% of 5636.8 um2 of cells, budget 8%

In the next run (cts3) each macro buffer climbs the tree one level a step until the macro is
clocked no later than the register mean, and goes back one level where that level is nearer the
mean and at most 10 ps late.

==============================  ==========  ==========
figure (SS, placement RC)       cts2        cts3
==============================  ==========  ==========
macro arrival (ps)              282 to 337  233 to 266
core_clk insertion (ps)         336.8       287.8
core_clk skew (ps)              82.8        54.7
shift_clk skew (ps)             84.1        54.7
macro_pin hold buffers          1,380       552
hold buffer share, func+shift   7.65%       7.06% + 0.09%
setup WNS after repair (ps)     not read    +117.5
==============================  ==========  ==========
