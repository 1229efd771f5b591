# M8 AND M9
# The platform leaves the two top layers without resistance, which stops the
# drop analysis. Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CUTS
# The technology LEF gives the cuts no resistance, so extraction would take
# every via as a short. They get the kit's values, which setRC.tcl gives in kOhm.
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}
close $rc_file
