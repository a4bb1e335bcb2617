# Timing views, slow and fast corners

# Read libraries by corner
# The SRAMs have only a typical view, which serves both corners under the derates of the constraints.
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Worst slack of one corner in ps
proc corner_slack {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} { return [expr {[sta::worst_slack_scene $scene $side] * 1e12}] }
    }
    error "corner_slack: no corner $corner"
}
