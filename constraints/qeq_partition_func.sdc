# qeq_partition in functional mode (ps, fF)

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
# The abstract views are written without drivers, because write_timing_model
# would fold the clock port's driver into every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge
set north_inputs [get_ports {rst_n pr_* sc_*}]
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 600 [get_ports pt_*]
set_output_delay {*}$outside -min 0 [get_ports pt_*]

# South edge
set south_inputs [get_ports {db_* rv_ready scan_en}]
set south_outputs [get_ports {rv_valid rv_row* rv_data*}]
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan ports
# They carry no data in this mode and get their edge's budget, so the last
# flop of each chain is timed to its pin like any other port register
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
