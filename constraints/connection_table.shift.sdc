# connection_table scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The two clocks are asynchronous. Every path between them is a synchronized crossing bounded below.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift controls
# scan_enable is held at 1 on the top's own scan flops' SE pins, not on its port. The port also drives the
# clock gates' SE pins, and OpenSTA passes no clock edge through a gate whose SE pin is held at 1, so a case on
# the port would leave every register behind a gate unclocked. The gates' SE pins stay free and are timed from
# the port. The partitions' scan_enable pins get no case either. Each view has setup and hold arcs at that
# pin for the partition's own clock gates, which a case would leave untimed, and the partition's scan flops
# are held by the query below whenever the partition is read as a netlist, as in flat timing.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# test_mode is held at 1 for the whole shift, which also bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Constant hint bit of the partitions
# With four ways the way number needs two bits, so every partition ties candidate_hint[4] low and its
# timing view has no arc to that pin. Hold the pin at its value, so the transport flop behind it is not
# left unconstrained.
set_case_analysis 0 [get_pins pipe*/candidate_hint[4]]

# Derates
# The filter and queue macros have a typical view only, so they carry 10% on both sides.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Lookup and result, south edge
set_input_delay {*}$core -max 400 [get_ports {lookup*_valid lookup*_key[*] lookup*_vip[*] lookup*_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {lookup*_valid lookup*_key[*] lookup*_vip[*] lookup*_tag[*]}]
set_output_delay {*}$core -max 400 [get_ports lookup*_ready]
set_output_delay {*}$core -min 0 [get_ports lookup*_ready]
set_output_delay {*}$core -max 450 [get_ports result*]
set_output_delay {*}$core -min 0 [get_ports result*]

# Learn beats, south edge east
set_output_delay {*}$core -max 550 [get_ports {learn_valid learn_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {learn_valid learn_data[*]}]
set_input_delay {*}$core -max 550 [get_ports learn_ready]
set_input_delay {*}$core -min 0 [get_ports learn_ready]

# Inserts, south edge east
set_input_delay {*}$core -max 500 [get_ports {insert_valid insert_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {insert_valid insert_data[*]}]
set_output_delay {*}$core -max 500 [get_ports insert_ready]
set_output_delay {*}$core -min 0 [get_ports insert_ready]

# APB, west edge
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test, north edge
# Stitching gives the apb_clk flops, the smallest domain, the last chain, so its ports belong to that clock.
# They are left out of the core clock's list, because OpenSTA cannot replace a delay set with a reference pin.
set core_scan_in {scan_enable test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Time the last chain on the APB clock
set_input_delay {*}$apb -max 500 [get_ports {scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]

# Resets from the tester
# test_mode passes rst_n and apb_rst_n through the synchronizers' bypass straight to the logic, and the
# tester drives them on the 100 MHz shift clock like the scan inputs. Each is an input of the clock whose
# logic it resets, so its paths are timed against the shift period and keep their hold checks.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 500 [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]

# Asynchronous clears in shift
# The pins still clear the synchronizers' flops and the core_ready flag's first stages (on apb_clk)
# asynchronously. The bypass leaves the synchronizers' flops unused in shift and the flag only counts after
# shift, so these clears keep a bound of one shift period from the pin and no removal check. The bound
# includes the input delay and the reference register's clock arrival that the input delay counts from.
set shift_clears [get_pins {*reset_sync.stages*/RESETN apb_slave.ready_sync.stages*/RESETN}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] -to $shift_clears
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] -to $shift_clears

# APB access crossing
# The request and the held address and data cross from apb_clk into two-flop synchronizers and held
# registers of core_clk; the acknowledge, response and core_ready cross back. A bound of one core period
# keeps the held words ahead of their synchronized request, and hold is not checked across the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
