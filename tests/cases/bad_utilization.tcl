# Missing macro for the utilization check

source flow/layout_views.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Remove one context bank
# The check counts the macros that the outline was sized for, so one missing bank must fail it.
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set bank $inst; break }
}
if {$bank eq ""} { error "bad_utilization: no context bank" }
puts "bad_utilization: [$bank getName] removed"
odb::dbInst_destroy $bank
write_def $::env(BAD_DEF)
