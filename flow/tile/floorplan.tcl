# bsc_tile floorplan and pins

source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/tile/slices.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/tile

# Netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_corners [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
read_verilog $build/synth.v
link_design bsc_tile
read_sdc constraints/bsc_tile_func.sdc

# Synthesis buffers
# The ties are split first, or a tie left behind by remove_buffers could
# drive several ports.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# Measured area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && [$inst findITerm D] ne "NULL"} {
        set flop_area [expr {$flop_area + $area}]
    }
}

# Height
# Four tiles stand in the top's core with 20 um channels between them, and
# the top's height is the larger of that stack and the SRAM block (894 um)
# with the south strip under it. At 2.5:1 a taller stack only widens the
# die, so the stack is held to about 1,070 um, which leaves the south strip
# about 170 um and still gives the spine more than its 160 um. The core
# takes the most rows that fit its share and divide into the eight code
# slots, and one row of margin lies north and south, since the floorplan
# snaps the core to whole rows from the die's edge.
set row_height 3.78
set site_width 0.48
set slots 8
set stack_height 1070.0
set channel 20.0
set share [expr {($stack_height - 3 * $channel) / 4}]
set rows [expr {$slots * int($share / $row_height / $slots)}]
set core_height [expr {$rows * $row_height}]
set margin_y $row_height

# Width
# The flip-flops become scan flip-flops after this stage (about 30% more
# area each), and the tree, repair, hold buffers and antenna cells add
# 12.4% more: the routed tile at RTL freeze had 105,228 um2 of cells against
# 93,640 um2 of this estimate. The core is sized for 58% of that routed area.
set scan_growth 0.30
set later_growth 0.124
set utilization 0.58
set placed_area [expr {(1 + $later_growth) * ($cell_area + $scan_growth * $flop_area)}]
set core_width [expr {$site_width * ceil($placed_area / $utilization / $core_height / $site_width)}]
set margin_x [expr {10 * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "tile: cells %.0f um2, flip-flops %.0f um2, placed estimate %.0f um2" \
    $cell_area $flop_area $placed_area]
puts [format "tile: core %.2f x %.2f um, die %.2f x %.2f um, %d rows" \
    $core_width $core_height $die_width $die_height $rows]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# The platform's tracks miss the cells' pin grid, so every routing layer
# gets that grid instead.
set track_x 0.48
set track_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
set_routing_layers -signal Metal2-Metal4

# Pins
# Metal3 runs across in this kit, so every pin is a Metal3 pin on the west
# or east edge. An input sits beside the rows of the code slots that it
# reaches, two tracks from its neighbours, and code_data leaves each slot's
# rows in bit order from south to north.
set pin_pitch [expr {2 * $track_y}]
set pin_size {1.0 0.2}
set core_low $margin_y
set core_high [expr {$margin_y + $core_height}]
set slot_height [expr {$core_height / $slots}]

set west {}
dict for {bterm mask} [slices::inputs [slices::registers]] {
    set name [$bterm getName]
    if {$name eq "scan_in"} continue
    set centroid [slices::centroid $mask]
    if {$centroid < 0} {
        set centroid [expr {$slots / 2.0}]
    }
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend west [list [expr {$core_low + $centroid * $slot_height}] $bit $name]
}
set west [lsort -real -index 0 [lsort -integer -index 1 [lsort -index 2 $west]]]

set positions {}
set previous $core_low
foreach pin $west {
    set previous [expr {max([lindex $pin 0], $previous + $pin_pitch)}]
    lappend positions $previous
}
set next [expr {$core_high + $pin_pitch}]
for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $positions $i], $next - $pin_pitch)}]
    lset positions $i $next
}
if {[lindex $positions 0] < $core_low} {
    error "tile: [llength $west] west pins do not fit between $core_low and $core_high um"
}

foreach pin $west y $positions {
    place_pin -pin_name [lindex $pin 2] -layer Metal3 -pin_size $pin_size -force_to_die_boundary \
        -location [list 0 [expr {$track_y * round($y / $track_y)}]]
}
place_pin -pin_name scan_in -layer Metal3 -pin_size $pin_size -force_to_die_boundary \
    -location [list 0 [expr {$core_low - $pin_pitch}]]

set code_bits $slices::code_bits
foreach bterm [$block getBTerms] {
    if {![regexp {^code_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set y [expr {$core_low + ($bit / $code_bits + ($bit % $code_bits + 0.5) / $code_bits) * $slot_height}]
    place_pin -pin_name [$bterm getName] -layer Metal3 -pin_size $pin_size -force_to_die_boundary \
        -location [list $die_width [expr {$track_y * round($y / $track_y)}]]
}
place_pin -pin_name scan_out -layer Metal3 -pin_size $pin_size -force_to_die_boundary \
    -location [list $die_width [expr {$core_low - $pin_pitch}]]

# Reports
source $platform/setRC.tcl
report_stage $build/reports 2_floorplan
write_db $build/2_floorplan.odb
