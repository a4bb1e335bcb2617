# Routed slack

source flow/corner_views.tcl
if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} { error "routed_slack: ODB_FILE is not set or cannot be read" }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Extract both corners
set spef [file rootname $::env(ODB_FILE)]_ci.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the open items
# A miss may stand only while signoff/pending lists slack as open.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\S+):slack\S*} $line key name] && $name eq $::env(LEVEL)} { lappend pending [string trim $key] }
    }
    close $file
}

set misses 0
foreach corner {slow fast} {
    set setup [corner_slack $corner max]
    set hold [corner_slack $corner min]
    puts [format "routed_slack: %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} { incr misses }
}
if {$misses && ![llength $pending]} {
    puts "routed_slack: FAIL negative slack that signoff/pending does not list"
    exit 1
}
puts "routed_slack: PASS [expr {$misses ? "misses listed in signoff/pending: [join $pending {, }]" : "no negative slack"}]"
