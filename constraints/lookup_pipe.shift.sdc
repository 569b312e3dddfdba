# lookup_pipe scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift controls
# scan_enable is held at 1 on the scan flops' SE pins, not on its port. The port also drives the clock gates'
# SE pins, and OpenSTA passes no clock edge through a gate whose SE pin is held at 1, so a case on the port
# would leave every register behind a gate unclocked. The gates' SE pins stay free and are timed from the port.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# test_mode is held at 1 for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# Derates
# The bank and version macros have a typical view only, so they carry 10% on both sides.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Lookup and result, south edge
set_input_delay {*}$outside -max 430 [get_ports {lookup_valid lookup_key[*] lookup_vip[*] lookup_tag[*] lookup_enable}]
set_input_delay {*}$outside -min 0 [get_ports {lookup_valid lookup_key[*] lookup_vip[*] lookup_tag[*] lookup_enable}]
set_output_delay {*}$outside -max 430 [get_ports lookup_ready]
set_output_delay {*}$outside -min 0 [get_ports lookup_ready]
set_output_delay {*}$outside -max 480 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# Candidate, update and events, north edge
set_output_delay {*}$outside -max 500 [get_ports candidate_*]
set_output_delay {*}$outside -min 0 [get_ports candidate_*]
set_input_delay {*}$outside -max 500 [get_ports {update_valid update_data[*] update_version_*}]
set_input_delay {*}$outside -min 0 [get_ports {update_valid update_data[*] update_version_*}]
set_output_delay {*}$outside -max 500 [get_ports {update_credit stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {update_credit stat_*}]

# Reset, north edge
# rst_n is the top's synchronized reset and only feeds synchronous resets, so it is timed like update_.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test, north edge
set_input_delay {*}$outside -max 500 [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_enable test_mode scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
