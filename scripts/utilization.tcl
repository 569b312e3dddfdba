# Partition utilization

set limit_pct 65.0

set check_name utilization
set check_title UTILIZATION
source [file join [file dirname [info script]] open_database.tcl]
if {$design ne "lookup_pipe"} {
    finish FAIL "$database holds $design, and the limit is the partition's"
}
puts "utilization: $design from $database"

# Add up the cell and macro areas
# Fill, decap, tap and end cap cells only take up room that the logic leaves, so they are left out.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set units [$block getDbUnitsPerMicron]
set cells 0
set left_out 0
set unplaced 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in $physical} {
        incr left_out
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0 || $macros == 0} {
    finish FAIL "$database holds $cells standard cells and $macros macros"
}
if {$unplaced > 0} {
    finish FAIL "$unplaced instances are not placed"
}
puts [format "utilization: %d cells (%.0f um2), %d macros (%.0f um2), %d fill, decap, tap and end cap cells left out" \
    $cells $cell_area $macros $macro_area $left_out]

# Note a database that is not routed yet
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "utilization: note: $database is not routed, so the figure is the placed one"
}

# Judge the utilization of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
    finish FAIL "$database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "%.1f%% of the %.0f um2 core, against at most %.0f%%" $utilization $core_area $limit_pct]
if {$utilization <= $limit_pct} {
    finish PASS $message
}
finish FAIL $message
