# ONE CORNER
# A session reads the libraries of one corner only. With several loaded, the
# timing model of the fast corner takes the slow corner's delays.
set corner $::env(VIEWS_CORNER)
switch $corner {
  ss      { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  tt      { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff      { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# PARASITICS
# The technology LEF gives the cuts no resistance. These are the platform's
# wire values in ohms, the same that sign-off extracts with.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# TIMING MODEL
# The constraints come without their driving cells, which the model would
# otherwise add to every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name kaimai_txs_$corner -cell_name kaimai_txs $::env(VIEWS_LIB)

# ABSTRACT AND NETLIST
# Both are the same at every corner, so only one session writes them.
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
# Cells with no signal pin (fill, taps, decaps) are left out of the netlist.
if {[info exists ::env(VIEWS_NETLIST)]} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
}
