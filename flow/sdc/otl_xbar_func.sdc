# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: scan shift is off, so the clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# LANE SLICES
# Lane flop to the crossbar input register: 202 ps in the lane, 418 ps of
# top wiring, 242 ps here. The hold budget starts at 30 ps: each slice bit
# leaves its lane at least 30 ps after the lane's mean clock, which the
# lane's sign-off checks, and the top's wiring minimum plus the lane's mean
# clock less the crossbar's is at least 0 ps, which the top's flat timing
# check measures. At 0 ps, the 640 inputs took most of 2,800 hold buffers,
# which then cost 190 ps of the 242 at SS.
set_input_delay {*}$core -max 620 [get_ports {stream_data[*]}]
set_input_delay {*}$core -min 30 [get_ports {stream_data[*]}]

# ROW COMMAND AND LANE MAP
# Top deskew register to the crossbar input register: 600 ps in the top, 262 ps here.
set row_command [get_ports {row_start row_rot[*] row_sof lane_map[*]}]
set_input_delay {*}$core -max 600 $row_command
set_input_delay {*}$core -min 0 $row_command

# RESET AND CLOCK GATE ENABLE
# The reset reaches every flop unregistered, so it gets 662 ps here. The top
# drives it from a register of its own beside the pin in 200 ps. The gate
# enable gets 500 ps in the top, because the clock gate sits at the root of
# the crossbar's tree and sees the clock about 200 ps before the registers
# that the budgets count from.
set_input_delay {*}$core -max 200 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 500 [get_ports gate_en]
set_input_delay {*}$core -min 0 [get_ports gate_en]

# OUTPUT STREAM
# The east edge of the crossbar is the die edge: 400 ps outside the block and
# 60 ps for the top's port buffers.
set_output_delay {*}$core -max 460 [get_ports {out_data[*] out_valid out_sof}]
set_output_delay {*}$core -min 0 [get_ports {out_data[*] out_valid out_sof}]

# SCAN
# Static in functional operation. scan_en is held by case analysis here, and
# its delay serves the flow, which frees it so that the resizer buffers the
# enable. Shift mode times the chain ports.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]
# scan_en is 0, so no flop takes its scan input.
set_false_path -from [get_ports {scan_in[*]}]
# The chain outputs carry nothing that the top reads outside shift.
set_false_path -to [get_ports {scan_out[*]}]
