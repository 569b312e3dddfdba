# Clock tree of the top

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 3_4_stitched
set block [ord::get_db_block]

# Take the partitions off the clock
# The tree builder would balance them as macros with the memories. They get chains of their own once the
# top's tree is built.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    set iterm [$inst findITerm clk]
    lappend partition_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [llength $partition_pins] partition clock pins taken off the tree"

# Build the tree
set_wire_rc -clock -layer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -distance_between_buffers 60 -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/connection_table.detour.tcl
source $::env(FLOW_DIR)/connection_table.clock.tcl

# Take the tree's crossing nets round the partitions
# In run T17, 16 clock nets of the builder's tree joined cells on two sides of a partition.
lift_tree_buffers
repeat_detours [detour_nets clock $::env(DETOUR_CLOCK_BUFFER) clkdetour] $::env(DETOUR_CLOCK_BUFFER) 100.0

# Feed the partitions, and legalize the tree before adjusting it
feed_partitions $partition_pins
set_padding
detailed_placement
estimate_parasitics -placement
report_clock_arrivals cts_built

# Keep registers on leaf nets
attach_stray_sinks

# Balance the branches below a target near the latest register
# The few registers after the quantile stay late, rather than delaying every other register to them.
set core_clock [get_clocks $::env(PARTITION_CLOCK)]
set values [register_arrivals $core_clock]
set target [lindex $values [expr {int($::env(CLOCK_TARGET_QUANTILE) * ([llength $values] - 1))}]]
puts [format "cts: core_clk registers from %.1f to %.1f ps, target %.1f ps at quantile %s" [lindex $values 0] \
    [lindex $values end] $target $::env(CLOCK_TARGET_QUANTILE)]

# Keep the target no earlier than the partitions' registers can be clocked
# The top's registers settle about a step under the target, and a partition's registers come its insertion
# delay after its fed pin.
set fed [tcl::mathfunc::max {*}[lmap item $partition_pins { pin_arrival [lindex $item 0] }]]
set reachable [expr {$fed + [partition_latency $core_clock] + $::env(CLOCK_DELAY_STEP_PS)}]
if {$reachable > $target} {
    puts [format "cts: target raised to %.1f ps, the latest partition pin being fed at %.1f ps" $reachable $fed]
    set target $reachable
}
set delay_cell [lindex $::env(CLOCK_BUFFERS) 0]
balance_subtrees $core_clock $target $delay_cell
foreach clock [all_clocks] {
    if {[get_name $clock] eq [get_name $core_clock]} continue
    set values [register_arrivals $clock]
    balance_subtrees $clock [lindex $values end] $delay_cell
}

# Clock the partitions ahead of the registers by their own insertion delay
align_partition_pins $core_clock $partition_pins $delay_cell

# Clock the port registers near the mean
set_padding
detailed_placement
estimate_parasitics -placement
band_port_registers $core_clock $::env(TOP_PORT_BAND_PS) {clk apb_clk scan_enable test_mode}

# Re-read the constraints on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals cts
save_stage 4_0_tree

# Repair setup and hold
# Hold is repaired first where setup allows, then without that limit, as in the partition's tree stage.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20
# Repair slews and long wires after timing repair
# The partitions' pins have no slew limit of their own. In run T16 timing repair left a CKINVDCx16 driving
# 600 um to pipe0's update_valid at 2,124 ps of slew, and setup there missed by 242 ps.
set_max_transition $::env(DATA_SLEW_LIMIT_PS) [current_design]
repair_design -max_wire_length 200 -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 40
detour_nets signal $::env(DETOUR_BUFFER) detour_cts
set_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: [detour_count signal] signal and [detour_count clock] clock nets cross a partition"

report_stage_timing cts
report_hold cts
save_stage 4_1_cts
