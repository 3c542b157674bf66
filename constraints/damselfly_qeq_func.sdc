# damselfly_qeq in functional mode (ps, fF)

# Tile clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they are derated by 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Mode
# Shift is off in functional mode, so only the D inputs of the scan flops
# are timed and the SRAM enables are free of scan_en
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: pair ingress, and the reset beside the clock
set west_inputs [get_ports {pair_valid pair_data* rst_n}]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 [get_ports pair_ready]
set_output_delay {*}$outside -min 0 [get_ports pair_ready]

# East edge: charge egress
set east_outputs [get_ports {charge_valid charge_data*}]
set_input_delay {*}$outside -max 450 [get_ports charge_ready]
set_input_delay {*}$outside -min 0 [get_ports charge_ready]
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge: credit link
set south_inputs [get_ports {link_in_valid link_in_data* link_out_credit scan_en scan_in*}]
set south_outputs [get_ports {link_in_credit link_out_valid link_out_data*}]
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 550 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# North edge: reduction link
set north_outputs [get_ports {reduce_out_valid reduce_out_data* scan_out*}]
set_input_delay {*}$outside -max 600 [get_ports reduce_in_*]
set_input_delay {*}$outside -min 0 [get_ports reduce_in_*]
set_output_delay {*}$outside -max 600 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
