# Top electrical and timing repair

source $::env(FLOW_DIR)/common.tcl

load_stage 3_1_global
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# Every port gets a buffer, so each lookup and result pin has one in the rows below its partition.
# Each constant load gets its own tie cell before the nets are split round the partitions. Split first, the
# tie-high net of the 20 synchronizer set and data pins ran from x 661 um to 80 um behind one BUFx8 in run T25,
# and signoff read 2.02 ns of slew at apb_reset_sync.
buffer_ports
repair_tie_fanout -separation 2 [lindex $::kit(tie_low) 0]/[lindex $::kit(tie_low) 1]
repair_tie_fanout -separation 2 [lindex $::kit(tie_high) 0]/[lindex $::kit(tie_high) 1]
source $::env(FLOW_DIR)/connection_table.detour.tcl
detour_nets signal $::env(DETOUR_BUFFER) detour
repair_design -slew_margin 10 -cap_margin 10

# Repair setup
# The top's long paths cross the north strip and the east column, so buffering and sizing run before the
# clock tree, while the cells can still move.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100
# Legalize with a wide reach
# A buffer on a wire across a partition lands over it, further from a free row than the placement stage's
# default reach, so it is moved out here.
set_padding
detailed_placement -max_displacement {3000 600}

# Put back the repeaters of long wires
# Timing repair takes repeaters off as one of its moves. In run T12 it left an INVx13 driving 600 um to
# pipe0's update_valid (2,093 ps of slew, -202.2 ps), and repair_design saw no slew limit at the partition's
# pin, so wires are repaired by length here.
estimate_parasitics -placement
detour_nets signal $::env(DETOUR_BUFFER) detour_resize
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 200
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement

# Repair setup on the repeated wires
# The repeaters above are laid by length alone. In run T27 they left the core's cleared flag 1,314 ps from the
# router across the die, behind 200 um spans of 203 ps each (-387.4 ps at placement). Buffers are kept here, so
# that the repair cannot take the repeaters off again.
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement

# Repair the nets of the reset bypass
# The flow holds test_mode at 0, which makes the bypass nets constant, and repair_design passes over them. In
# run T26 the shift mode found an OR2x2 driving four detour buffers (121.4 fF against 92.16 fF).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement
puts "resize: [detour_count signal] nets cross a partition"
report_stage_timing resize

save_stage 3_2_resized
