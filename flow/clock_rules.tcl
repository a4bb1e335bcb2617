# Clock routing rules

source $::env(LAYOUT_HOOKS)

# Find trunk and leaf nets
# A leaf net reaches a clock pin of a register or an SRAM. Every other net of a clock network, from the port
# through buffers and clock gates, is trunk.
proc clock_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    set leaf {}
    set queue {}
    foreach port {core_clk fabric_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "clock_rules: no port $port" }
        lappend queue [$bterm getNet]
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} $master]} {
                incr sinks
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                error "clock_rules: clock net [$net getName] reaches $master [$inst getName]/$pin"
            }
        }
        if {$sinks} { lappend leaf $net } else { lappend trunk $net }
    }
    list $trunk $leaf
}

# Apply rule 7a
# Trunks route on M6 and M7 at double spacing and leaf nets on M2 to M5.
proc apply_clock_rules {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width *1 -spacing {M6:M7 *2}
    }
    lassign [clock_nets] trunk leaf
    foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
    restrict_net_layers M6-M7 [lmap net $trunk { get_nets [$net getName] }]
    restrict_net_layers M2-M5 [lmap net $leaf { get_nets [$net getName] }]
    puts "clock_rules: [llength $trunk] trunk nets on M6-M7 at double spacing, [llength $leaf] leaf nets on M2-M5"
}

# List the routing layers that a net's wire touches
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] 1 }
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}
