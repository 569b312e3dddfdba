# Floorplan and scan check

set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$level_dir/3_3_placed.odb"}]
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} { return [expr {double($value) / $::dbu}] }

proc result {name passed detail} {
    incr ::checks
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

puts "check_floorplan: $design from $database"

# Check the utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$design eq "connection_table"} {
    # Judge the top's own cells in the area that the partitions and macros leave free
    set blocked 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [$macro getHalo]
        set width [um [$box getDX]]
        set height [um [$box getDY]]
        if {$halo ne "NULL"} {
            set width [expr {$width + [um [$halo xMin]] + [um [$halo xMax]]}]
            set height [expr {$height + [um [$halo yMin]] + [um [$halo yMax]]}]
        }
        set blocked [expr {$blocked + $width * $height}]
    }
    set free_utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
    set high $::env(PLACED_UTILIZATION_MAX)
    result utilization [expr {$free_utilization <= $high}] \
        [format "own cells %.1f%% of the free core (%.0f um2), at most %.1f; with macros %.1f%% of the core" \
            $free_utilization [expr {$core_area - $blocked}] $high $utilization]
} else {
    set low [expr {$::env(CORE_UTILIZATION) - 2.0}]
    set high $::env(PLACED_UTILIZATION_MAX)
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of the core, allowed %.1f to %.1f" $utilization $low $high]
}

# Check the outline grid
# Partition outlines stay on the 0.144 um by 0.96 um grid, so their copies keep the reserved tracks in line.
set die [$block getDieArea]
set on_grid 1
foreach {value grid} [list [$die xMin] 144 [$die yMin] 960 [$die dx] 144 [$die dy] 960] {
    if {$value % $grid} { set on_grid 0 }
}
result outline_grid $on_grid [format "die %.3f x %.3f um at (%.3f, %.3f)" \
    [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]

# Check the partition row
# The four partitions stand in a row on the south edge, pipe 0 in the west, with plain channels between
# them, their origins on the grid of the reserved tracks, and M1 to M6 closed over their whole outline.
if {$design eq "connection_table"} {
    # Follow a port's net to the partition, through its port buffer
    proc partition_of {net} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "lookup_pipe"} { return $inst }
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set found [partition_of [$output getNet]]
                        if {$found ne ""} { return $found }
                    }
                }
            }
        }
        return ""
    }
    set partitions {}
    foreach pipe {0 1 2 3} {
        set bterm [$block findBTerm lookup${pipe}_valid]
        set found ""
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { set found [partition_of [$bterm getNet]] }
        lappend partitions $found
    }
    set problems {}
    set previous ""
    foreach partition $partitions pipe {0 1 2 3} {
        if {$partition eq ""} {
            lappend problems "lookup${pipe}_valid reaches no partition"
            continue
        }
        set box [$partition getBBox]
        if {[$box xMin] % 144 || [$box yMin] % 960} { lappend problems "pipe $pipe origin off the grid" }
        if {[$box yMin] - [$core yMin] > 3 * $dbu} { lappend problems "pipe $pipe is not on the south edge" }
        if {$previous ne ""} {
            set channel [expr {[$box xMin] - [$previous xMax]}]
            if {$channel < 0 || abs($channel - round($::env(PARTITION_CHANNEL) * $dbu)) > 144} {
                lappend problems [format "channel before pipe %d is %.3f um" $pipe [um $channel]]
            }
            if {[$box yMin] != [$previous yMin]} { lappend problems "pipe $pipe is out of the row" }
        }
        set previous $box
    }
    result partition_row [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "four partitions in a row on the south edge, pipe 0 west, on the grid"}]

    # An east-west wire below M7 could cross a partition only where no obstruction covers its outline
    set open {}
    foreach partition $partitions {
        if {$partition eq ""} continue
        set box [$partition getBBox]
        foreach layer_name {M1 M2 M3 M4 M5 M6} {
            set spans {}
            foreach obstruction [[$partition getMaster] getObstructions] {
                if {[[$obstruction getTechLayer] getName] ne $layer_name} continue
                if {[$obstruction yMin] > 0 || [$obstruction yMax] < [$box getDY]} continue
                lappend spans [list [expr {[$box xMin] + [$obstruction xMin]}] [expr {[$box xMin] + [$obstruction xMax]}]]
            }
            foreach obstruction [$block getObstructions] {
                set shape [$obstruction getBBox]
                if {[[$shape getTechLayer] getName] ne $layer_name} continue
                if {[$shape yMin] > [$box yMin] || [$shape yMax] < [$box yMax]} continue
                lappend spans [list [$shape xMin] [$shape xMax]]
            }
            set reach [$box xMin]
            foreach span [lsort -integer -index 0 $spans] {
                if {[lindex $span 0] > $reach} break
                set reach [expr {max($reach, [lindex $span 1])}]
            }
            if {$reach < [$box xMax]} { lappend open "[$partition getName] $layer_name" }
        }
    }
    result partition_blockage [expr {![llength $open]}] \
        [expr {[llength $open] ? "open: [lrange $open 0 5]" : "M1 to M6 closed over every partition"}]
}

# Check the macro orientation and keep-outs
set turned {}
set without_halo {}
set inside {}
set outside_core {}
foreach macro $macros {
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY MX R180}} { lappend turned "[$macro getName] $orientation" }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside_core [$macro getName]
    }
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        lappend without_halo [$macro getName]
        continue
    }
    dict set keepouts $macro [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {[[$macro getMaster] getName] eq "lookup_pipe"} {
        # A partition has its pins on its north and south edges, and its south pins face the port buffers.
        set least [expr {min([$halo xMin], [$halo xMax], [$halo yMax])}]
        if {$least < round($::env(MACRO_HALO) * $dbu) - 1} {
            lappend without_halo "[$macro getName] keep-out [um $least] um"
        }
        continue
    }
    set pin_side [expr {$orientation in {MY R180} ? [$halo xMax] : [$halo xMin]}]
    if {$pin_side < round($::env(PIN_SIDE_HALO) * $dbu) - 1} {
        lappend without_halo "[$macro getName] pin side [um $pin_side] um"
    }
}
result macro_orientation [expr {![llength $turned]}] \
    [expr {[llength $turned] ? "turned: $turned" : "[llength $macros] macros, none turned by 90 degrees"}]
result macro_inside_core [expr {![llength $outside_core]}] \
    [expr {[llength $outside_core] ? "outside: $outside_core" : "every macro inside the core"}]
result macro_halo [expr {![llength $without_halo]}] \
    [expr {[llength $without_halo] ? "missing or narrow: [lrange $without_halo 0 5]" : "every macro has its keep-out"}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {macro area} $keepouts {
        lassign $area lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            lappend inside "[$inst getName] in [$macro getName]"
        }
    }
}
result keepout_clear [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "[llength $inside] cells, such as [lrange $inside 0 2]" : "no cell in a macro keep-out"}]

# Check the pin sides by prefix
set sides {
    lookup_pipe {lookup_* south result_* south candidate_* north update_* north stat_* north
                 clk north rst_n north scan_* north test_mode north}
    connection_table {lookup* south result* south learn_* south insert_* south apb_* west
                      clk north rst_n north scan_* north test_mode north}
}
set wrong {}
set unplaced {}
set clock_offset ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edge [expr {$y <= [$die yMin] + 1000 ? "south" : ($y >= [$die yMax] - 1000 ? "north" :
        ($x <= [$die xMin] + 1000 ? "west" : "east"))}]
    set expected ""
    foreach {pattern side} [dict get $sides $design] {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected ne "" && $expected ne $edge} { lappend wrong "$name on $edge" }
    if {$name eq "clk"} { set clock_offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}] }
}
result pins_placed [expr {![llength $unplaced]}] \
    [expr {[llength $unplaced] ? "unplaced: [lrange $unplaced 0 5]" : "every signal port placed"}]
result pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] off their edge, such as [lrange $wrong 0 3]" : "every prefix on its edge"}]
result clock_pin [expr {$clock_offset ne "" && $clock_offset <= 2 * $dbu}] \
    [expr {$clock_offset eq "" ? "no clk pin" : [format "clk %.3f um from the north centre" [um $clock_offset]]}]

# Check the south pins of the top against the partitions and the pin order
# Each lookup and result pin lies straight below the partition pin of the same field, and the south edge
# runs in pin order from west to east.
if {$design eq "connection_table"} {
    set offset_pins {}
    set checked 0
    foreach partition $partitions pipe {0 1 2 3} {
        if {$partition eq ""} continue
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp "^(lookup|result)${pipe}_(.*)$" $name -> group field]} continue
            set iterm [$partition findITerm ${group}_$field]
            set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {$iterm eq "NULL" || $pin_box eq ""} {
                lappend offset_pins "$name unmatched"
                continue
            }
            set inner [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {abs($x - ([$inner xMin] + [$inner xMax]) / 2) > 1} { lappend offset_pins $name }
            incr checked
        }
    }
    result pins_below_partitions [expr {![llength $offset_pins] && $checked > 0}] \
        [expr {[llength $offset_pins] ? "[llength $offset_pins] off, such as [lrange $offset_pins 0 3]" : "$checked lookup and result pins straight below their partition pins"}]

    source constraints/pin_order.tcl
    set south_x {}
    foreach bterm [$block getBTerms] {
        set pins [$bterm getBPins]
        if {![llength $pins]} continue
        set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
        if {[$pin_box yMin] > [$die yMin] + 1000} continue
        set name [$bterm getName]
        set base $name
        set index 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base index
        set rank [lsearch -exact $pin_order($design,south) $base]
        lappend south_x [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $rank $index $name]
    }
    set disorder {}
    set previous {-1 -1}
    foreach pin [lsort -integer -index 0 $south_x] {
        lassign $pin x rank index name
        if {$rank < 0 || $rank < [lindex $previous 0] || ($rank == [lindex $previous 0] && $index < [lindex $previous 1])} {
            lappend disorder $name
        }
        set previous [list $rank $index]
    }
    result south_pin_order [expr {![llength $disorder] && [llength $south_x]}] \
        [expr {[llength $disorder] ? "[llength $disorder] out of order, such as [lrange $disorder 0 3]" : "[llength $south_x] south pins in pin order"}]
}

# Check the scan flops
# The reset synchronizers and the core_ready flag's first stages keep their asynchronous reset, because no
# scan flop has one, so they are the only plain flops allowed.
set plain {}
set synchronizers 0
set scan 0
set loose {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASR* $master_name] && [regexp {(reset_sync|ready_sync)\.stages} [$inst getName]]} {
        incr synchronizers
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
    if {[string match SDF* $master_name]} {
        incr scan
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend loose "[$inst getName]/$pin" }
        }
    }
}
result scan_flops [expr {![llength $plain] && $scan > 0}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, such as [lrange $plain 0 2]" : "$scan scan flops, no plain flop[expr {$synchronizers ? " besides $synchronizers synchronizer stages" : ""}]"}]
result scan_pins [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] open, such as [lrange $loose 0 3]" : "every scan enable and scan input connected"}]

# Check the padding of masters with five or more signal pins
# Every such cell must have an empty site on both sides, so its row neighbours stand one site away.
set site_width [[lindex [$block getRows] 0] getSpacing]
set rows {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set tight {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] lx ux inst
        set signals 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals < 5} continue
        set previous [lindex $cells [expr {$index - 1}]]
        set next [lindex $cells [expr {$index + 1}]]
        if {$index > 0 && $lx - [lindex $previous 1] < $site_width} { lappend tight [$inst getName] }
        if {$next ne "" && [lindex $next 0] - $ux < $site_width} { lappend tight [$inst getName] }
    }
}
set tight [lsort -unique $tight]
result padding [expr {![llength $tight]}] \
    [expr {[llength $tight] ? "[llength $tight] padded cells touch a neighbour, such as [lrange $tight 0 2]" : "every padded cell has a free site on both sides"}]

# Check the reserved tracks
# M6 and M7 must hold four track patterns at five times the pitch, so the fifth track exists nowhere.
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        result tracks_$layer_name 0 "no track grid"
        continue
    }
    set preferred [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    set offsets [lsort -integer -unique [lmap track [$grid getGrid$preferred] { expr {$track % 320} }]]
    result tracks_$layer_name [expr {$offsets eq {16 80 144 208}}] \
        "track offsets $offsets nm in every 0.32 um, the track at 272 nm left out"
}

# Check the routing layer settings
set limits signoff/$design.limits.toml
set top_layer ""
if {[file exists $limits]} {
    set file [open $limits]
    regexp {top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
    close $file
}
result top_layer [expr {$top_layer ne "" && $top_layer eq $::env(TOP_ROUTING_LAYER)}] \
    "flow routes to $::env(TOP_ROUTING_LAYER), the limits name [expr {$top_layer eq "" ? "none" : $top_layer}]"
set trunk [expr {$design eq "lookup_pipe" ? "M5 M6" : "M6 M7"}]
result clock_trunk [expr {$::env(CLOCK_TRUNK_LAYERS) eq $trunk}] "clock trunk on $::env(CLOCK_TRUNK_LAYERS), planned $trunk"
set high_pins {}
set top_level [[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
result pin_layers [expr {![llength $high_pins]}] \
    "[llength $high_pins] signal pins above $::env(TOP_ROUTING_LAYER)"

puts "check_floorplan: $checks checks, [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
