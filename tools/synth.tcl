lassign $argv fifo_depth out_dir threads sdc_file rtl_dir
if {$rtl_dir eq ""} { set rtl_dir rtl }

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $lef_dir/$macro.lef
}

# CELLS
# Scan flops come in at the floorplan, by swapping each DFFHQN for its SDFH twin.
# DFFHQx4 has no scan twin, and flops of the other flavours would slow the tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# DESIGN
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top kaimai_txs -parameter FIFO_DEPTH=$fifo_depth {*}$defines [lsort [glob $rtl_dir/*.v]]

# Registers keep their names and are never joined, so that the sign-off checks
# that compare registers with the RTL can follow them. The CRC is written as its
# serial definition, so its XOR chain has to be rebuilt as a tree.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains}

# Units stay apart in name only, so cells can be counted and placed by unit.
set_keep_hierarchy -all -across

set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Five points of late derate over the layout's leave room for placement.
set_timing_derate -cell_delay -net_delay -late 1.10

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
foreach clock {core_clk tx_clk pclk} {
  report_checks -to [get_clocks $clock] -path_count 3 > $out_dir/paths_$clock.txt
  report_checks -to [get_clocks $clock] -path_count 50 -format end > $out_dir/ends_$clock.txt
}

write_netlist -flat -paths $out_dir/kaimai_txs.v
