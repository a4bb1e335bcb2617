# Hold and setup repair

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/restitched.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/clock_rules.tcl

# Give the mesh layers a resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

# Free the hold cells
# The kit's delay cells give hold repair up to the delay of two or three BUFx2 in one cell. Hold repair inserts them, and
# the repairs may also resize existing buffers to them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source flow/padding.tcl

# Repair hold at the fast corner
# The margin covers the step from placed wires to extracted ones.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -skip_pin_swap

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
apply_clock_rules

# Connect supplies of new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

write_db $::env(OUT_DIR)/repaired.odb
