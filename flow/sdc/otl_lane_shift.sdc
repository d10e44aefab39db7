# CLOCKS
# The tester drives every clock at 10 ns from one source, so clk and rx_clk
# are timed together in this mode. Chains never mix the two.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 43 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk rx_clk}]

# MODE
# Scan shift: every scan flop takes its scan input, and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer SRAM has a typical view only, so it carries twice the margin at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SCAN
# 3 ns at the top's pins and up to 1 ns of top wiring from the west edge.
# Chains never mix clocks, and each chain's ports are timed on its own clock
# (rx_clk for chains 10 and 11).
set core_chains {0 1 2 3 4 5 6 7 8 9}
set rx_chains {10 11}
set rx [at_mean_arrival rx_clk]
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# The top launches these chains from its own registers, whose mean clock
# came about 40 ps ahead of lane 0's at FF in flat timing, and the lane's
# timing views carry no scan arcs for the top's hold repair. The minimum
# delay is therefore -60 ps, so that the lane pads its own scan inputs.
foreach chain $core_chains {
  set_input_delay {*}$core -max 4000 [get_ports scan_in[$chain]]
  set_input_delay {*}$core -min -60 [get_ports scan_in[$chain]]
  set_output_delay {*}$core -max 4000 [get_ports scan_out[$chain]]
  set_output_delay {*}$core -min 0 [get_ports scan_out[$chain]]
}
foreach chain $rx_chains {
  set_input_delay {*}$rx -max 4000 [get_ports scan_in[$chain]]
  set_input_delay {*}$rx -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$rx -max 4000 [get_ports scan_out[$chain]]
  set_output_delay {*}$rx -min 0 [get_ports scan_out[$chain]]
}

# FUNCTIONAL PORTS
# The functional budgets stand, so that every port is timed in this mode too.
set_input_delay -clock rx_clk -max 550 [get_ports {rx_data[*] rx_valid rx_los}]
set_input_delay -clock rx_clk -min 0 [get_ports {rx_data[*] rx_valid rx_los}]

set core_inputs [get_ports {rd_en rd_addr[*] rd_pos[*]}]
set_input_delay {*}$core -max 600 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 500 [get_ports gate_en]
set_input_delay {*}$core -min 0 [get_ports gate_en]
set_input_delay {*}$core -max 200 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

set lane_outputs [get_ports {slice_data[*] in_frame[*] lane_id[*] avail[*] overrun[*] fas_error[*] llm_mismatch[*] fifo_overflow}]
set_output_delay {*}$core -max 660 $lane_outputs
set_output_delay {*}$core -min -30 $lane_outputs

# ASYNCHRONOUS RESET
# rx_rst_n is asynchronous at the pin and enters through a two-flop
# synchronizer. It is bounded to one core period and has no hold check.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rx_rst_n]
# Asynchronous reset input, synchronized inside: no hold relation.
set_false_path -hold -from [get_ports rx_rst_n]

# CLOCK CROSSINGS
# The tester runs both clocks from one source, but no chain crosses between
# them, so a path from one clock to the other ends on a D input that captures
# nothing while scan_en is 1. These paths keep the functional bound.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
# Same crossings in the other direction.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
# No chain crosses clocks, so no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# No chain crosses clocks, so no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
