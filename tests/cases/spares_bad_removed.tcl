# One spare gate taken out of its cluster.
set inst [[ord::get_db_block] findInst spare_c10_xor2_1]
set net [[$inst findITerm A] getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
odb::dbInst_destroy $inst
$net setDoNotTouch 1
