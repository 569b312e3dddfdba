# lookup_pipe flow constraints

# Read the functional constraints with the test controls free
set ::test_controls_free 1
source constraints/lookup_pipe.func.sdc

# Time the test controls at the shift period
# scan_enable and test_mode only switch while the clocks run at the 10 ns shift period, so their paths get
# ten core cycles for setup. Hold stays on the same edge, so the shift paths are repaired for hold.
set_multicycle_path -setup 10 -from [get_ports {scan_enable test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_enable test_mode}]
