# Missing macro for the utilization check

source flow/layout_views.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Remove one context bank
# Its 1,404 um2 are 3.6% of the core, far beyond the check's half a percent.
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set bank $inst; break }
}
if {$bank eq ""} { error "bad_utilization: no context bank" }
puts "bad_utilization: [$bank getName] removed"
odb::dbInst_destroy $bank
write_def $::env(BAD_DEF)
