# bsc_top floorplan

source flow/top/load.tcl
source flow/common/reports.tcl

read_top_lefs
read_top_corners
read_verilog $build/synth.v
link_design bsc_top
set block [ord::get_db_block]

# Buffers from the mapper
# ABC leaves buffers that only stand in the way of placement. They are
# removed here and repair_design buffers again on placed wires.
set cells_before [llength [$block getInsts]]
remove_buffers
puts "top: [expr {$cells_before - [llength [$block getInsts]]}] synthesis buffers removed"

source flow/top/settings.tcl

# Outline
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# Metal1 to Metal5 get the cells' grid (0.48 across, 0.42 along) in place of
# the platform's tracks, which miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM block
# Flush with the north and west core edges, lane 0 and 2 in the west column.
# From north to south: lanes 2 and 3 half 1 (R0, pins south), channel B,
# lanes 2 and 3 half 0 (MX, pins north), lanes 0 and 1 half 1 (R0), channel
# A, lanes 0 and 1 half 0 (MX).
set sram_rows {
    {2 1} {R0 3}
    {2 0} {MX 2}
    {0 1} {R0 1}
    {0 0} {MX 0}
}
set row_bottom [dict create \
    3 [expr {$core_y1 - $sram_height}] \
    2 [expr {$core_y1 - 2 * $sram_height - $sram_channel}] \
    1 [expr {$core_y1 - 3 * $sram_height - $sram_channel}] \
    0 [expr {$core_y1 - 4 * $sram_height - 2 * $sram_channel}]]
set placed_srams 0
foreach inst [instances_of $sram] {
    if {![regexp {g_lane\\?\[(\d)\\?\]\.u_sram_feeder/g_half\\?\[(\d)\\?\]} [$inst getName] -> lane half]} {
        error "SRAM [$inst getName] belongs to no lane and half"
    }
    lassign [dict get $sram_rows [list [expr {$lane & 2}] $half]] orient row
    set x [expr {$core_x0 + ($lane & 1) * ($sram_width + $column_gap)}]
    set y [dict get $row_bottom $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    incr placed_srams
}
if {$placed_srams != 8} {
    error "found $placed_srams SRAMs, not 8"
}
set sram_block_x1 [expr {$core_x0 + $sram_block_width}]
set south_y1 [dict get $row_bottom 0]

# Tile stack
# Tile 0 at the south, one free row below it, each tile one pitch of tile
# and channel above the last, the stack against the aligner column at the
# east.
set tile_x [expr {$core_x1 - $aligner_width - $tile_width}]
set tile_pitch [expr {$tile_height + $tile_channel}]
set stack_y0 [expr {$core_y0 + ($core_height - $stack_height) / 2}]
set placed_tiles 0
foreach inst [instances_of bsc_tile] {
    if {![regexp {u_tile\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
        error "tile [$inst getName] has no lane number"
    }
    place_macro -macro_name [$inst getName] -location [list $tile_x [expr {$stack_y0 + $lane * $tile_pitch}]] \
        -orientation R0 -exact
    incr placed_tiles
}
if {$placed_tiles != 4} {
    error "found $placed_tiles tiles, not 4"
}
foreach inst [concat [instances_of $sram] [instances_of bsc_tile]] {
    $inst setPlacementStatus FIRM
}

# Rows around the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Channels between tiles
# They carry routing only. Their mouths on the spine and aligner sides get
# soft blockages, so that the placer leaves room for the wires turning in.
set mouth 20.0
for {set lane 0} {$lane < 3} {incr lane} {
    set y0 [expr {$stack_y0 + $lane * $tile_pitch + $tile_height}]
    set y1 [expr {$y0 + $tile_channel}]
    create_blockage -region [list $tile_x $y0 [expr {$tile_x + $tile_width}] $y1]
    create_blockage -soft -region [list [expr {$tile_x - $mouth}] [expr {$y0 - $halo_y}] $tile_x [expr {$y1 + $halo_y}]]
    create_blockage -soft -region [list [expr {$tile_x + $tile_width}] [expr {$y0 - $halo_y}] \
        [expr {$tile_x + $tile_width + $mouth}] [expr {$y1 + $halo_y}]]
}

# The chimney between the SRAM columns carries routing only.
set chimney_x0 [expr {$core_x0 + $sram_width}]
foreach {y0 y1} [list [dict get $row_bottom 0] [expr {[dict get $row_bottom 0] + $sram_height}] \
        [dict get $row_bottom 1] [expr {[dict get $row_bottom 2] + $sram_height}] \
        [dict get $row_bottom 3] [expr {[dict get $row_bottom 3] + $sram_height}]] {
    create_blockage -region [list $chimney_x0 $y0 [expr {$chimney_x0 + $column_gap}] $y1]
}

# SRAM channel mouths, where the channels open into the spine
foreach row {0 2} {
    set y0 [expr {[dict get $row_bottom $row] + $sram_height}]
    set y1 [expr {$y0 + $sram_channel}]
    create_blockage -soft -region [list [expr {$sram_block_x1 - $mouth}] $y0 [expr {$sram_block_x1 + $mouth}] $y1]
}

# Tie cells
# Each tied SRAM input gets its own tie cell beside the pin.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# Pins
# Metal3 on the west and east edges, Metal2 on the south edge, each on a
# track of its layer.
proc place_side_pin {name layer x y} {
    if {$layer eq "Metal3"} {
        set y [expr {0.42 * round($y / 0.42)}]
        set size {1.0 0.2}
    } else {
        set x [expr {0.48 * round($x / 0.48)}]
        set size {0.2 1.0}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# West edge, within the south strip: packets, strobe, fabric clock and reset
set west_pins {fabric_clk fabric_rst_n}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_pins "pkt_data\[$bit\]"
}
lappend west_pins pkt_valid pkt_ready refresh_strobe
set west_pitch [expr {($south_y1 - $core_y0) / ([llength $west_pins] + 1)}]
set position 1
foreach name $west_pins {
    place_side_pin $name Metal3 0 [expr {$core_y0 + $position * $west_pitch}]
    incr position
}

# East edge: code_data at the height of the tile code pin that feeds it, in
# bit order from south to north. code_index and code_valid sit in the middle
# channel of the stack.
set tile_master [[ord::get_db] findMaster bsc_tile]
foreach inst [instances_of bsc_tile] {
    regexp {u_tile\\?\[(\d)\\?\]} [$inst getName] -> lane
    set tile_y [expr {[lindex [$inst getLocation] 1] / 1000.0}]
    set slice [expr {[llength [get_ports code_data*]] / 4}]
    for {set bit 0} {$bit < $slice} {incr bit} {
        set box [[lindex [[$tile_master findMTerm "code_data\[$bit\]"] getMPins] 0] getBBox]
        set y [expr {$tile_y + ([$box yMin] + [$box yMax]) / 2000.0}]
        place_side_pin "code_data\[[expr {$lane * $slice + $bit}]\]" Metal3 $die_width $y
    }
}
set status_pins {}
foreach port [get_ports code_index*] {
    lappend status_pins [get_full_name $port]
}
lappend status_pins code_valid
set middle [expr {$stack_y0 + 2 * $tile_pitch - $tile_channel / 2}]
set status_pitch [expr {$tile_channel / ([llength $status_pins] + 1)}]
set position 0
foreach name [lsort -dictionary $status_pins] {
    place_side_pin $name Metal3 $die_width [expr {$middle + ($position - [llength $status_pins] / 2.0 + 0.5) * $status_pitch}]
    incr position
}

# South edge: core clock and reset below the spine, with the test ports
# beside them. A tile's scan input enters at its south-west corner and its
# scan output leaves at its south-east corner, so the tile chains' outputs
# sit below the aligner column and every other test port below the spine.
# Below the tile stack, where they stood before, the strip under tile 0
# overflowed at global route with the test nets crossing it.
set spine_middle [expr {$sram_block_x1 + $spine_width / 2}]
place_side_pin core_clk Metal2 $spine_middle 0
place_side_pin core_rst_n Metal2 [expr {$spine_middle + 20.0}] 0
set test_pitch [expr {10 * $site_width}]
set tile_chains [llength [instances_of bsc_tile]]
set east_pins {scan_en test_mode}
set west_pins {}
set aligner_pins {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
    lappend east_pins $port
}
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
    regexp {\[(\d+)\]} $port -> chain
    if {$chain < $tile_chains} {
        lappend aligner_pins $port
    } else {
        lappend west_pins $port
    }
}
set position 1
foreach name $east_pins {
    place_side_pin $name Metal2 [expr {$spine_middle + 20.0 + $position * $test_pitch}] 0
    incr position
}
set position 1
foreach name $west_pins {
    place_side_pin $name Metal2 [expr {$spine_middle - $position * $test_pitch}] 0
    incr position
}
set position 1
foreach name $aligner_pins {
    place_side_pin $name Metal2 [expr {$tile_x + $tile_width + $position * $test_pitch}] 0
    incr position
}
if {$spine_middle + 20.0 + [llength $east_pins] * $test_pitch > $tile_x} {
    error "the test ports do not fit below the spine"
}

# Checks
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

read_sdc constraints/bsc_top_func.sdc
source $platform/setRC.tcl
report_stage $build/reports 2_floorplan
write_db $build/2_floorplan.odb
