# Taps and power grid

source flow/common.tcl
load_database 2_2_macros

# Taps
# The rows are cut around every macro by its keep-out, so no cell is placed
# inside a halo.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $pdn_script
pdngen

save_stage 2_3_power
