# Taps and power grid

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/scan.odb
source flow/checks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find free stack sites
# A via stack from M5 to M8 must stand midway between two reserved tracks on M6 (for its y) and on M7 (for its x).
# Straps on M5 and M8 are therefore centred on those sites, which repeat every four tracks. The offset of a
# strap is that of its centre.
proc stack_offset {layer_name axis origin} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [expr {[lindex $tracks 0] + 2 * ([lindex $tracks 1] - [lindex $tracks 0])}]
    set step [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
    set site [expr {$first + $step * int(ceil(double($origin - $first) / $step))}]
    return [expr {double($site - $origin) / $::dbu}]
}
set stack_step 0.256

# Define core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_offset [stack_offset M7 x [$core xMin]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {8 * $stack_step - 0.12}] -pitch [expr {16 * $stack_step}] \
    -offset [expr {$m5_offset + 2 * $stack_step}]
# M8 straps are kept narrow because the stack takes the strap's height on M6, which must fit between two
# reserved tracks. Many of them share the current instead.
set m8_offset [stack_offset M6 y [$core yMin]]
add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing [expr {4 * $stack_step - 0.1}] -pitch [expr {8 * $stack_step}] \
    -offset [expr {$m8_offset + 2 * $stack_step}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.64 -pitch 20.48 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The cut pitch keeps V6 and V7 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define macro grid
# The macros' M4 supply pins meet the core's M5 straps that pass over them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies

# Give the mesh layers a resistance
# The platform leaves M8 and M9 without one, which stops drop analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $::env(OUT_DIR)/pdn.odb
write_def $::env(OUT_DIR)/pdn.def
