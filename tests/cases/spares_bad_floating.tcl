# One input of a spare gate left floating. The gate and the tie net stay
# dont_touch.
set inst [[ord::get_db_block] findInst spare_c05_nand2_1]
set net [[$inst findITerm A] getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
