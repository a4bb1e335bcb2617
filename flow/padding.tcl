# Placement padding

# Pad large cells
# Every clock gate and every cell with five or more signal pins gets one site on each side. The list holds every
# such master of the libraries, so that cells that repair or the tree bring in are padded too.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals >= 5 || [string match ICG* [$master getName]]} { lappend padded [$master getName] }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: [llength $padded] masters padded"
