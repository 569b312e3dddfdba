# SLVT share and utilization

set limit_pct 35.0

set check_name slvt
set check_title SLVT
source [file join [file dirname [info script]] open_database.tcl]
puts "slvt: $design from $database"

# Count the standard cells by flavor
# Fill, decap, tap and end cap cells carry no logic and are left out of the share.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt 0
set unplaced 0
set cell_area 0.0
set macro_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set type [$master getType]
    if {$type ni {CORE_SPACER ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$master isCore] || $type in $physical} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    finish FAIL "no standard cells in $database"
}
if {$unplaced > 0} {
    puts "slvt: note: $unplaced instances are not placed"
}

# Measure the utilization
# Cells, taps and macros over the core area, as the floorplan sized it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
    finish FAIL "$database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set settings [file join [file dirname [info script]] .. flow $design.mk]
set target ""
if {[file exists $settings]} {
    set file [open $settings]
    foreach line [split [read $file] \n] {
        regexp {^\s*CORE_UTILIZATION\s*:?=\s*([0-9.]+)} $line -> target
    }
    close $file
}
if {$target eq ""} {
    puts [format "slvt: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), no target set" \
        $utilization $cell_area $macro_area $core_area]
} else {
    puts [format "slvt: utilization %.1f%% against the target of %s%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $target $cell_area $macro_area $core_area]
}

# Judge the share
set share [expr {100.0 * $slvt / $cells}]
set message [format "%d of %d standard cells are SLVT, %.1f%% against at most %.0f%%" $slvt $cells $share $limit_pct]
if {$share <= $limit_pct} {
    finish PASS $message
}
finish FAIL $message
