# VIA PAIR CHECK
# tclsh flow/check_via_pairs.tcl DEF: fails on any via pair that flow/via_pairs.tcl
# finds in the DEF, and on a DEF whose nets it cannot read.
source [file join [file dirname [info script]] via_pairs.tcl]
if {[llength $argv] != 1} {
  puts "Via pair check: FAIL usage: check_via_pairs.tcl DEF"
  exit 1
}
if {[catch {via_pairs [lindex $argv 0]} result]} {
  puts "Via pair check: FAIL $result"
  exit 1
}
set pairs [dict get $result pairs]
if {[dict get $result nets] == 0} {
  puts "Via pair check: FAIL no nets read"
  exit 1
}
foreach pair [lrange $pairs 0 9] {
  lassign $pair net x y
  puts [format "Via pair check: FAIL net %s has two VIA12 on one pin at %.3f %.3f" $net [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {[llength $pairs] > 0} {
  puts "Via pair check: FAIL [llength $pairs] pairs"
  exit 1
}
puts "Via pair check: [dict get $result nets] nets read, no via pair on a pin"
puts "Via pair check: PASS"
