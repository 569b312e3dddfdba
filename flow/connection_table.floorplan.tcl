# Top outline

# Size the die around the partition row
# The width is the four partitions with their channels, one more channel and the east column. The height
# is the port buffer rows, the partition and the north strip. Both stay on the 0.144 um by 0.96 um grid
# like the partitions, and the partition's size is read from its abstract.
set partition [$db findMaster lookup_pipe]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set margin_x 0.864
set margin_y 1.08
set row_height 0.27
set buffer_rows 2
set partition_y [expr {ceil(($margin_y + $buffer_rows * $row_height + $::env(MACRO_HALO)) / 0.96 - 1e-6) * 0.96}]
set row_width [expr {4 * $partition_width + 4 * $::env(PARTITION_CHANNEL) + $::env(EAST_COLUMN)}]
set die_width [expr {ceil(($row_width + 2 * $margin_x) / 0.144 - 1e-6) * 0.144}]
set die_height [expr {ceil(($partition_y + $partition_height + $::env(NORTH_STRIP) + $margin_y) / 0.96 - 1e-6) * 0.96}]
set core_ux [expr {$margin_x + floor(($die_width - 2 * $margin_x) / 0.054) * 0.054}]
set core_uy [expr {$margin_y + floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
puts [format "floorplan: partition %.3f x %.3f um, row of four %.3f um, partitions at y %.3f um" \
    $partition_width $partition_height $row_width $partition_y]

set die [list 0 0 $die_width $die_height]
set core [list $margin_x $margin_y $core_ux $core_uy]
