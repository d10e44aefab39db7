# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name rx_clk -period 1430.6 [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 43 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk rx_clk}]

# MODE
# Functional mode: scan shift is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# SERDES INPUTS (rx_clk)
# Timed against rx_clk at the pin, because the PHY forwards that clock with
# the data. 500 ps outside the block and 50 ps of top wiring.
set rx_inputs [get_ports {rx_data[*] rx_valid rx_los}]
set_input_delay -clock rx_clk -max 550 $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs

# READ COMMAND (clk)
# Top deskew register to the lane input register: 600 ps in the top, 262 ps here.
set read_command [get_ports {rd_en rd_addr[*] rd_pos[*]}]
set_input_delay {*}$core -max 600 $read_command
set_input_delay {*}$core -min 0 $read_command

# RESET AND CLOCK GATE ENABLE (clk)
# The reset reaches every core flop unregistered, through the lane's own
# clear terms, so it gets 662 ps here. The top drives it from a register of
# its own beside the pin in 200 ps. The gate enable gets 500 ps in the top,
# because it also enters the rx_clk synchronizer, whose one-period bound
# counts from the mean clock arrival here but from the launch edge in the top.
set_input_delay {*}$core -max 200 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 500 [get_ports gate_en]
set_input_delay {*}$core -min 0 [get_ports gate_en]

# SLICES AND STATUS (clk)
# Lane flop to the crossbar input register or the top status register:
# 202 ps here, 418 ps of top wiring, 242 ps in the receiving partition.
# The hold budget of the hop adds up to the crossbar's 30 ps input minimum:
# every output leaves at least 30 ps after the lane's mean clock, and the
# top's wiring minimum plus the lane's mean clock less the crossbar's is at
# least 0 ps, which the top's flat timing check measures in every placement.
set lane_outputs [get_ports {slice_data[*] in_frame[*] lane_id[*] avail[*] overrun[*] fas_error[*] llm_mismatch[*] fifo_overflow}]
set_output_delay {*}$core -max 660 $lane_outputs
set_output_delay {*}$core -min -30 $lane_outputs

# SCAN
# Static in functional operation. scan_en is held by case analysis here, and
# its delay serves the flow, which frees it so that the resizer buffers the
# enable. The chain ports sit on the clock of their chain (rx_clk for chains
# 10 and 11), and shift mode times them.
set core_chains {0 1 2 3 4 5 6 7 8 9}
set rx_chains {10 11}
set rx [at_mean_arrival rx_clk]
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
foreach chain $core_chains {
  set_input_delay {*}$core 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$core 0 [get_ports scan_out[$chain]]
}
foreach chain $rx_chains {
  set_input_delay {*}$rx 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$rx 0 [get_ports scan_out[$chain]]
}
# scan_en is 0, so no flop takes its scan input.
set_false_path -from [get_ports {scan_in[*]}]
# The chain outputs carry nothing that the top reads outside shift.
set_false_path -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESET
# rx_rst_n is asynchronous at the pin and enters through a two-flop
# synchronizer. It is bounded to one core period and has no hold check.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rx_rst_n]
# Asynchronous reset input, synchronized inside: no hold relation.
set_false_path -hold -from [get_ports rx_rst_n]

# CLOCK CROSSINGS
# clk and rx_clk are asynchronous. The FIFO Gray pointers, its reset handshake,
# the overflow toggle, the gate enable and the loss-of-signal level cross
# through two-flop synchronizers, and the FIFO words are held until the
# synchronized pointer releases them. Each path is bounded to one core period
# so that a synchronized pointer never overtakes its data.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
# Same crossings in the other direction (read pointer, hold, reset, gate enable).
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
