# Level views side by side

# Read every level's abstract and timing model into one session
# A chip library that keeps both levels must find two macros and two Liberty cells, one of each name.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
set levels $::env(LEVELS)
set view_dir $::env(VIEW_DIR)
foreach level $levels {
    read_lef -library $view_dir/$level.lef
    read_liberty $view_dir/${level}_slow.lib
    puts "view_names: read $view_dir/$level.lef and $view_dir/${level}_slow.lib"
}

# List the macros and cells found
set failures {}
set sizes {}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        puts "view_names: LEF library [$library getName], macro [$master getName], $size"
        dict lappend sizes [$master getName] $size
    }
}
foreach level $levels {
    if {![dict exists $sizes $level]} {
        lappend failures "no macro $level"
    } elseif {[llength [dict get $sizes $level]] != 1} {
        lappend failures "[llength [dict get $sizes $level]] macros named $level"
    }
    set cells [get_lib_cells -quiet */$level]
    puts "view_names: Liberty cell $level in [llength $cells] libraries [lmap cell $cells { get_name [get_property $cell library] }]"
    if {[llength $cells] != 1} { lappend failures "[llength $cells] Liberty cells named $level" }
}
if {[dict size $sizes] != [llength $levels]} { lappend failures "[dict size $sizes] macros for [llength $levels] levels" }

if {[llength $failures]} {
    puts "view_names: FAIL [join $failures {, }]"
    exit 1
}
puts "view_names: PASS [llength $levels] distinct macros and Liberty cells: [join $levels {, }]"
