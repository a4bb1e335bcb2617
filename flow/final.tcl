# Fill and final views

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/eco.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Fill rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
puts "final: $fillers filler cells"

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_macros
check_supplies

# Write the layout
# The database and DEF are written before extraction, which drops the router's patches.
set final $::env(FINAL_DIR)
write_db $final/qarb.odb
write_def $final/qarb.def
write_verilog $final/qarb.v

# Extract and time
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/qarb.spef
read_spef -corner slow $final/qarb.spef
read_spef -corner fast $final/qarb.spef
foreach corner {slow fast} {
    puts [format "timing: layout mode, %s corner, setup %.1f ps, hold %.1f ps" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
