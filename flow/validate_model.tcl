# MODEL IN A WRAPPER, ONE MODE AND CORNER
# One instance of the timing model is timed with the block's own port budgets and
# compared, port by port and clock pin by clock pin, with the flat routed block.
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set tolerance $::env(MODEL_TOLERANCE)
set check "Model check ($mode $corner)"

# The drive slope is BUFx4_ASAP7_75t_R's delay per fF between 5.76 and 23.04 fF
# at 5 ps slew, from the corner's library, in ps/fF.
switch $corner {
  ss      { set libraries $::env(WC_NLDM_LIB_FILES); set drive_slope 1.70 }
  tt      { set libraries $::env(TC_NLDM_LIB_FILES); set drive_slope 1.06 }
  ff      { set libraries $::env(BC_NLDM_LIB_FILES); set drive_slope 0.73 }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

# A bad case damages a copy of the model here.
set model_library $::env(MODEL_LIB)
if {[info exists ::env(MODEL_CASE)]} {
  source $::env(MODEL_CASE)
}
read_liberty $model_library

# FLAT FIGURES
set file [open $::env(MODEL_FIGURES) r]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne [list mode $mode $corner]} {
  error "$::env(MODEL_FIGURES) holds [lindex $lines 0]"
}
set flat {}
set reference {}
set flat_insertion {}
foreach line [lrange $lines 1 end] {
  switch [lindex $line 0] {
    port      { dict set flat [lindex $line 1] [lrange $line 2 end] }
    reference { dict set reference [lindex $line 1] [lrange $line 2 end] }
    insertion { dict set flat_insertion [lindex $line 1] [lrange $line 2 end] }
    default   { error "unread line in the flat figures: $line" }
  }
}

# PORTS OF THE MODEL
set failures {}
set model_cell [get_lib_cells -quiet */kaimai_txs]
if {[llength $model_cell] != 1} {
  error "the library holds no single cell kaimai_txs"
}
set model_pins {}
foreach pin [get_lib_pins -of_objects $model_cell] {
  dict set model_pins [get_name $pin] [get_property $pin capacitance]
}
set block_ports [concat [dict keys $flat] [dict keys $flat_insertion]]
foreach port $block_ports {
  if {![dict exists $model_pins $port]} {
    lappend failures "port $port: not in the model"
  }
}
# The wrapper cannot be linked to a model that lacks a port.
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "$check: FAIL $failure"
  }
  error "$check: FAIL ([llength $failures]), ports missing from the model"
}

# WRAPPER
# Buses are rebuilt from the bit names, so that the wrapper's ports have the
# block's names.
set widths {}
dict for {port row} $flat {
  set direction [lindex $row 0]
  if {[regexp {^(.+)\[([0-9]+)\]$} $port -> base bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $widths $base]} {
      set width [expr {max($width, [lindex [dict get $widths $base] 1])}]
    }
    dict set widths $base [list $direction $width]
  } else {
    dict set widths $port [list $direction 0]
  }
}
foreach port [dict keys $flat_insertion] {
  dict set widths $port [list input 0]
}
set wrapper [file join $::env(MODEL_WORK) kaimai_txs_wrapper_${mode}_$corner.v]
set file [open $wrapper w]
puts $file "module kaimai_txs_wrapper ([join [dict keys $widths] {, }]);"
dict for {port row} $widths {
  lassign $row direction width
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  $direction $range$port;"
}
set connections [lmap port [dict keys $widths] {string cat ".$port" "($port)"}]
puts $file "  kaimai_txs block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design kaimai_txs_wrapper

# CLOCKS AND PORT ELECTRICAL
# The clocks and their uncertainties are read from the mode's constraints, so
# the model is timed at the grade that the flat block was timed at. The model's
# delay arcs are written without derates and its checks with them, so the model
# is derated here as a top would derate it.
set channel [open $::env(MODEL_SDC)]
set clock_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^(create_clock|set_clock_uncertainty) }]
close $channel
if {[llength [lsearch -all $clock_lines create_clock*]] == 0} {
  error "$::env(MODEL_SDC) creates no clock"
}
foreach line $clock_lines {
  eval $line
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The mean-arrival budgets count from the flat block's arrival at its reference
# pin, which moves an input's launch later and an output's capture later. A launch
# takes the late arrival for -max, a capture the early one. The sublinks count
# from the tx_clk pin.
proc budget {clock direction ports max min} {
  upvar reference reference
  lassign [dict get $reference $clock] late early
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $early}] $ports
    set_output_delay -clock $clock -min [expr {$min - $late}] $ports
  }
}

# The core_clk budgets are the grade's, read from the same constraints as the clocks.
proc grade_budget {pattern} {
  set channel [open $::env(MODEL_SDC)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set_(?:input|output)_delay \\S+ -max (\\S+) $pattern\$" $text -> value]} {
    error "$::env(MODEL_SDC) has no budget on $pattern"
  }
  return $value
}

if {$mode eq "func"} {
  set budgeted [get_ports {fab_valid fab_vc[*] fab_data[*] fab_ready[*] rx_* sl*_data[*] sl*_valid
    apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_rdata[*] apb_ready apb_slverr}]
  budget core_clk input [get_ports {fab_valid fab_vc[*] fab_data[*]}] [grade_budget {\$fabric_inputs}] 0
  budget core_clk output [get_ports fab_ready[*]] [grade_budget {\[get_ports fab_ready\[\*\]\]}] 0
  budget core_clk input [get_ports {rx_crd_inc[*] rx_ack_valid rx_ack_seq[*] rx_nack_valid rx_nack_seq[*]}] \
    [grade_budget {\$receive_inputs}] 0
  set_output_delay -clock tx_clk -max 512 [get_ports {sl*_data[*] sl*_valid}]
  set_output_delay -clock tx_clk -min 0 [get_ports {sl*_data[*] sl*_valid}]
  budget pclk input [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}] 5000 0
  budget pclk output [get_ports {apb_rdata[*] apb_ready apb_slverr}] 5000 0
} else {
  set budgeted [get_ports -quiet [lsearch -all -inline -not [dict keys $flat] scan_en]]
  budget shift_clk input [all_inputs -no_clocks] 2000 0
  budget shift_clk output [all_outputs] 2000 0
}
set budgeted [lmap port $budgeted {get_full_name $port}]

# SLACK
# A port with no path in the block (the unread APB inputs) reads INF on both sides.
proc figure {value} {
  if {$value in {INF -INF}} {
    return none
  }
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

set rows {}
set largest 0.0
set largest_at "none"
set closest 0.0
set closest_at "none"
dict for {port row} $flat {
  lassign $row direction estimate - - flat_setup flat_hold
  if {$port ni $budgeted} {
    lappend rows [list $port - - - - - - "not compared: bound by an exception or held by case analysis in this mode"]
    continue
  }
  if {![dict exists $model_pins $port]} {
    continue
  }
  # The model lumps an input's wire into its pin, so the driver sees the whole of
  # it. The flat wire shields part of it, taken here as at most one half.
  set allowed $tolerance
  if {$direction eq "input"} {
    set capacitance [dict get $model_pins $port]
    if {![string is double -strict $capacitance]} {
      lappend failures "port $port: pin capacitance unread"
      continue
    }
    set allowed [expr {$tolerance + 0.5 * $drive_slope * $capacitance}]
  }
  set cells {}
  set notes [expr {$estimate ? "estimate: macro view typical only" : ""}]
  foreach kind {setup hold} property {slack_max slack_min} flat_value [list $flat_setup $flat_hold] {
    set model_value [figure [get_property [get_ports $port] $property]]
    set flat_value [figure $flat_value]
    if {$flat_value eq "" || $model_value eq ""} {
      lappend failures "port $port: $kind slack unread"
      lappend cells - - -
    } elseif {$flat_value eq "none" && $model_value eq "none"} {
      set notes "no path in the block"
      lappend cells none none -
    } elseif {$model_value eq "none"} {
      lappend failures "port $port: no $kind arc in the model"
      lappend cells [format %.2f $flat_value] none -
    } elseif {$flat_value eq "none"} {
      lappend failures "port $port: $kind arc in the model, no path in the flat block"
      lappend cells none [format %.2f $model_value] -
    } else {
      set difference [expr {$model_value - $flat_value}]
      if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set largest_at "$port $kind"
      }
      if {abs($difference) / $allowed > $closest} {
        set closest [expr {abs($difference) / $allowed}]
        set closest_at [format "%s %s, %.2f of %.2f ps" $port $kind [expr {abs($difference)}] $allowed]
      }
      if {abs($difference) > $allowed} {
        lappend failures [format "port %s: %s slack %.2f ps in the model, %.2f ps flat, %.2f ps allowed" \
          $port $kind $model_value $flat_value $allowed]
      }
      lappend cells [format %.2f $flat_value] [format %.2f $model_value] [format %+.2f $difference]
    }
  }
  lappend rows [list $port {*}$cells $notes]
}

# INSERTION
# As on the flat side, without derates and one clock a pin. The model gives the
# pin's delay inside the block, to which the wrapper adds the drive at the pin.
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0
source [file join [file dirname [file normalize [info script]]] model_clock_pins.tcl]
source [file join [file dirname [file normalize [info script]]] model_insertion.tcl]
set model_insertion [clock_pin_insertion -include_internal_latency]
set insertion_rows {}
dict for {pin latency} $flat_insertion {
  if {![dict exists $model_insertion $pin]} {
    lappend failures "clock pin $pin: no insertion in the model"
    continue
  }
  set cells {}
  foreach kind {early late} flat_value $latency model_value [dict get $model_insertion $pin] {
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > $largest} {
      set largest [expr {abs($difference)}]
      set largest_at "$pin insertion $kind"
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "clock pin %s: %s insertion %.2f ps in the model, %.2f ps flat" $pin $kind $model_value $flat_value]
    }
    lappend cells [format %.2f $flat_value] [format %.2f $model_value] [format %+.2f $difference]
  }
  lappend insertion_rows [list $pin {*}$cells]
}

# REPORT
set report [open $::env(MODEL_REPORT) w]
puts $report "$check: [file tail $model_library] against the flat block"
puts $report "Tolerance $tolerance ps, and on an input 0.5 x $drive_slope ps/fF x its pin capacitance on top."
puts $report "Slack in ps. Flat slack is taken without the reconvergence credit at the reference pin."
set estimates [llength [lsearch -all [lmap row $rows {lindex $row end}] estimate*]]
puts $report "Estimates, where a port's paths reach a macro with only a typical view: $estimates ports."
puts $report ""
puts $report [format "%-18s %10s %10s %8s %10s %10s %8s  %s" port "setup flat" model diff "hold flat" model diff note]
foreach row $rows {
  puts $report [format "%-18s %10s %10s %8s %10s %10s %8s  %s" {*}$row]
}
puts $report ""
puts $report [format "%-18s %10s %10s %8s %10s %10s %8s" "clock pin" "early flat" model diff "late flat" model diff]
foreach row $insertion_rows {
  puts $report [format "%-18s %10s %10s %8s %10s %10s %8s" {*}$row]
}
close $report

# VERDICT
foreach failure $failures {
  puts "$check: FAIL $failure"
}
set summary [format "largest difference %.2f ps (%s), closest to its tolerance %s" $largest $largest_at $closest_at]
if {[llength $failures] > 0} {
  error "$check: FAIL ([llength $failures]), $summary"
}
puts "$check: PASS, $summary"
