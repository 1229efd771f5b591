read_db [file join $::env(RESULTS_DIR) $::env(STAGE_DB)]
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog $::env(STAGE_NETLIST)
}
