# CLOCKS
# The tester drives one shift clock onto all three clock pins.
create_clock -name shift_clk -period 10000 [get_ports {core_clk tx_clk pclk}]

set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The macros have only a typical view, so they carry twice the design's derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SHIFT MODE
# Holding the scan enable opens every clock gate and steers each scan flop to its scan input.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival shift_clk]

# SCAN CHAINS
set_input_delay {*}$shift_outside -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$shift_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$shift_outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$shift_outside -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The tester holds these during shift, but their paths still end on timed data
# pins of the scan flops, so they get the same budget as the chains.
set functional_inputs [get_ports {core_rst_n tx_rst_n presetn fab_valid fab_vc[*] fab_data[*] rx_* apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set functional_outputs [get_ports {fab_ready[*] sl*_data[*] sl*_valid apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$shift_outside -max 2000 $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set_output_delay {*}$shift_outside -max 2000 $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs
