# Constraints of one mode

source flow/corner_views.tcl
read_db $::env(FINAL_DIR)/qarb.odb
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
read_spef -corner slow $::env(FINAL_DIR)/qarb.spef
read_spef -corner fast $::env(FINAL_DIR)/qarb.spef
write_sdc $::env(VIEWS_DIR)/qarb_$mode.sdc
puts "mode_views: wrote $::env(VIEWS_DIR)/qarb_$mode.sdc"
