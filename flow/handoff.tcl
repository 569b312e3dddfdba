# Hand-off netlists, constraints and pin order

source $::env(FLOW_DIR)/common.tcl

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff
read_db $::level_dir/6_final.odb
set block [ord::get_db_block]

# Write the constraints of the mode
# The SDC is read on the routed layout with its slow parasitics, so that every port budget is written
# against the register that the source file picks at the mean clock arrival.
set ::env(CORNERS) SS
set ::clock_tree_built 1
read_timing
read_spef $handoff/${::design}_SS.spef
read_sdc constraints/$::design.$mode.sdc
write_sdc -no_timestamp $handoff/$::design.$mode.sdc
puts "handoff: wrote $handoff/$::design.$mode.sdc"
if {$mode ne "func"} { exit }

# Write the netlists with and without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/$::design.v
write_verilog -include_pwr_gnd $handoff/${::design}_physical.v
puts "handoff: wrote $handoff/$::design.v and $handoff/${::design}_physical.v"

# Find each port's edge, layer and place
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        error "handoff: port [$bterm getName] is not on the die edge"
    }
    dict set ports [$bterm getName] [list $edge $layer [um $x] [um $y]]
}

# Write the pin order table
# Rows follow the pin order file, edge by edge and bits ascending. A port on another edge than the file
# gives it, or missing from the file, stops the stage.
source constraints/pin_order.tcl
set table [open $handoff/${::design}_pins.txt w]
puts $table [format "%-28s %-6s %-5s %10s %10s" pin edge layer x_um y_um]
set listed 0
foreach edge {south west north east} {
    if {![info exists pin_order($::design,$edge)]} continue
    foreach base $pin_order($::design,$edge) {
        set bits {}
        dict for {name place} $ports {
            set index -1
            if {$name ne $base && ![regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]$" $name -> index]} continue
            lappend bits [list $index $name $place]
        }
        if {![llength $bits]} { error "handoff: no port $base in $::design" }
        foreach bit [lsort -integer -index 0 $bits] {
            lassign $bit index name place
            lassign $place found layer x y
            if {$found ne $edge} { error "handoff: $name is on the $found edge, the pin order gives $edge" }
            puts $table [format "%-28s %-6s %-5s %10.3f %10.3f" $name $edge $layer $x $y]
            dict unset ports $name
            incr listed
        }
    }
}
close $table
if {[dict size $ports]} { error "handoff: ports missing from the pin order: [dict keys $ports]" }
puts "handoff: wrote $handoff/${::design}_pins.txt with $listed pins"
