# Supply bends on one layer

proc abort {message} {
    puts "bends: $message"
    puts "BENDS FAIL (not run)"
    exit 1
}

proc um {dbu} {
    return [format %.4f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_text {box} {
    return "([um [lindex $box 0]] [um [lindex $box 1]]) ([um [lindex $box 2]] [um [lindex $box 3]])"
}

# Read the database and the options
if {![info exists ::env(DATABASE)]} { abort "give the database in DATABASE" }
set database $::env(DATABASE)
if {![file exists $database]} { abort "missing database $database" }
if {[catch {read_db $database} message]} { abort "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { abort "$database holds no block" }
set layer_name [expr {[info exists ::env(BEND_LAYER)] ? $::env(BEND_LAYER) : "M5"}]
if {[[ord::get_db_tech] findLayer $layer_name] eq "NULL"} { abort "no layer $layer_name in the technology" }
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(BEND_WINDOW)]} {
    if {[llength $::env(BEND_WINDOW)] != 4} { abort "BEND_WINDOW needs four numbers in um" }
    set window [lmap value $::env(BEND_WINDOW) { expr {round($value * $scale)} }]
}
puts "bends: [$block getName] from $database, $layer_name of VDD and VSS in [box_text $window]"

# Collect the wires and the via enclosures of each net on the layer
# A via's enclosure is placed at the via's origin, so a tab that it leaves past a strap's end is seen.
proc in_window {box} {
    lassign $::window lx ly ux uy
    return [expr {[lindex $box 2] >= $lx && [lindex $box 0] <= $ux && [lindex $box 3] >= $ly && [lindex $box 1] <= $uy}]
}

set shapes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { abort "no net $net_name" }
    set wires 0
    set enclosures 0
    foreach swire [$net getSWires] {
        foreach item [$swire getWires] {
            if {![$item isVia]} {
                if {[[$item getTechLayer] getName] ne $layer_name} continue
                set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
                if {![in_window $box]} continue
                lappend shapes [list $net_name wire $box]
                incr wires
                continue
            }
            set via [$item getBlockVia]
            if {$via eq "NULL"} { set via [$item getTechVia] }
            if {$via eq "NULL"} { abort "a via of $net_name has no definition" }
            lassign [$item getViaXY] x y
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getName] ne $layer_name} continue
                set box [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                if {![in_window $box]} continue
                lappend shapes [list $net_name "via [$via getName]" $box]
                incr enclosures
            }
        }
    }
    puts "bends: $net_name has $wires wires and $enclosures via enclosures on $layer_name"
}
if {![llength $shapes]} { abort "no $layer_name shape of VDD or VSS in the window" }

# Sort the shapes into bins of 1 um
set bin [expr {$scale}]
set bins [dict create]
set index 0
foreach shape $shapes {
    lassign [lindex $shape 2] lx ly ux uy
    for {set column [expr {$lx / $bin}]} {$column <= $ux / $bin} {incr column} {
        for {set row [expr {$ly / $bin}]} {$row <= $uy / $bin} {incr row} {
            dict lappend bins $column,$row $index
        }
    }
    incr index
}

# Set aside every shape that another shape of its net holds
# A via enclosure inside its strap is part of the strap's rectangle. Of two equal boxes the first is kept.
set covered [dict create]
dict for {key members} $bins {
    foreach inner $members {
        lassign [lindex $shapes $inner] net_a kind_a box_a
        lassign $box_a alx aly aux auy
        foreach outer $members {
            if {$outer == $inner} continue
            lassign [lindex $shapes $outer] net_b kind_b box_b
            if {$net_a ne $net_b} continue
            lassign $box_b blx bly bux buy
            if {$blx > $alx || $bly > $aly || $bux < $aux || $buy < $auy} continue
            if {$box_a eq $box_b && $outer > $inner} continue
            dict set covered $inner 1
            break
        }
    }
}
puts "bends: [dict size $covered] of [llength $shapes] shapes lie inside another shape of their net"

# Find pairs of one net that touch without forming one rectangle
# Two boxes that touch or overlap form one rectangle when they share both edges across their join.
set seen [dict create]
set bends {}
dict for {key members} $bins {
    set members [lmap member $members { if {[dict exists $covered $member]} continue; set member }]
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $members $i]
        lassign [lindex $shapes $first] net_a kind_a box_a
        lassign $box_a alx aly aux auy
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set second [lindex $members $j]
            lassign [lindex $shapes $second] net_b kind_b box_b
            if {$net_a ne $net_b} continue
            lassign $box_b blx bly bux buy
            if {$alx > $bux || $blx > $aux || $aly > $buy || $bly > $auy} continue
            if {$alx == $blx && $aux == $bux} continue
            if {$aly == $bly && $auy == $buy} continue
            set pair [expr {min($first, $second)}],[expr {max($first, $second)}]
            if {[dict exists $seen $pair]} continue
            dict set seen $pair 1
            set join [list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]]
            lappend bends [list $net_a $join $kind_a $box_a $kind_b $box_b]
        }
    }
}

# Report each bend
set bends [lsort -command {apply {{a b} {
    set ya [lindex $a 1 1]
    set yb [lindex $b 1 1]
    if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
    return [expr {[lindex $a 1 0] - [lindex $b 1 0]}]
}}} $bends]
foreach bend $bends {
    lassign $bend net_name join kind_a box_a kind_b box_b
    puts "bends: $net_name at [box_text $join]: $kind_a [box_text $box_a] and $kind_b [box_text $box_b]"
}
if {[llength $bends]} {
    puts "BENDS FAIL ([llength $bends] places on $layer_name)"
    exit 1
}
puts "BENDS PASS"
exit 0
