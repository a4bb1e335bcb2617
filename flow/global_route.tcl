# Global routing

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/repaired.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/clock_rules.tcl

# Give the mesh layers a resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

# Free the hold cells
# The kit's delay cells give hold repair up to the delay of two or three BUFx2 in one cell. Hold repair inserts them, and
# the repairs may also resize existing buffers to them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

source flow/padding.tcl

# Set routing layers
# The reserved tracks on M6 and M7 are blockages of the floorplan, so the router counts them as used.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
apply_clock_rules

# Route globally
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 5 -skip_pin_swap
detailed_placement
check_placement -verbose
apply_clock_rules
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt

# Connect supplies of new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# Report timing
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "global_route: %s corner, setup %.1f ps, hold %.1f ps" $corner [corner_slack $corner max] [corner_slack $corner min]]
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

write_db $::env(OUT_DIR)/global_route.odb
