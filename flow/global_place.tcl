# Global placement

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/pdn.odb
source flow/checks.tcl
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

# Place globally
global_placement -timing_driven -routability_driven -density 0.72

# Keep reset synchronizers at their pins
# The raw reset reaches its first stage within one core period less the port budget, and the port budget counts
# from the mean clock arrival, so the stage and the gates before it are moved to the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {core_rst_n fabric_rst_n} {
    set bterm [$block findBTerm $port]
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    set net [$bterm getNet]
    set moved {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "global_place: $port fans out to [llength $loads] pins before its synchronizer" }
        set inst [[lindex $loads 0] getInst]
        $inst setLocation $x $y
        lappend moved [$inst getName]
        if {[string match SDF* [[$inst getMaster] getName]]} break
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
    puts "global_place: moved [join $moved {, }] to $port"
}

write_db $::env(OUT_DIR)/global_place.odb
