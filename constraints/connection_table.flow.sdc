# connection_table flow constraints

# Read the functional constraints with the test controls free
set ::test_controls_free 1
source constraints/connection_table.func.sdc

# Hold the reset bypass off
# test_mode only selects the reset pins in place of the reset synchronizers, which the shift mode times in
# sign-off. Left free here, it would put the raw resets on every ready port's path.
set_case_analysis 0 [get_ports test_mode]

# Time the scan enable at the shift period
# scan_enable only switches while the clocks run at the 10 ns shift period, so its paths get ten core
# cycles for setup. Hold stays on the same edge, so the shift paths are repaired for hold.
set_multicycle_path -setup 10 -from [get_ports scan_enable]
set_multicycle_path -hold 9 -from [get_ports scan_enable]

# The scan enable is timed on core_clk, so its paths into apb_clk registers would fall under the one-period
# bound of the clock crossing. Both clocks run at the shift period while it switches, so setup is not
# checked there.
set_false_path -setup -from [get_ports scan_enable] -to [get_clocks apb_clk]

# Tied partition outputs
# The partition drives some outputs from tie cells (its scan outputs until its chains are stitched, and
# candidate_hint[4] with four ways), so its model has no arc to them and their loads would count as
# unconstrained. The flow holds each such pin at 0, the sign-off constraints do not.
foreach pin [get_pins -filter "direction == output" pipe*/*] {
    if {![llength [get_timing_edges -to $pin]]} {
        set_case_analysis 0 $pin
    }
}

# Pad the macros' write inputs for hold
# The repair round pads hold on estimates and then routes every net again. In run T26 five paths from the
# filter's record registers to the queue macros' write data lost about 20 ps in that routing and missed hold by
# up to 9.5 ps at FF, so the flow asks 15 ps more of hold at the macros' clock pins than sign-off does.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && name =~ *clk*"]
set_clock_uncertainty -hold 25 $macro_clock_pins
