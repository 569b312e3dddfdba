# Partition macros

set banks [macros_of $::env(BANK_MACRO)]
set versions [macros_of $::env(VERSION_MACRO)]
if {[llength $banks] % 2 || [llength $banks] < 6} { error "macros: [llength $banks] banks, expected two for each way" }
if {[llength $versions] != 1} { error "macros: [llength $versions] version macros, expected one" }

# Lay out the way columns
# Columns stand at the west edge (pins east), back to back in the middle, and at the east edge (pins west),
# leaving two aisles that each serve two ways. A fifth way gets a column of its own beside the east edge.
set bank_master [$db findMaster $::env(BANK_MACRO)]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set version_master [$db findMaster $::env(VERSION_MACRO)]
set columns [expr {[llength $banks] / 2}]
set aisle [expr {($core_ux - $core_lx - $columns * $bank_width) / 2.0}]

# Leave a gap between the two banks of a column
# The upper bank's read_data[0] pin lies 48 nm above its lower edge, and M4 needs 72 nm to the lower bank's
# wide blockage, so a wire on that pin broke the spacing when the banks abutted. Ten M4 tracks are taken from
# the south band, which has 0.6 um to spare above the version macro's keep-out.
set bank_gap 0.48
set column_y [expr {$core_uy - 2 * $bank_height - $bank_gap}]

set plan {}
lappend plan [list $core_lx MY]
lappend plan [list [expr {$core_lx + $bank_width + $aisle}] R0]
lappend plan [list [expr {$core_lx + 2 * $bank_width + $aisle}] MY]
for {set column 3} {$column < $columns} {incr column} {
    lappend plan [list [expr {$core_ux - ($columns - $column) * $bank_width}] R0]
}

# Place the banks of each way, bank 0 below bank 1
for {set way 0} {$way < $columns} {incr way} {
    lassign [lindex $plan $way] x orientation
    set lower [lindex $banks [expr {2 * $way}]]
    set upper [lindex $banks [expr {2 * $way + 1}]]
    place_with_halo $lower $x $column_y $orientation
    place_with_halo $upper $x [expr {$column_y + $bank_height + $bank_gap}] $orientation
}

# Place the version macro at the south end of the west aisle
# It stays upright and faces the partition's centre. Turning it by 90 degrees would lay its gates across
# those of every other cell.
set aisle_lx [expr {$core_lx + $bank_width + $::env(PIN_SIDE_HALO)}]
set aisle_ux [expr {$core_lx + $bank_width + $aisle - $::env(PIN_SIDE_HALO)}]
set version_x [expr {($aisle_lx + $aisle_ux - [um [$version_master getWidth]]) / 2.0}]
place_with_halo [lindex $versions 0] $version_x $core_ly MY
