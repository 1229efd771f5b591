# moves one wire of the clock root, a net that the ECO does not touch
/^    - clknet_0_core_clk /,/;$/ s/NEW M7 ( 67600 57424 ) ( \* 65232 )/NEW M7 ( 67600 57424 ) ( * 65304 )/
