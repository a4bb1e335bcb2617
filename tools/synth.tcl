# Synthesis of qarb

# Read arguments
array set arg $argv
foreach key {top rtl sdc num_queues lib_dir lef_dir out threads gate_bits} {
    if {![info exists arg($key)]} { error "synth.tcl: missing argument $key" }
}
set_thread_count $arg(threads)

# Read libraries, slow corner
# Only LVT and SLVT views are read. The macros come last because the first library sets the time unit.
set cell_libs {}
foreach vt {LVT SLVT} {
    lappend cell_libs {*}[glob $arg(lib_dir)/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz \
                              $arg(lib_dir)/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz \
                              $arg(lib_dir)/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz \
                              $arg(lib_dir)/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                              $arg(lib_dir)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty {*}$cell_libs
read_liberty $arg(lib_dir)/fakeram_256x128.lib $arg(lib_dir)/fakeregfile_128x64.lib

# Read layout views for the wire estimate
read_lef $arg(lef_dir)/asap7_tech_1x_201209.lef
read_lef $arg(lef_dir)/asap7sc7p5t_28_L_1x_220121a.lef $arg(lef_dir)/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $arg(lef_dir)/fakeram_256x128.lef $arg(lef_dir)/fakeregfile_128x64.lef

# Bar cells
# Every flop is a DFFHQNx1, so that the scan swap after the floorplan is one to one with SDFHx1.
# Small and fractional drives are barred for pin access, as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*}

# Set design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read RTL
read_rtl -top $arg(top) -define QARB_NUM_QUEUES=$arg(num_queues) {*}$arg(rtl)
link_design $arg(top)

# Keep the clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Infer clock gates
# Registers that share a load enable get a gate of their own in place of the recirculating multiplexer. The cell
# differs from the per-queue gates' ICGx1, which the testbench counts. The least group is set by the clock tree.
unset_dont_use ICGx2_ASAP7_75t_L
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits $arg(gate_bits) -max_bits 64 -not_behind_gates

# Read constraints
read_sdc -read_dir [file dirname $arg(sdc)] -read_dir /opt/signoff $arg(sdc)

# Synthesize
synthesize -effort medium
report_results
report_cell_usage
write_netlist $arg(out)/qarb.v
