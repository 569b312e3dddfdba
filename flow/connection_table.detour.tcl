# Detours around the partitions

# Over a partition the top has only M7, a vertical layer, so no east-west top wire can cross one. A wire
# between the strip and a cell below the partitions' top edge (the east column, the rows below the
# partitions) must run up that cell's column first. Repeaters laid on the straight line between such pins
# were legalized to both sides of pipe 3 in run T17, and global routing then drew their wires straight
# across it, about 260 congested gcells for each of four nets.

# Read the partition row once
proc detour_setup {} {
    if {[info exists ::detour_boxes]} return
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { error "detour: no $::env(PARTITION_MASTER) instance" }
    set ::detour_boxes [lsort -integer -index 0 $boxes]
    set ::detour_serial 0
    set ::detour_top [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 3 }]]
    set ::detour_strip [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + [dbu $::env(MACRO_HALO)] \
        + [dbu 2.0]}]
    set core [$block getCoreArea]
    set ::detour_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Tell whether a point lies below the partitions' top edge
# A partition's north pins lie on that edge and count as reachable from the strip.
proc detour_low {x y} {
    return [expr {$y < $::detour_top - [dbu 0.5]}]
}

# Name the column of a low point, with its x range
# Columns are the gaps beside the partitions (west margin, channels, east column). A point under a
# partition (the rows below the row) belongs to the nearer gap beside that partition.
proc detour_column {x} {
    lassign $::detour_core core_lx core_ly core_ux core_uy
    set gaps {}
    set left $core_lx
    set index 0
    foreach box $::detour_boxes {
        lappend gaps [list gap$index $left [lindex $box 0]]
        set left [lindex $box 2]
        incr index
    }
    lappend gaps [list gap$index $left $core_ux]
    foreach gap $gaps {
        lassign $gap name lx ux
        if {$x >= $lx && $x <= $ux} { return $gap }
    }
    set best ""
    set distance 1e30
    foreach gap $gaps {
        lassign $gap name lx ux
        foreach edge [list $lx $ux] {
            if {abs($x - $edge) < $distance} {
                set distance [expr {abs($x - $edge)}]
                set best $gap
            }
        }
    }
    return $best
}

# Tell whether a straight segment passes through a partition
# Each outline is shrunk by a micron, so a pin on its edge, or a wire along it, does not count.
proc detour_crosses {x1 y1 x2 y2} {
    set shrink [dbu 1.0]
    foreach box $::detour_boxes {
        lassign $box lx ly ux uy
        set lx [expr {$lx + $shrink}]
        set ly [expr {$ly + $shrink}]
        set ux [expr {$ux - $shrink}]
        set uy [expr {$uy - $shrink}]
        set t0 0.0
        set t1 1.0
        set dx [expr {double($x2 - $x1)}]
        set dy [expr {double($y2 - $y1)}]
        set inside 1
        foreach {p q} [list [expr {-$dx}] [expr {$x1 - $lx}] $dx [expr {$ux - $x1}] \
                [expr {-$dy}] [expr {$y1 - $ly}] $dy [expr {$uy - $y1}]] {
            if {$p == 0.0} {
                if {$q < 0} { set inside 0; break }
                continue
            }
            set r [expr {$q / $p}]
            if {$p < 0} {
                if {$r > $t1} { set inside 0; break }
                if {$r > $t0} { set t0 $r }
            } else {
                if {$r < $t0} { set inside 0; break }
                if {$r < $t1} { set t1 $r }
            }
        }
        if {$inside && $t0 < $t1} { return 1 }
    }
    return 0
}

# Tell whether a low point lies under a partition, in the rows below the row
proc detour_under {x} {
    lassign [detour_column $x] name lx ux
    return [expr {$x < $lx || $x > $ux}]
}

# Points on the way from a low point up to the strip
# A point under a partition first runs along its row to the nearer gap beside that partition.
proc detour_exit {x y} {
    lassign [detour_column $x] name lx ux
    set points {}
    if {$x < $lx || $x > $ux} {
        set margin [dbu 1.0]
        set x [expr {$x < $lx ? min($lx + $margin, ($lx + $ux) / 2) : max($ux - $margin, ($lx + $ux) / 2)}]
        lappend points $x $y
    }
    lappend points $x $::detour_strip
    return $points
}

# A path between two points that keeps out of the partitions
# Two low points of which one lies in the rows below the partitions are joined along those rows, any other
# pair through the strip.
proc detour_path {x1 y1 x2 y2} {
    detour_setup
    if {![detour_crosses $x1 $y1 $x2 $y2]} { return [list $x1 $y1 $x2 $y2] }
    set low1 [detour_low $x1 $y1]
    set low2 [detour_low $x2 $y2]
    if {$low1 && $low2 && ([detour_under $x1] || [detour_under $x2])} {
        if {[detour_under $x1]} {
            return [list $x1 $y1 $x2 $y1 $x2 $y2]
        }
        return [list $x1 $y1 $x1 $y2 $x2 $y2]
    }
    set points [list $x1 $y1]
    if {$low1} { lappend points {*}[detour_exit $x1 $y1] }
    if {$low2} {
        set back [detour_exit $x2 $y2]
        for {set index [expr {[llength $back] - 2}]} {$index >= 0} {incr index -2} {
            lappend points [lindex $back $index] [lindex $back [expr {$index + 1}]]
        }
    }
    lappend points $x2 $y2
    return $points
}

# Spread count points evenly along a path
proc detour_spread {points count} {
    set lengths {}
    set total 0.0
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        if {$x2 eq ""} break
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set spread {}
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$total * ($index + 1.0) / ($count + 1.0)}]
        set segment 0
        foreach length $lengths {
            if {$along <= $length || $segment == [llength $lengths] - 1} break
            set along [expr {$along - $length}]
            incr segment
        }
        lassign [lrange $points [expr {2 * $segment}] [expr {2 * $segment + 3}]] x1 y1 x2 y2
        set length [lindex $lengths $segment]
        set fraction [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
        lappend spread [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]
    }
    return $spread
}

# Take a point inside a partition's outline to the nearest edge
# Before legalization a cell can stand a little inside a partition's outline, and legalization will put it
# at that edge.
proc detour_snap {x y} {
    foreach box $::detour_boxes {
        lassign $box lx ly ux uy
        if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
        set best [expr {min($x - $lx, $ux - $x, $y - $ly, $uy - $y)}]
        if {$best == $uy - $y} {
            set y $uy
        } elseif {$best == $x - $lx} {
            set x [expr {$lx - 1}]
        } elseif {$best == $ux - $x} {
            set x [expr {$ux + 1}]
        } else {
            set y [expr {$ly - 1}]
        }
    }
    return [list $x $y]
}

# Place of a pin
proc detour_pin_xy {object} {
    if {[string match *dbBTerm* $object]} {
        lassign [$object getFirstPinLocation] found x y
    } else {
        lassign [$object getAvgXY] found x y
    }
    return [detour_snap $x $y]
}

proc detour_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Split a net where its path leaves a column
# Each load that a straight line from the driver would join across a partition goes behind a buffer at the
# first turn of its path, loads with the same turn sharing one. Returns the buffers added, as instances.
proc detour_net {net cell prefix} {
    detour_setup
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
        }
        if {$driver eq ""} { return {} }
    }
    lassign [detour_pin_xy $driver] driver_x driver_y
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [detour_pin_xy $iterm] x y
        set path [detour_path $driver_x $driver_y $x $y]
        # Skip turns at the driver itself, such as a buffer already at the top of its column
        while {[llength $path] > 4 && abs([lindex $path 2] - $driver_x) + abs([lindex $path 3] - $driver_y) < [dbu 3.0]} {
            set path [lreplace $path 2 3]
        }
        if {[llength $path] <= 4} continue
        lassign [lrange $path 2 3] turn_x turn_y
        set key [expr {$turn_y == $::detour_strip ? "top [lindex [detour_column $turn_x] 0]" : "[expr {round($turn_x / double([dbu 2.0]))}] $turn_y"}]
        dict lappend groups $key [list $iterm $turn_x $turn_y]
    }

    set added {}
    dict for {key group} $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [lindex [lindex $group 0] 2]
        set name ${prefix}_[incr ::detour_serial]
        set pins [lmap load $group { detour_sta_pin [lindex $load 0] }]
        set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
        insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -location [list [um $x] [um $y]] \
            -buffer_name $name -net_name $name
        lappend added [[[[lindex $group 0 0] getNet] getFirstOutput] getInst]
    }
    return $added
}

# Tell whether a net is a clock port's, which the tree stage builds
proc detour_clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk apb_clk}} { return 1 }
    }
    return 0
}

# Split every net that crosses a partition
# A buffer added in the strip may still drive loads low in another column, so the search repeats on the
# nets it made. Timing repair may take such a buffer off again, so every stage that repairs runs this after.
# Dont-touch nets, the reset assertion wires laid at placement, are left as they are.
proc detour_nets {kind cell prefix} {
    detour_setup
    set block [ord::get_db_block]
    set added {}
    set nets [lmap net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {($kind eq "clock") != ($type eq "CLOCK")} continue
        if {[detour_clock_port $net]} continue
        set net
    }]
    for {set pass 0} {$pass < 4 && [llength $nets]} {incr pass} {
        set next {}
        foreach net $nets {
            foreach inst [detour_net $net $cell ${prefix}_$pass] {
                lappend added $inst
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
        set nets $next
    }
    puts "detour: [llength $added] $kind buffers at the top of their columns"
    return $added
}

# Count the nets whose pins a straight line would join across a partition
proc detour_count {kind} {
    detour_setup
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {($kind eq "clock") != ($type eq "CLOCK")} continue
        if {[detour_clock_port $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [detour_pin_xy $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [detour_pin_xy $iterm] x y
            if {[detour_crosses $driver_x $driver_y $x $y]} {
                incr count
                break
            }
        }
    }
    return $count
}
