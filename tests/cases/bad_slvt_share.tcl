# SLVT cells for the SLVT share check

source flow/layout_views.tcl
read_def $::env(DEF_FILE)
set db [ord::get_db]

# Swap LVT cells to SLVT
# Every second LVT cell takes its SLVT twin, which puts the share near half.
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
    if {[incr index] % 2} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
if {!$swapped} { error "bad_slvt_share: no cell swapped" }
puts "bad_slvt_share: $swapped cells swapped to SLVT"
write_def $::env(BAD_DEF)
