# DECAPS OVER SIGNAL M1
# Decaps are fill, placed after the route, and their own M1 can meet M1 that
# the router laid in an empty site. The decaps that flow/decap_conflicts.py
# lists are taken out, and the gaps are filled again with plain filler cells,
# which hold no metal but the rails.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

set channel [open $::env(DECAP_LIST)]
set names [split [string trim [read $channel]] \n]
close $channel

set removed 0
foreach name $names {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match DECAP* [[$inst getMaster] getName]]} {
    error "Decaps: FAIL $name is not a decap of the layout"
  }
  odb::dbInst_destroy $inst
  incr removed
}

set fillers [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
if {[llength $fillers] == 0} { error "Decaps: FAIL no plain filler among $::env(FILL_CELLS)" }
filler_placement $fillers
check_placement -verbose
puts "Decaps: $removed taken out over signal M1, the gaps filled with [join $fillers {, }]"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
