# Placement picture

read_db $::env(LEVEL_DIR)/3_3_placed.odb

# Write the placed cells, macros and supply grid
save_image -resolution 0.15 $::env(LEVEL_DIR)/reports/placed.png
puts "picture: wrote $::env(LEVEL_DIR)/reports/placed.png"
