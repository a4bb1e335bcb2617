# Liberty model of one corner

# Read one corner only
# With both corners loaded, every view would get the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(FINAL_DIR)/qarb.odb

# Read the constraints without port drivers
# The model would otherwise count the clock port's driving cell into every arc. The level that instantiates the
# block supplies its own drivers.
rename set_driving_cell model_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename model_set_driving_cell set_driving_cell
read_spef $::env(FINAL_DIR)/qarb.spef
write_sdc $::env(VIEWS_DIR)/qarb_model_$corner.sdc

write_timing_model -library_name qarb_$corner -cell_name qarb $::env(VIEWS_DIR)/qarb_$corner.lib
puts "timing_model: wrote $::env(VIEWS_DIR)/qarb_$corner.lib"
