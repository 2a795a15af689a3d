# bsc_top scan swap, power grid and placement

source flow/top/load.tcl
source flow/common/reports.tcl
source flow/common/scan_swap.tcl

read_db $build/2_floorplan.odb
read_top_corners
source $platform/setRC.tcl
set block [ord::get_db_block]

# The platform's list of cells that repair must not add. Clock gates come
# only from the RTL.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan flip-flops
# The swap runs before the grid, since scan_replace and later edits of the
# flops have crashed on a built grid in this kit. The chains are stitched
# after placement.
set swapped [swap_scan_flops $scan_twins [[$block findBTerm scan_en] getNet]]
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "$plain plain flip-flops are left"
}
puts "top: $swapped flip-flops swapped for scan flip-flops"

# The constraints are read only now, because the swap makes new instances
# and exceptions on the old ones would be gone with them.
read_sdc constraints/bsc_top_func.sdc
report_stage $build/reports 3_1_scan
write_db $build/3_1_scan.odb

# Power grid
source flow/top/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# No TopMetal2 shape may be wider than 5 um, so that the kit's TM2.bR never
# applies.
set widest 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                set widest [expr {max($widest, min([$box getDX], [$box getDY]))}]
            }
        }
    }
}
puts [format "top: widest TopMetal2 shape %.2f um" [expr {$widest / 1000.0}]]
if {$widest > 5000} {
    error "a TopMetal2 shape is wider than 5 um"
}
# Routing blockages over the SRAMs
# The SRAM's abstract draws its Metal2 to Metal4 shapes one by one, and the
# global router sent a few thousand wires through the gaps between them,
# which the detailed router could not finish. Each SRAM is blocked whole on
# those layers, except a strip of 1 um along its pin edge, so only Metal5
# crosses it. The grid is built first, since pdngen leaves out vias that
# meet a blockage.
set tech [[ord::get_db] getTech]
set pin_clearance [ord::microns_to_dbu 1.0]
foreach inst [instances_of $sram] {
    set box [$inst getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$inst getOrient] eq "MX"} {
        set y1 [expr {$y1 - $pin_clearance}]
    } else {
        set y0 [expr {$y0 + $pin_clearance}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
}
puts "top: [llength [instances_of $sram]] SRAMs blocked on Metal2 to Metal4"
write_db $build/3_2_pdn.odb

# Global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Placement guides
# Global placement counts wire length as if nets could cross the SRAM block
# and the tiles, which they cannot. Some groups are therefore guided: each
# lane's row seeds and lane bus registers into the spine beside their tile,
# and the decoder and taper table, whose outputs go up the spine, to the
# east end of the south strip. A group keeps the order of its first global
# placement but is spread evenly over its box: its cells are cut by x into
# columns of equal count, and each column is spread over the box's height
# by y. Mapping the first placement's outline into the box kept its shape,
# a dense wedge against each tile's pins, and the global router overflowed
# there. The group is held while a second pass places the rest around it.
# Regions are not used, since global placement diverged with them here
# (GPL-0305) and detailed placement then found no room for other cells
# that had landed inside them.
set guided {}
proc guide_into {name members x0 y0 x1 y1} {
    global guided
    set width [expr {$x1 - $x0 - 20.0}]
    set height [expr {$y1 - $y0 - 4.0}]
    set count [llength $members]
    set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]

    set by_x [lsort -real -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set x [expr {$x0 + $width * ($column + 0.5) / $columns}]
        set rank 0
        foreach entry [lsort -real -index 2 $part] {
            set inst [lindex $entry 0]
            set y [expr {$y0 + $height * ($rank + 0.5) / [llength $part]}]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            lappend guided $inst
            incr rank
        }
    }
    puts [format "top: %s %.1f %.1f %.1f %.1f holds %d cells in %d columns" $name $x0 $y0 $x1 $y1 $count $columns]
}

proc cells_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Spine geometry from the macros
set mouth 20.0
set halo_y 3.78
set sram_east 0
set sram_south 1e9
foreach inst [instances_of $sram] {
    set box [$inst getBBox]
    set sram_east [expr {max($sram_east, [$box xMax] / 1000.0)}]
    set sram_south [expr {min($sram_south, [$box yMin] / 1000.0)}]
}
set core_south [expr {[[$block getCoreArea] yMin] / 1000.0}]
foreach tile [instances_of bsc_tile] {
    regexp {u_tile\\?\[(\d)\\?\]} [$tile getName] -> lane
    set box [$tile getBBox]
    set members [concat [cells_named "g_lane\\\[$lane\\\].u_row_seed/*"] \
        [cells_named "g_lane\\\[$lane\\\].u_sram_feeder/cal_data*"]]
    guide_into spine_lane$lane $members [expr {$sram_east + $mouth}] [expr {[$box yMin] / 1000.0 + $halo_y}] \
        [expr {[$box xMin] / 1000.0 - $mouth}] [expr {[$box yMax] / 1000.0 - $halo_y}]
}

# The decoder, which writes into every SRAM channel, goes to the corner at
# the foot of the spine, and the taper table west of it. The FIFO keeps the
# west end by the packet pins. Each box takes the share of the strip's width
# that its cells have of the strip's cells, so the strip fills evenly.
proc cell_area {instances} {
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}
set strip_top [expr {$sram_south - $halo_y}]
set strip_bottom [expr {$core_south + $halo_y}]
set sram_west [expr {[[$block getCoreArea] xMin] / 1000.0}]
set decoder_cells [cells_named u_pkt_decoder/*]
set taper_cells [cells_named u_taper_table/*]
set strip_area 0.0
foreach unit {u_pkt_fifo u_pkt_decoder u_refresh_ctrl u_taper_table u_core_reset_sync u_fabric_reset_sync} {
    set strip_area [expr {$strip_area + [cell_area [cells_named $unit/*]]}]
}
set strip_density [expr {$strip_area / ($sram_east - $sram_west) / ($strip_top - $strip_bottom)}]
set corner_width [expr {[cell_area $decoder_cells] / $strip_density / ($strip_top - $strip_bottom)}]
set taper_width [expr {[cell_area $taper_cells] / $strip_density / ($strip_top - $strip_bottom)}]
puts [format "top: south strip cells %.0f um2 at %.1f%% of the strip" $strip_area [expr {100 * $strip_density}]]
guide_into spine_corner $decoder_cells [expr {$sram_east - $corner_width}] $strip_bottom $sram_east $strip_top
guide_into taper $taper_cells [expr {$sram_east - $corner_width - $taper_width}] $strip_bottom \
    [expr {$sram_east - $corner_width}] $strip_top

# Second pass around the guided groups, then legal places before repair
global_placement -incremental -density 0.60 -pad_left 1 -pad_right 1
foreach inst $guided {
    $inst setPlacementStatus PLACED
}
# A buffer that timing-driven placement adds can land far from any free
# site, and one did beyond the default reach (DPL-0036).
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_stage $build/reports 3_3_global
write_db $build/3_3_global.odb

# Design rules and setup
# Hold is left to the clock tree stage, where the SRAM clocks run early.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
global_connect
estimate_parasitics -placement
report_stage $build/reports 3_4_repair
write_db $build/3_4_repair.odb

# Detailed placement
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_stage $build/reports 3_place

# Hold at the fast corner
# The SRAM inputs need their hold from the early SRAM clock, which the clock
# tree stage sets, so their misses are counted apart from the rest.
set hold_file $build/reports/3_place_hold.rpt
report_checks -path_delay min -scenes fast -format end -slack_max 0 -digits 3 \
    -group_path_count 100000 -endpoint_path_count 1 > $hold_file
set sram_misses 0
set other_misses 0
set sram_worst 0.0
set other_worst 0.0
set file [open $hold_file]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?\S+\s+\S+\s+(-[0-9.]+)} $line -> pin slack]} continue
    if {[regexp {/A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin]} {
        incr sram_misses
        set sram_worst [expr {min($sram_worst, $slack)}]
    } else {
        incr other_misses
        set other_worst [expr {min($other_worst, $slack)}]
    }
}
close $file
puts [format "top: hold at fast, %d SRAM inputs down to %.3f ns, %d other endpoints down to %.3f ns" \
    $sram_misses $sram_worst $other_misses $other_worst]
puts "top: the tile's arcs come from its routed views, with its propagated clock and extracted parasitics"

# Utilization
# The top's own standard cells over the core less the outlines of the
# tiles and SRAMs.
set own_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set own_area [expr {$own_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
puts [format "top: own cells %.0f um2 over %.0f um2 of core less %.0f um2 of macros, utilization %.1f%%" \
    $own_area $core_area $macro_area [expr {100.0 * $own_area / ($core_area - $macro_area)}]]
write_db $build/3_place.odb

# Picture
# The supply nets are left out, since the rails would hide every cell.
file mkdir $build/images
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/images/3_place.png

# Congestion
# One global route with the global route stage's layers and adjustments
# shows whether the spine and the channels have the tracks they need. Its
# database is not kept.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set congestion_file $build/reports/3_place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_file -verbose

# Overflow by area of the floorplan
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
set areas {}
foreach inst [instances_of bsc_tile] {
    set box [$inst getBBox]
    lappend areas tiles [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set tile_west [expr {[[[lindex [instances_of bsc_tile] 0] getBBox] xMin] / 1000.0}]
set sram_height [expr {[[[ord::get_db] findMaster $sram] getHeight] / 1000.0}]
set rows [lsort -real -unique [lmap inst [instances_of $sram] {expr {[[$inst getBBox] yMin] / 1000.0}}]]
lassign $rows row0 row1 row2 row3
lappend areas "channel A" [list 0 [expr {$row0 + $sram_height}] $sram_east $row1]
lappend areas "channel B" [list 0 [expr {$row2 + $sram_height}] $sram_east $row3]
lappend areas "SRAM block" [list 0 $sram_south $sram_east 1e9]
lappend areas "south strip" [list 0 0 $sram_east $sram_south]
lappend areas spine [list $sram_east 0 $tile_west 1e9]
# The router writes the report only where it leaves overflow.
if {![file exists $congestion_file]} {
    set file [open $congestion_file w]
    puts $file "global route left no overflow"
    close $file
}
set file [open $congestion_file]
set text [read $file]
close $file
set overflow {}
foreach {- amount x y} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\)} $text] {
    set where "aligner and tile channels"
    foreach {name box} $areas {
        if {[inside $x $y $box]} {
            set where $name
            break
        }
    }
    dict incr overflow $where $amount
}
foreach where {spine "channel A" "channel B" "south strip" "SRAM block" tiles "aligner and tile channels"} {
    puts [format "top: global route overflow in %s: %d" $where [expr {[dict exists $overflow $where] ? [dict get $overflow $where] : 0}]]
}
