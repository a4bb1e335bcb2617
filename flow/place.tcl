# Placement

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/stitched.odb
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Give the mesh layers a resistance
# The platform leaves M8 and M9 without one, which stops drop analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set routing layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M2-M7

# Bar cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

source flow/padding.tcl

# Buffer ports
# Every switching port gets a buffer of its own. Synthesis buffers only some outputs, and inputs such as cmd_valid
# and the ready inputs met logic directly. Later repairs may resize a port buffer or put an inverter pair in its
# place, but a repeater stays at the port. The clocks have their root buffers, and scan_en, constant in this mode,
# has the stitch stage's tree.
buffer_ports -inputs -outputs

# Keep the port nets as buffered
# Setup and hold repair rebuffered some command inputs of qarb16, so that cmd_data bits met logic beside their port
# buffer. The net between each functional port and its buffer is not touched again. Clock and scan ports are left
# free, because the tree and the chain stitching connect to them later.
set port_nets [get_nets -of_objects [get_ports -quiet {cmd_* doorbell_* retire_* gfx_* cmp_* core_rst_n fabric_rst_n}]]
set_dont_touch $port_nets
puts "place: [llength $port_nets] port nets kept as buffered"

# Repair design rules
estimate_parasitics -placement
repair_design_rules

# Repair setup
# Pins are not swapped and no cone is rebuilt, so the logic stays as synthesized and the equivalence proof of the
# final netlist stays quick.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap

# Place in rows
detailed_placement
check_placement -verbose

# Connect supplies of new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_macros
check_supplies

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
