# One spare gate taken out of its cluster. The marks on its input nets, which
# stop the removal, are lifted for it and set again.
set inst [[ord::get_db_block] findInst spare_c10_xor2_1]
set nets {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} { lappend nets $net }
}
$inst setDoNotTouch 0
foreach net $nets { $net setDoNotTouch 0 }
odb::dbInst_destroy $inst
foreach net $nets { $net setDoNotTouch 1 }
