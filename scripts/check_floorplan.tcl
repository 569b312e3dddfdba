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
set low [expr {$::env(CORE_UTILIZATION) - 2.0}]
set high $::env(PLACED_UTILIZATION_MAX)
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, allowed %.1f to %.1f" $utilization $low $high]

# Check the outline grid
# Partition outlines stay on the 0.144 um by 0.96 um grid, so their copies keep the reserved tracks in line.
set die [$block getDieArea]
set on_grid 1
foreach {value grid} [list [$die xMin] 144 [$die yMin] 960 [$die dx] 144 [$die dy] 960] {
    if {$value % $grid} { set on_grid 0 }
}
result outline_grid $on_grid [format "die %.3f x %.3f um at (%.3f, %.3f)" \
    [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]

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

# Check the scan flops
set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend plain "[$inst getName] ($master_name)" }
    if {[string match SDF* $master_name]} {
        incr scan
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend loose "[$inst getName]/$pin" }
        }
    }
}
result scan_flops [expr {![llength $plain] && $scan > 0}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, such as [lrange $plain 0 2]" : "$scan scan flops, no plain flop"}]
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
