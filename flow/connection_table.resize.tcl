# Top electrical and timing repair

source $::env(FLOW_DIR)/common.tcl

load_stage 3_1_global
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# A port that only meets a partition's pin, as every lookup and result pin does, keeps no buffer: the rows
# below the partitions are kept free of cells (flow/connection_table.global_place.tcl), and the port stands
# right below its pin.
buffer_ports
set block [ord::get_db_block]
set direct {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set other [[$inst findITerm [expr {[$iterm getMTerm] eq [[$inst findITerm A] getMTerm] ? "Y" : "A"}]] getNet]
        set loads [lmap item [$other getITerms] { if {$item eq [$inst findITerm A] || $item eq [$inst findITerm Y]} continue; set item }]
        if {[llength $loads] && [llength [lmap item $loads { if {[[[$item getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} continue; set item }]] == 0} {
            lappend direct [$inst getName]
        }
    }
}
if {[llength $direct]} { remove_buffers {*}$direct }
set kept [llength [lmap name $direct { if {[$block findInst $name] eq "NULL"} continue; set name }]]
puts "resize: [expr {[llength $direct] - $kept}] of [llength $direct] port buffers between a port and a partition pin removed"
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 [lindex $::kit(tie_low) 0]/[lindex $::kit(tie_low) 1]
repair_tie_fanout -separation 2 [lindex $::kit(tie_high) 0]/[lindex $::kit(tie_high) 1]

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
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 200
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement
report_stage_timing resize

save_stage 3_2_resized
