# Floorplan and scan targets of one level, held against a placed or routed database
#
# Usage: openroad -exit flow/common/check_floorplan.tcl with the environment
# variables LEVEL (bsc_tile or bsc_top), ODB and STAGE (place or final). Every
# item prints PASS, FAIL or PENDING with its figure. An item that misses its
# target fails unless signoff/pending lists it under LEVEL.ITEM, and a listed
# item that passes fails too, since its row must then go.

set level $::env(LEVEL)
set stage $::env(STAGE)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pending rows of our own checks
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*([A-Za-z_]+\.[A-Za-z_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

set passed 0
set failed 0
proc item {name ok figure} {
    global level pending passed failed
    set key $level.$name
    set listed [expr {$key in $pending}]
    if {$ok && !$listed} {
        puts "PASS     $key: $figure"
        incr passed
    } elseif {!$ok && $listed} {
        puts "PENDING  $key: $figure"
        incr passed
    } elseif {$ok} {
        puts "FAIL     $key: $figure, but signoff/pending still lists it"
        incr failed
    } else {
        puts "FAIL     $key: $figure"
        incr failed
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Geometry of the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Pin sides
# Each port's first pin is on one edge: west, east, south or north.
proc pin_side {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {abs($x0 - $die_x0) < 0.01} { return west }
    if {abs($x1 - $die_x1) < 0.01} { return east }
    if {abs($y0 - $die_y0) < 0.01} { return south }
    if {abs($y1 - $die_y1) < 0.01} { return north }
    return inside
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_sides {name patterns side} {
    global block
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                incr count
                if {[pin_side $bterm] ne $side} {
                    lappend wrong "$port ([pin_side $bterm])"
                }
                break
            }
        }
    }
    item $name [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# code_data leaves in bit order from south to north
proc check_bit_order {name bus} {
    global block
    set points {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend points [list $bit [pin_y $bterm]]
        }
    }
    set points [lsort -integer -index 0 $points]
    set out_of_order 0
    foreach one [lrange $points 0 end-1] two [lrange $points 1 end] {
        if {[lindex $two 1] <= [lindex $one 1]} {
            incr out_of_order
        }
    }
    item $name [expr {[llength $points] > 0 && $out_of_order == 0}] \
        "[llength $points] bits of $bus, $out_of_order out of south-to-north order"
}

# Signal and supply layers
proc check_layers {name signal_top supply_layers settings} {
    global block
    set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    set limit [lsearch $order $signal_top]
    set high {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
                if {!$supply && [lsearch $order $layer] > $limit} {
                    lappend high "[$bterm getName] on $layer"
                }
                if {$supply && $layer ni $supply_layers} {
                    lappend high "[$bterm getName] on $layer"
                }
            }
        }
    }
    # The flow's own routing layer settings
    # The route of a metal-only ECO stays below Metal5 on purpose, so that
    # Via4 and the layers above keep the routed database's masks, and it is
    # no stage of the layout flow.
    set routing {}
    foreach path [glob -nocomplain $settings] {
        if {[file tail $path] eq "eco_route.tcl"} continue
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {set_routing_layers\s+.*-signal\s+(\S+)-(\S+)} $line -> low top]} {
                lappend routing $top
            }
        }
        close $file
    }
    set wrong_settings [lsearch -all -inline -not -exact $routing $signal_top]
    item $name [expr {[llength $high] == 0 && [llength $routing] > 0 && [llength $wrong_settings] == 0}] \
        "pins above $signal_top or supply pins off [join $supply_layers /]: [llength $high] [lrange $high 0 3];\
 flow signal layers up to [lsort -unique $routing]"
}

# Every flip-flop is a scan flip-flop, and stitched chains are whole
proc check_scan {name} {
    global block stage
    set plain 0
    set scan 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_sdf} $master]} {
            incr scan
        } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dfbbp|dfbbn|dfrbpn)} $master]} {
            incr plain
        }
    }
    item $name [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain plain flip-flops"

    if {$stage ne "final"} return
    set unstitched 0
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] eq "NULL"} {
                incr unstitched
            }
        }
    }
    item ${name}_stitched [expr {$unstitched == 0}] "$unstitched scan flip-flops with an open scan input"
}

# Standard-cell area and macro outlines
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

if {$level eq "bsc_tile"} {

    # Utilization
    # 58% is the final target. At placement the tree, repair and hold
    # buffers are still to come, so the placed figure must leave them room.
    if {$stage eq "final"} {
        item utilization [expr {abs($utilization - 58.0) <= 1.0}] [format "%.1f%% (target 58%% within 1 point)" $utilization]
    } else {
        item placed_utilization [expr {$utilization >= 45.0 && $utilization <= 58.0}] [format "%.1f%% (45%% to 58%% before the tree)" $utilization]
    }

    check_sides pins_west {cal_data* taper_sum* step_valid row_start seed* col_inc* temperature* core_clk core_rst_n scan_en scan_in} west
    check_sides pins_east {code_data* scan_out} east
    check_bit_order code_order code_data
    check_layers layers Metal4 {Metal5} flow/tile/*.tcl
    check_scan scan

} elseif {$level eq "bsc_top"} {

    # Outline
    set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    item aspect [expr {abs($aspect - 2.5) <= 0.05}] [format "%.3f:1 (%.1f x %.1f um)" $aspect [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
    # Utilization
    # 52% binds the routed top. The routed top at RTL freeze had 25% more
    # cell area than placed (400,220 against 320,262 um2) from the trees,
    # repair, hold buffers and antenna cells, so 52% routed reads 41.6%
    # placed, and the placed figure may lie a point either side of that.
    if {$stage eq "final"} {
        item utilization [expr {abs($utilization - 52.0) <= 1.0}] \
            [format "%.1f%% of the core less the tile and SRAM outlines (target 52%% within 1 point)" $utilization]
    } else {
        item placed_utilization [expr {abs($utilization - 41.6) <= 1.0}] \
            [format "%.1f%% of the core less the tile and SRAM outlines (41.6%% within 1 point before the tree)" $utilization]
    }

    # Macros
    set srams {}
    set tiles {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $name]} {
            lappend srams $inst
        } elseif {$name eq "bsc_tile"} {
            lappend tiles $inst
        }
    }

    # SRAM rows face their channels in pairs: an MX row has its pins on its
    # north edge, and the R0 row above it has them on its south edge.
    set facing 0
    set channels {}
    foreach low $srams {
        if {[$low getOrient] ne "MX"} continue
        set low_box [$low getBBox]
        foreach high $srams {
            set high_box [$high getBBox]
            if {[$high getOrient] eq "R0" && [$high_box xMin] == [$low_box xMin] && [$high_box yMin] > [$low_box yMax]} {
                set gap [um [expr {[$high_box yMin] - [$low_box yMax]}]]
                if {$gap <= 200.0} {
                    incr facing
                    lappend channels [format %.1f $gap]
                }
            }
        }
    }
    item sram_orientation [expr {[llength $srams] == 8 && $facing == 4}] \
        "[llength $srams] SRAMs, $facing MX and R0 pairs facing a channel ([lsort -unique $channels] um)"

    # SRAM block flush with the north and west core edges
    set north 0
    set west 0
    foreach inst $srams {
        set box [$inst getBBox]
        if {abs([um [$box yMax]] - [um [$core yMax]]) < 0.5} { incr north }
        if {abs([um [$box xMin]] - [um [$core xMin]]) < 0.5} { incr west }
    }
    item sram_block [expr {$north == 2 && $west == 4}] "$north SRAMs on the north core edge, $west on the west core edge"

    # Tile stack and channels
    set stack {}
    foreach inst $tiles {
        set box [$inst getBBox]
        lappend stack [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
    }
    set stack [lsort -real -index 0 $stack]
    set widest 0.0
    set columns {}
    foreach one [lrange $stack 0 end-1] two [lrange $stack 1 end] {
        set widest [expr {max($widest, [lindex $two 0] - [lindex $one 1])}]
    }
    foreach tile $stack {
        lappend columns [lindex $tile 2]
    }
    set east_gap [expr {[llength $stack] ? [um [$core xMax]] - [lindex $stack 0 3] : -1}]
    item tile_stack [expr {[llength $stack] == 4 && [llength [lsort -unique $columns]] == 1 && $east_gap <= 200.0}] \
        [format "%d tiles in %d column, %.1f um from the east core edge" [llength $stack] [llength [lsort -unique $columns]] $east_gap]
    item tile_channels [expr {[llength $stack] == 4 && $widest <= 30.0}] [format "widest channel between tiles %.2f um (at most 30)" $widest]

    # Keep-outs
    # No row may run under a macro, and the channel mouths carry blockages.
    set covered 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach inst [concat $srams $tiles] {
            set box [$inst getBBox]
            if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                incr covered
            }
        }
    }
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        }
    }
    item keepouts [expr {$covered == 0 && $soft >= 8}] "$covered rows under macros, $soft soft blockages at channel mouths"

    check_sides pins_west {pkt_* refresh_strobe fabric_clk fabric_rst_n} west
    check_sides pins_east {code_*} east
    check_sides pins_south {core_clk core_rst_n scan_* test_mode} south
    check_bit_order code_order code_data
    check_layers layers Metal5 {TopMetal2 TopMetal1} flow/top/*.tcl
    check_scan scan

} else {
    error "unknown level $level"
}

puts "floorplan $level $stage: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
