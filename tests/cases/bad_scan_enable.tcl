# Loose scan enable pins for the scan enable timing report

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Find one scan flop and one clock gate
set flop ""
set gate ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$flop eq "" && [string match SDFH* $master]} { set flop $inst }
    if {$gate eq "" && [string match ICG* $master]} { set gate $inst }
}
if {$flop eq "" || $gate eq ""} { error "bad_scan_enable: no scan flop or no clock gate in $::env(ODB_FILE)" }

# Move their SE pins onto an undriven net
set loose [odb::dbNet_create $block scan_enable_loose]
foreach inst [list $flop $gate] {
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $loose
    puts "bad_scan_enable: [string map {\\ {}} [$inst getName]]/SE moved from [expr {$net eq "NULL" ? "no net" : [$net getName]}] to [$loose getName]"
}

write_db $::env(BAD_ODB)
puts "bad_scan_enable: wrote $::env(BAD_ODB)"
