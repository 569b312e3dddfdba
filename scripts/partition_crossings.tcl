# Top nets routed across a partition

set check_name partition_crossings
set check_title CROSSINGS
source [file join [file dirname [info script]] open_database.tcl]
puts "partition_crossings: $design from $database"

# Find the partitions and the global-route grid
set partitions [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lookup_pipe"} continue
    set inst
}]
if {![llength $partitions]} {
    finish FAIL "$design has no lookup_pipe instance"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    finish FAIL "$database has no global-route grid"
}
set lines [$grid getGridX]
if {[llength $lines] < 2} {
    finish FAIL "$database has a global-route grid of [llength $lines] columns"
}
set gcell [expr {[lindex $lines 1] - [lindex $lines 0]}]
set top_layer [[[$block getTech] findLayer M7] getRoutingLevel]
puts "partition_crossings: [llength $partitions] partitions, gcells of [expr {double($gcell) / [$block getDbUnitsPerMicron]}] um"

# Judge each guide below M7 that enters a partition
# A partition's outline, shrunk by one gcell, holds no gcell that a top net may use below M7, except the
# gcells of that net's own pins on the partition. A guide counts as a pin's only when it lies within a gcell
# of the pin, so a guide that runs on from the pin into the partition still fails.
set nets 0
set guides 0
set routed 0
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net_guides [$net getGuides]
    if {[llength $net_guides]} { incr routed }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $partitions [$iterm getInst]] >= 0} { lappend pins [$iterm getBBox] }
    }
    set found 0
    foreach guide $net_guides {
        incr guides
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $top_layer} continue
        set box [$guide getBox]
        foreach partition $partitions {
            set outline [$partition getBBox]
            if {[$box xMax] <= [$outline xMin] + $gcell || [$box xMin] >= [$outline xMax] - $gcell ||
                [$box yMax] <= [$outline yMin] + $gcell || [$box yMin] >= [$outline yMax] - $gcell} continue
            set own 0
            foreach pin $pins {
                if {[$box xMin] >= [$pin xMin] - $gcell && [$box xMax] <= [$pin xMax] + $gcell &&
                    [$box yMin] >= [$pin yMin] - $gcell && [$box yMax] <= [$pin yMax] + $gcell} { set own 1 }
            }
            if {!$own} { set found 1 }
        }
    }
    if {$found} {
        lappend crossing [$net getName]
        if {[llength $crossing] <= 20} { puts "partition_crossings: [$net getName] crosses a partition below M7" }
    }
    incr nets
}
if {!$routed} {
    finish FAIL "$database holds no global-route guides"
}
puts "partition_crossings: $nets nets, $routed with guides, $guides guides"
if {[llength $crossing]} {
    finish FAIL "[llength $crossing] top nets routed through a partition below M7"
}
finish PASS "no top net routed through a partition below M7"
