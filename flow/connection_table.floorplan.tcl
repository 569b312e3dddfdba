# Top outline

# Take the die from the plan
# The die is fixed by the four partitions in a row, their channels, the north strip and the east column,
# and it stays on the 0.144 um by 0.96 um grid like the partitions.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x 0.864
set margin_y 1.08
set core_ux [expr {$margin_x + floor(($die_width - 2 * $margin_x) / 0.054) * 0.054}]
set core_uy [expr {$margin_y + floor(($die_height - 2 * $margin_y) / 0.27) * 0.27}]

set die [list 0 0 $die_width $die_height]
set core [list $margin_x $margin_y $core_ux $core_uy]
