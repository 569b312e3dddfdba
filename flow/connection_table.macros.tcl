# Top macros

set partitions [macros_of lookup_pipe]
set filters [macros_of $::env(FILTER_MACRO)]
set queue [macros_of $::env(QUEUE_MACRO)]
if {[llength $partitions] != 4} { error "macros: [llength $partitions] partitions, expected four" }

# Place the partitions in a row on the south edge
# Origins sit on the 0.144 um by 0.96 um grid so the reserved M6 tracks and the pin tracks line up. Two
# rows below the partitions hold the buffers of the lookup and result ports.
set partition_master [$db findMaster lookup_pipe]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set buffer_rows 2
set partition_y [expr {ceil(($core_ly + $buffer_rows * 0.27 + $::env(MACRO_HALO)) / 0.96 - 1e-6) * 0.96}]
set pipe 0
foreach partition $partitions {
    set x [expr {ceil(($core_lx + $pipe * ($partition_width + $::env(PARTITION_CHANNEL))) / 0.144) * 0.144}]
    place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0
    $partition setPlacementStatus FIRM
    odb::dbBox_create $partition [dbu $::env(MACRO_HALO)] 0 [dbu $::env(MACRO_HALO)] [dbu $::env(MACRO_HALO)]
    puts [format "macros: %-30s R0   at (%8.3f, %8.3f)" [$partition getName] $x $partition_y]
    incr pipe
}

# Keep two rows below the partitions
# They hold the buffers of the lookup and result ports. The rows above them, up to the partitions, are kept
# only below the channels and the east column, so no other cell lands below a partition. On run T19 six rows
# there took tree and detour buffers too, on rails that reached the grid only at their ends (18.8% of drop).
set site_width [dbu 0.054]
set gaps {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend gaps [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
}
lappend gaps [list [[[lindex $partitions end] getBBox] xMax] [$core_box xMax]]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu [expr {$core_ly + $buffer_rows * 0.27}]] || [$box yMax] > [dbu $partition_y]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set piece 0
    foreach gap $gaps {
        lassign $gap from to
        set x [expr {[$core_box xMin] + int(ceil(double($from - [$core_box xMin]) / $site_width)) * $site_width}]
        set count [expr {($to - $x) / $site_width}]
        if {$count < 1} continue
        odb::dbRow_create $block ${name}_$piece $site $x [$box yMin] $orient HORIZONTAL $count $site_width
        incr piece
    }
    incr trimmed
}
puts "macros: $trimmed rows between the port buffer rows and the partitions kept to the channels and the east column"

# Obstruct the partition margins
# The abstract obstructs M1 to M6 over the partition's core only, so its margins are closed here too. No top
# wire or strap below M7 then enters a partition's outline.
set obstruction_box [lindex [lmap box [$partition_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M1"} { set box } else continue
}] 0]
if {$obstruction_box eq ""} { error "macros: the lookup_pipe abstract has no M1 obstruction" }
set margins 0
foreach partition $partitions {
    set box [$partition getBBox]
    set inner_lx [expr {[$box xMin] + [$obstruction_box xMin]}]
    set inner_ux [expr {[$box xMin] + [$obstruction_box xMax]}]
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        foreach {lx ux} [list [$box xMin] $inner_lx $inner_ux [$box xMax]] {
            if {$ux <= $lx} continue
            odb::dbObstruction_create $block $layer $lx [$box yMin] $ux [$box yMax]
            incr margins
        }
    }
}
puts "macros: $margins obstructions over the partition margins"

# Keep the channels plain
# Cells deep in a channel pull their wires across the partitions, where only M7 is free, so the global
# placer keeps them out of the channels between the port buffer rows and the strip. The blockages are soft,
# so the channels' tap cells stay legal.
set strip_ly [expr {$partition_y + $partition_height}]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] [dbu $partition_y] [[$east getBBox] xMin] \
        [dbu [expr {$strip_ly + $::env(MACRO_HALO)}]]]
    $blockage setSoft
}
puts "macros: [expr {[llength $partitions] - 1}] channels kept free of cells"

# Place the filter macros against the north edge
# They straddle the channel between pipes 1 and 2, and every macro faces a channel of its own with the pins
# that stand on its one pin edge. With the macros back to front at the pin-side halo, four of the six faced
# the next macro's back across 2.16 um, and global routing overflowed there on M2 and M4. Centred in the
# strip, they split its buses into two lanes above and below them, and run T17 left about 710 congested
# gcells there, so they stand at the north edge and the buses pass below them in one lane.
set filter_master [$db findMaster $::env(FILTER_MACRO)]
set filter_width [um [$filter_master getWidth]]
set filter_y [expr {$core_uy - $::env(MACRO_HALO) - [um [$filter_master getHeight]]}]
set pipe1 [[lindex $partitions 1] getBBox]
set pipe2 [[lindex $partitions 2] getBBox]
set centre [expr {([um [$pipe1 xMax]] + [um [$pipe2 xMin]]) / 2.0}]
set logic_gap 12.0
set pitch [expr {$filter_width + $::env(FILTER_CHANNEL)}]
set half [expr {[llength $filters] / 2}]
set index 0
foreach filter $filters {
    if {$index < $half} {
        set x [expr {$centre - $logic_gap / 2.0 - $filter_width - ($half - 1 - $index) * $pitch}]
        place_with_halo $filter $x $filter_y MY
    } else {
        set x [expr {$centre + $logic_gap / 2.0 + ($index - $half) * $pitch}]
        place_with_halo $filter $x $filter_y R0
    }
    incr index
}

# Stack the learn queue at the top of the east column
# The macros stand against the east edge, pins west, from the north edge down. The 320-bit record from
# the filter then reaches them along the strip, and no wire to them has a reason to cross pipe 3, where
# only M7 is free.
set queue_master [$db findMaster $::env(QUEUE_MACRO)]
set queue_x [expr {$core_ux - [um [$queue_master getWidth]]}]
set queue_step [expr {[um [$queue_master getHeight]] + 2 * $::env(MACRO_HALO)}]
set queue_y [expr {$core_uy - $::env(MACRO_HALO) - [um [$queue_master getHeight]]}]
foreach entry $queue {
    place_with_halo $entry $queue_x $queue_y R0
    set queue_y [expr {$queue_y - $queue_step}]
}
