# CLOCKS
create_clock -name core_clk -period 1176.4706 [get_ports core_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35.29 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks tx_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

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

source /opt/signoff/sdc.tcl

# FABRIC INGRESS (core_clk)
set fabric_inputs [get_ports {fab_valid fab_vc[*] fab_data[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 530 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 530 [get_ports fab_ready[*]]
set_output_delay {*}$core_outside -min 0 [get_ports fab_ready[*]]

# RECEIVE RETURN (core_clk)
set receive_inputs [get_ports {rx_crd_inc[*] rx_ack_valid rx_ack_seq[*] rx_nack_valid rx_nack_seq[*]}]
set_input_delay {*}$core_outside -max 590 $receive_inputs
set_input_delay {*}$core_outside -min 0 $receive_inputs

# SUBLINKS (tx_clk)
# The PHY captures on its own PLL clock, so the budget counts from the tx_clk pin.
set sublink_outputs [get_ports {sl*_data[*] sl*_valid}]
set_output_delay -clock tx_clk -max 512 $sublink_outputs
set_output_delay -clock tx_clk -min 0 $sublink_outputs

# APB (pclk)
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# RESETS
# Each reset pin is sampled as data by a three-flop synchronizer, so it is bounded
# like a crossing, by the shortest period of the clocks that sample it.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n presetn}] 1176.4706

# SCAN
# The scan ports move only in shift, which its own mode times against shift_clk.
# Here they are bounded to half the shift period so that the flow buffers the enable tree.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}] 5000

# The RTL ties scan_out low until the chains are stitched after placement, and a
# bound on an output with no path would match nothing, so it waits for the chains.
set chain_starts [get_fanin -to [get_ports scan_out[*]] -flat -startpoints_only]
if {[lsearch -glob [lmap start $chain_starts {get_full_name $start}] */*] >= 0} {
  set_max_delay -ignore_clock_latency -to [get_ports scan_out[*]] 5000
}

# CORE_CLK AND TX_CLK
# The egress FIFO entries, their Johnson pointers and the FIFO reset handshake
# cross here. A pointer moves one bit a step and an entry is read only after the
# pointer that covers it has been synchronized, so one core_clk period both ways
# keeps every bit within one step, and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] 1176.4706
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] 1176.4706
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# CORE_CLK AND PCLK
# The APB four-phase handshake holds address, data and read data stable until the
# other side has synchronized the request or acknowledge, so each direction is
# bounded by the receiving clock's period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] 1176.4706
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] 10000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# TX_CLK AND PCLK
# No functional path joins these two domains. The only path is the scan chain that
# passes from the tx_clk tree to the pclk tree through a lockup latch, and it carries
# data only in shift, where one clock drives both ends, so it is bounded like the
# other crossings and hold is not checked here.
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks pclk] 1280
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks pclk]
