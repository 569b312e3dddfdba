# Partition outline

# Stack two banks in each column
# The core is as tall as a bank column plus the south band, which holds the upright version macro with its
# keep-out. The width follows from the utilization.
set bank [$db findMaster $::env(BANK_MACRO)]
set version [$db findMaster $::env(VERSION_MACRO)]
set column_height [expr {2 * [um [$bank getHeight]]}]
set band_height [expr {[um [$version getHeight]] + 2 * $::env(MACRO_HALO)}]
set core_height [expr {ceil(($column_height + $band_height) / 0.27) * 0.27}]
set core_width [expr {$core_area / $core_height}]

# Keep the outline on the alignment grid
# The die is a multiple of 0.144 um wide and of 0.96 um tall, so the four copies can sit on one pitch at the
# top with every pin layer and the reserved M6 tracks in line.
set margin_x 0.864
set margin_y 1.08
set die_width [expr {ceil(($core_width + 2 * $margin_x) / 0.144) * 0.144}]
set die_height [expr {ceil(($core_height + 2 * $margin_y) / 0.96) * 0.96}]
set core_ux [expr {$margin_x + floor(($die_width - 2 * $margin_x) / 0.054) * 0.054}]
set core_uy [expr {$margin_y + floor(($die_height - 2 * $margin_y) / 0.27) * 0.27}]

set die [list 0 0 $die_width $die_height]
set core [list $margin_x $margin_y $core_ux $core_uy]
