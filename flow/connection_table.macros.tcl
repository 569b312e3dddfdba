# Top macros

set partitions [macros_of lookup_pipe]
set filters [macros_of $::env(FILTER_MACRO)]
set queue [macros_of $::env(QUEUE_MACRO)]
if {[llength $partitions] != 4} { error "macros: [llength $partitions] partitions, expected four" }

# Place the partitions in a row on the south edge
# Origins sit on the 0.144 um by 0.96 um grid so the reserved M6 tracks and the pin tracks line up.
set partition_master [$db findMaster lookup_pipe]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set partition_y [expr {ceil($core_ly / 0.96) * 0.96}]
set pipe 0
foreach partition $partitions {
    set x [expr {ceil(($core_lx + $pipe * ($partition_width + $::env(PARTITION_CHANNEL))) / 0.144) * 0.144}]
    place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0
    $partition setPlacementStatus FIRM
    odb::dbBox_create $partition [dbu $::env(MACRO_HALO)] 0 [dbu $::env(MACRO_HALO)] [dbu $::env(MACRO_HALO)]
    puts [format "macros: %-30s R0   at (%8.3f, %8.3f)" [$partition getName] $x $partition_y]
    incr pipe
}

# Place the filter macros in the middle of the north strip
# They straddle the channel between pipes 1 and 2, pins facing the decision logic between the two halves.
set filter_master [$db findMaster $::env(FILTER_MACRO)]
set filter_width [um [$filter_master getWidth]]
set strip_ly [expr {$partition_y + $partition_height}]
set filter_y [expr {($strip_ly + $core_uy - [um [$filter_master getHeight]]) / 2.0}]
set pipe1 [[lindex $partitions 1] getBBox]
set pipe2 [[lindex $partitions 2] getBBox]
set centre [expr {([um [$pipe1 xMax]] + [um [$pipe2 xMin]]) / 2.0}]
set logic_gap 12.0
set half [expr {[llength $filters] / 2}]
set index 0
foreach filter $filters {
    if {$index < $half} {
        set x [expr {$centre - $logic_gap / 2.0 - ($half - $index) * ($filter_width + $::env(PIN_SIDE_HALO))}]
        place_with_halo $filter $x $filter_y MY
    } else {
        set x [expr {$centre + $logic_gap / 2.0 + ($index - $half) * ($filter_width + $::env(PIN_SIDE_HALO)) + $::env(PIN_SIDE_HALO)}]
        place_with_halo $filter $x $filter_y R0
    }
    incr index
}

# Stack the learn queue in the east column
# The macros stand against the east edge, pins west, beside the learn and insert pins.
set queue_master [$db findMaster $::env(QUEUE_MACRO)]
set queue_x [expr {$core_ux - [um [$queue_master getWidth]]}]
set queue_y [expr {$core_ly + 2.16}]
foreach entry $queue {
    place_with_halo $entry $queue_x $queue_y R0
    set queue_y [expr {$queue_y + [um [$queue_master getHeight]] + 2 * $::env(MACRO_HALO)}]
}
