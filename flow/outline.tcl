# Level outlines

# Frozen cores
# Each level's core was sized from its first full synthesis, with flops at the scan flop's area and every macro,
# for 62% starting utilization at 1.6:1, and is frozen at that level's RTL freeze. The die adds eight rows on
# every side for the pins.
set outlines {
    qarb   {core {248.616 155.520} utilization 62.00 frozen 1}
    qarb16 {core {279.936 174.960} utilization 62.05 frozen 1}
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "qarb"}]
if {![dict exists $outlines $level]} { error "outline: no outline for level $level" }
set outline [dict get $outlines $level]
lassign [dict get $outline core] core_width core_height
set outline_margin [expr {8 * 0.27}]
set die_width [expr {$core_width + 2 * $outline_margin}]
set die_height [expr {$core_height + 2 * $outline_margin}]
