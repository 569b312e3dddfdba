# North strip congestion

source $::env(FLOW_DIR)/common.tcl

read_db $::level_dir/3_3_placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report $::level_dir/reports/strip.txt

# Route the placed cells globally
# The placement stage saves its database before its own estimate, so the estimate is repeated here with the
# same layers and capacity. The router writes its congestion report only when cells overflow, so no report
# means none did.
set congestion $::level_dir/reports/strip_congestion.rpt
file delete -force $congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) $::env(UPPER_ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion

# Find the strip above the partition row
set strip_ly 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lookup_pipe"} { set strip_ly [expr {max($strip_ly, [[$inst getBBox] yMax])}] }
}
set core [$block getCoreArea]
set strip_uy [$core yMax]
set strip_height [um [expr {$strip_uy - $strip_ly}]]

# Count the tracks and supply wires of each horizontal layer in the strip
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    set level [$layer getRoutingLevel]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel]
    if {$level < $low || $level > $high} continue
    set grid [$block findTrackGrid $layer]
    set tracks [llength [lmap y [$grid getGridY] { if {$y > $strip_ly && $y < $strip_uy} { set y } else continue }]]
    dict set layers [$layer getName] tracks $tracks
}

# Count the global-route wires across each vertical cut of the strip
# A guide on a horizontal layer that reaches past a cut line by more than a routing cell on both sides is
# one wire through that cut, so the pins of a cell on the line don't count.
set step [dbu 2.0]
set reach [dbu 1.0]
set cuts {}
for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} { lappend cuts $x }
set crossings [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![dict exists $layers $name]} continue
        set box [$guide getBox]
        if {[$box yMax] <= $strip_ly || [$box yMin] >= $strip_uy} continue
        foreach x $cuts {
            if {$x - $reach > [$box xMin] && $x + $reach < [$box xMax]} { dict incr crossings "$x $name" }
        }
    }
}

# Find the widest cut
set widest 0
set widest_x [lindex $cuts 0]
foreach x $cuts {
    set total 0
    dict for {name info} $layers {
        if {[dict exists $crossings "$x $name"]} { incr total [dict get $crossings "$x $name"] }
    }
    if {$total > $widest} {
        set widest $total
        set widest_x $x
    }
}

# Count the supply wires across the widest cut
set supply [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {![dict exists $layers $name]} continue
            if {[$box yMax] <= $strip_ly || [$box yMin] >= $strip_uy} continue
            if {$widest_x > [$box xMin] && $widest_x < [$box xMax]} { dict incr supply $name }
        }
    }
}

# Count the overflowed global-route cells in the strip
set overflow 0
set overflow_total 0
if {[file exists $congestion]} {
    set file [open $congestion]
    foreach line [split [read $file] \n] {
        if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> lx ly ux uy]} continue
        incr overflow_total
        if {[dbu $uy] > $strip_ly} { incr overflow }
    }
    close $file
}

# Write the report
set out [open $report w]
puts $out [format "north strip: y %.2f to %.2f um, %.2f um tall" [um $strip_ly] [um $strip_uy] $strip_height]
puts $out [format "widest cut: x %.1f um, %d wires on horizontal layers" [um $widest_x] $widest]
puts $out [format "overflowed global-route cells: %d in the strip, %d in the die" $overflow $overflow_total]
puts $out ""
puts $out [format "%-6s %8s %8s %10s %8s" layer tracks supply "at widest" "use"]
set total_tracks 0
dict for {name info} $layers {
    set tracks [dict get $info tracks]
    set used [expr {[dict exists $crossings "$widest_x $name"] ? [dict get $crossings "$widest_x $name"] : 0}]
    set peak 0
    foreach x $cuts {
        if {[dict exists $crossings "$x $name"]} { set peak [expr {max($peak, [dict get $crossings "$x $name"])}] }
    }
    set power [expr {[dict exists $supply $name] ? [dict get $supply $name] : 0}]
    set free [expr {$tracks - $power}]
    puts $out [format "%-6s %8d %8d %10d %7.1f%%   (peak on this layer %d)" $name $tracks $power $used \
        [expr {$free > 0 ? 100.0 * $used / $free : 0}] $peak]
    incr total_tracks $free
}
puts $out [format "%-6s %8d %8s %10d %7.1f%%" free $total_tracks "" $widest [expr {100.0 * $widest / $total_tracks}]]
puts $out ""
puts $out "wires across each cut, by x:"
foreach x $cuts {
    set row [format "%7.1f" [um $x]]
    set total 0
    dict for {name info} $layers {
        set used [expr {[dict exists $crossings "$x $name"] ? [dict get $crossings "$x $name"] : 0}]
        append row [format " %s %4d" $name $used]
        incr total $used
    }
    puts $out "$row total $total"
}
close $out
puts [exec head -n [expr {6 + [dict size $layers]}] $report]
