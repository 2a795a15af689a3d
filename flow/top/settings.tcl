# Floorplan sizes of the top, derived from the linked netlist and the views

set site_width 0.48
set row_height 3.78
set track_pitch 0.48
set aspect 2.5

# Margins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Growth of the top's own cells
# A plain flip-flop grows by 14.5 um2 when it becomes a scan flip-flop, and
# the clock tree, repair, hold buffers and antenna cells add about 20%.
set scan_growth [expr {(16.80 - 12.96) * $row_height}]
set growth 1.20

proc placed_area {instances} {
    global scan_growth growth
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
            set area [expr {$area + $scan_growth}]
        }
    }
    return [expr {$growth * $area}]
}

# Cells whose name, read without the netlist's escapes, matches the pattern
proc units_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Macros
lassign [master_size $sram] sram_width sram_height
lassign [master_size bsc_tile] tile_width tile_height

# Keep-outs around macros, one row at the SRAM pin edges and ten sites at
# the sides, so that the Metal2 pins have room to escape.
set halo_x [expr {10 * $site_width}]
set halo_y $row_height

# SRAM block
# The two columns stand 125 sites (60 um) apart. The gap is a chimney
# through the block for the nets that join the south strip and the two
# SRAM channels, which would otherwise go round by the spine: the write
# bus, which reaches all eight halves, the read address and step control,
# and the reset, clock and scan nets. The placed design has about 190 such
# nets, and at half of the Metal2 tracks and 85% of the Metal4 tracks they
# need about 60 um. With a 20 um chimney the global router left some 3,700
# of overflow on wires sent straight across the SRAMs.
#
# Each SRAM channel holds, for its two lanes, the input registers,
# captures, capture gates, half selects and tie cells of four SRAMs, and
# the lane bus registers go to the spine. At 50% density along the block's
# width that gives 14 rows. The channel also carries both lanes' 64-bit
# buses east past the pin fields of the east SRAMs, and there a channel of
# 14 rows and two of halo overflowed at global route by up to 5 of its 23
# tracks in a router cell, so the channel gets 30% more rows than its cells
# need, besides a row of halo on each pin edge.
set column_gap [expr {125 * $site_width}]
set sram_block_width [expr {2 * $sram_width + $column_gap}]
set feeder_cells {}
foreach inst [units_matching {g_lane*u_sram_feeder/*}] {
    if {![string match {*u_sram_feeder/cal_data*} [$inst getName]]} {
        lappend feeder_cells $inst
    }
}
# One tie cell is placed beside each tied SRAM pin: 143 BIST inputs and A_DLY.
set tie_area [expr {8 * 144 * 1.92 * $row_height}]
set channel_cell_area [expr {([placed_area $feeder_cells] + $tie_area) / 2}]
set channel_density 0.50
set sram_channel [expr {[snap_up [expr {1.3 * $channel_cell_area / $channel_density / $sram_block_width}] $row_height] + 2 * $halo_y}]
set sram_block_height [expr {4 * $sram_height + 2 * $sram_channel}]

# South strip
# The FIFO, the decoder, the refresh control and the taper table lie under
# the SRAM block, at 60% of the strip after the scan swap. At 72.5% the
# global route overflowed by about 250 edges in the strip and by a few
# thousand more where it spilled over the SRAMs above, and at 59% it routed
# clean. One row of halo lies on each side.
set south_units {u_pkt_fifo u_pkt_decoder u_refresh_ctrl u_taper_table u_core_reset_sync u_fabric_reset_sync}
set south_cells {}
foreach unit $south_units {
    set south_cells [concat $south_cells [units_matching $unit/*]]
}
set south_need [expr {[placed_area $south_cells] / $growth / 0.60 / $sram_block_width + 2 * $halo_y}]

# Tile stack
# The core is as tall as the SRAM block and the south strip need, in whole
# rows, and the tiles share the rows that they leave as channels. The
# channels carry routing only (code_index and code_valid from the aligner's
# middle, and the tiles' scan and reset nets), so any width up to the 30 um
# limit serves them, and spare rows go north and south of the stack.
set tile_rows [expr {round($tile_height / $row_height)}]
set core_rows [expr {int(ceil(($sram_block_height + $south_need) / $row_height - 1e-9))}]
set channel_rows [expr {min(($core_rows - 4 * $tile_rows) / 3, int(30.0 / $row_height))}]
if {$channel_rows < 1} {
    error "the tiles leave no row for their channels in a core of $core_rows rows"
}
set tile_channel [expr {$channel_rows * $row_height}]
set stack_height [expr {4 * $tile_height + 3 * $tile_channel}]
set core_height [expr {$core_rows * $row_height}]
set south_height [expr {$core_height - $sram_block_height}]

# Spine
# Nothing crosses the SRAM block or a tile on Metal1 to Metal4, so every net
# between the south strip and the lanes runs up the spine. At half of the
# Metal2 and Metal4 tracks that needs one track pitch of width per net. The
# spine also holds the row seeds and lane bus registers, whose own wiring
# takes the same tracks. At 50% density (171.5 um) the placed design's
# global route overflowed by 786 edges in the spine and by some 5,000 more
# where its nets spilled over the tiles and SRAMs, and at about 38%
# (222.4 um) it routed clean, so the cells are taken at 40%.
set spine_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
        set unit [lindex [split [[$iterm getInst] getName] /] 0]
        if {$unit in $south_units} {
            set south 1
        } else {
            set north 1
        }
    }
    if {$south && $north} {
        incr spine_nets
    }
}
set spine_routing [expr {$spine_nets * $track_pitch / (2 * 0.5)}]
set spine_cells [concat [units_matching {g_lane*u_row_seed/*}] [units_matching {g_lane*u_sram_feeder/cal_data*}]]
set spine_placement [expr {[placed_area $spine_cells] / 0.4 / $core_height}]
set spine_minimum [snap_up [expr {max($spine_routing, $spine_placement)}] $site_width]

# Aligner column
# The aligner's registers at 50% density over the height of the stack.
set aligner_width [snap_up [expr {[placed_area [units_matching {u_output_aligner/*}]] / 0.5 / $core_height + 2 * $halo_x}] $site_width]

# Outline
# The height comes from the SRAM block and the south strip. At 2.5:1 the
# width is more than the SRAM block, the spine, the tiles and the aligner
# need, and the spine takes what is left over.
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $margin_x}]
set spine_width [expr {$core_width - $sram_block_width - $tile_width - $aligner_width}]
if {$spine_width < $spine_minimum} {
    error [format "a spine of %.1f um is narrower than the %.1f um that it needs" $spine_width $spine_minimum]
}

puts [format "top: die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "top: tiles %.2f x %.2f um, channels %.2f um, stack %.2f um" \
    $tile_width $tile_height $tile_channel $stack_height]
puts [format "top: SRAM block %.2f x %.2f um, SRAM channels %.2f um for %.0f um2 each" \
    $sram_block_width $sram_block_height $sram_channel $channel_cell_area]
puts [format "top: south strip %.2f um high, needs %.2f um" $south_height $south_need]
puts [format "top: spine %.2f um, needs %.2f um (%d nets %.1f um, cells %.1f um)" \
    $spine_width $spine_minimum $spine_nets $spine_routing $spine_placement]
puts [format "top: aligner column %.2f um" $aligner_width]
