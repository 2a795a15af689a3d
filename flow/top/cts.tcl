# bsc_top clock trees and timing repair

source flow/top/load.tcl
source flow/common/reports.tcl

read_db $build/4_1_stitch.odb
read_top_corners
read_sdc constraints/bsc_top_func.sdc
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The SRAM and tile clock pins come off core_clk before the tree is built,
# so that the tree balances the top's registers alone. They are hung on
# branches of their own afterwards, each timed against the registers.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $sram} {
        lappend sram_pins $iterm
    } elseif {[[$inst getMaster] getName] eq "bsc_tile"} {
        lappend tile_pins $iterm
    }
}
if {[llength $sram_pins] != 8 || [llength $tile_pins] != 4} {
    error "cts: core_clk reaches [llength $sram_pins] SRAM and [llength $tile_pins] tile clock pins, not 8 and 4"
}
foreach iterm [concat $sram_pins $tile_pins] {
    $iterm disconnect
}

# Register trees
# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters
# take 8 sinks at most, and buffers stand every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers 100 -buf_list sg13g2_buf_8 -dont_use_dummy_load -repair_clock_nets
report_cts
detailed_placement -max_displacement {2000 400}

set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the rising clock edge at a pin, in ns at one corner, by the
# sign-off procs that the SDC loads. Their path search needs the timing
# brought up to date first.
proc arrival_of {pin corner} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $found core_clk $corner]]
}

proc arrival_at {name corner} {
    return [arrival_of [get_pins $name] $corner]
}

proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_name $other] eq "CLK"} {
            return $other
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# One buffer at a place, from a net to a new net
set buffer_count 0
proc place_buffer {master_name from_net x y} {
    global db block buffer_count
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "clock_branch_$buffer_count"]
    set net [odb::dbNet_create $block "clock_branch_net_$buffer_count"]
    $net setSigType CLOCK
    incr buffer_count
    [$inst findITerm A] connect $from_net
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffers every step along an L from one place to another, upright first
proc branch {from_net x0 y0 x1 y1 {step 250.0}} {
    set net $from_net
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set inst [place_buffer sg13g2_buf_8 $net $x $y]
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# Delay in front of a cell's input, one delay cell a step, until the pin's
# arrival at the slow corner reaches the target. The cell after it restores
# the edge.
proc delay_until {inst pin target} {
    set added 0
    while {[arrival_at $pin slow] < $target - 0.05 && $added < 12} {
        set gap [expr {$target - [arrival_at $pin slow]}]
        if {$gap < 0.15} break
        set cell [expr {$gap > 1.2 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        set input [$inst findITerm A]
        set net [$input getNet]
        lassign [$inst getLocation] x y
        $input disconnect
        set delay [place_buffer $cell $net [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        $input connect [[$delay findITerm X] getNet]
        estimate_parasitics -placement
        incr added
    }
    return $added
}

# Register root
# All that the tree builder hung on the port goes behind one buffer at the
# pin, so that a delay can be put in front of the registers' trees alone.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {[$port_box yMax] / 1000.0 + 4.0}]
set tree_loads [$clock_net getITerms]
set register_root [place_buffer sg13g2_buf_8 $clock_net $port_x $port_y]
set register_net [[$register_root findITerm X] getNet]
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $register_net
}

# Tile branch
# Up the spine beside the tiles' west edges, with a leaf buffer at each
# tile's clock pin.
set tile_leaves {}
set net $clock_net
set trunk_x [expr {[lindex [iterm_xy [lindex $tile_pins 0]] 0] - 12.0}]
set start_x $port_x
set last_y $port_y
set by_height {}
foreach iterm $tile_pins {
    lappend by_height [list [lindex [iterm_xy $iterm] 1] $iterm]
}
foreach entry [lsort -real -index 0 $by_height] {
    set iterm [lindex $entry 1]
    lassign [iterm_xy $iterm] x y
    set net [branch $net $start_x $last_y $trunk_x $y]
    set start_x $trunk_x
    set last_y $y
    set leaf [place_buffer sg13g2_buf_8 $net [expr {$x - 6.0}] $y]
    $iterm connect [[$leaf findITerm X] getNet]
    lappend tile_leaves $leaf $iterm
}

# SRAM branches
# Up the spine along the SRAM block's east edge to each channel, then west
# along it, with a leaf buffer between the two clock pins of each column.
set sram_east 0
foreach inst [instances_of $sram] {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax] / 1000.0)}]
}
set columns {}
foreach iterm $sram_pins {
    lassign [iterm_xy $iterm] x y
    set channel [expr {$y > 600.0 ? "B" : "A"}]
    dict lappend columns [list $channel [format %.2f $x]] $iterm
}
set spine_x [expr {$sram_east + 10.0}]
set sram_leaves {}
set net $clock_net
set last_y $port_y
set start_x $port_x
foreach channel {A B} {
    set ys {}
    dict for {key pins} $columns {
        if {[lindex $key 0] ne $channel} continue
        foreach iterm $pins {
            lappend ys [lindex [iterm_xy $iterm] 1]
        }
    }
    set channel_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set net [branch $net $start_x $last_y $spine_x $channel_y]
    set start_x $spine_x
    set last_y $channel_y
    dict for {key pins} $columns {
        if {[lindex $key 0] ne $channel} continue
        set x [lindex $key 1]
        set column_net [branch $net $spine_x $channel_y [expr {$x + 20.0}] $channel_y]
        set leaf [place_buffer sg13g2_buf_8 $column_net $x $channel_y]
        foreach iterm $pins {
            $iterm connect [[$leaf findITerm X] getNet]
            lappend sram_leaves $leaf $iterm
        }
    }
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# Targets
# The tile's own registers sit 1.354 ns behind its clock pin at the slow
# corner, so the pin runs that much ahead of the top's registers. The SRAM
# clock pins run 1.0 to 1.2 ns ahead, for their 1.05 ns of hold. Where a
# branch cannot be that early, the registers' trees get the delay instead.
# A delay step stops up to 0.15 ns short of its target, so the SRAM target
# is 1.05 ns ahead. At 1.2 the pins came out 1.3 to 1.45 ns ahead of their
# address registers.
set tile_insertion 1.354
set sram_advance 1.0
set sram_target 1.05
set register_mean [mean_clock_arrival core_clk slow]
set latest 0.0
foreach {leaf iterm} $tile_leaves {
    set latest [expr {max($latest, [arrival_at [iterm_name $iterm] slow] + $tile_insertion)}]
}
foreach {leaf iterm} $sram_leaves {
    set latest [expr {max($latest, [arrival_at [iterm_name $iterm] slow] + $sram_advance)}]
}
puts [format "cts: registers' mean arrival %.3f ns at slow, the macro branches need %.3f ns" $register_mean $latest]
if {$latest > $register_mean} {
    set root_pin [iterm_name [lindex $tree_loads 0]]
    set added [delay_until $register_root $root_pin [expr {[arrival_at $root_pin slow] + $latest - $register_mean}]]
    set register_mean [mean_clock_arrival core_clk slow]
    puts [format "cts: %d delay cells in front of the registers' trees, mean arrival %.3f ns" $added $register_mean]
}
foreach {leaf iterm} $tile_leaves {
    delay_until $leaf [iterm_name $iterm] [expr {$register_mean - $tile_insertion}]
}
set done {}
foreach {leaf iterm} $sram_leaves {
    if {[dict exists $done $leaf]} continue
    dict set done $leaf 1
    delay_until $leaf [iterm_name $iterm] [expr {$register_mean - $sram_target}]
}

detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
write_db $build/4_2_cts_tree.odb

# Clock figures
set clock_file $build/reports/4_2_cts_clock.rpt
tee -file $clock_file "report_clock_latency -scenes slow -digits 3"
tee -append -file $clock_file "report_clock_latency -scenes fast -digits 3"
tee -append -file $clock_file "report_clock_skew -setup -scenes slow -digits 3"
tee -append -file $clock_file "report_clock_skew -hold -scenes fast -digits 3"

# Macro clock arrivals against the registers
proc macro_clock_report {title} {
    global tile_leaves sram_leaves tile_insertion
    set lines {}
    foreach corner {slow fast} {
        set mean [mean_clock_arrival core_clk $corner]
        lappend lines [format "cts: %s, %s corner, registers' mean arrival %.3f ns" $title $corner $mean]
        foreach {leaf iterm} $tile_leaves {
            lappend lines [format "cts:   %s %.3f ns, %.3f ahead" [iterm_name $iterm] \
                [arrival_at [iterm_name $iterm] $corner] [expr {$mean - [arrival_at [iterm_name $iterm] $corner]}]]
        }
        foreach {leaf iterm} $sram_leaves {
            set pin [iterm_name $iterm]
            set inst [[$iterm getInst] getName]
            # Every path end is read before the next timing update, which
            # would leave the paths found here dangling.
            set launch_pins {}
            foreach path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $inst/A_ADDR*] \
                    -group_path_count 100 -endpoint_path_count 1] {
                lappend launch_pins [clock_pin_of [get_property $path startpoint]]
            }
            set capture_pins {}
            foreach path [find_timing_paths -path_delay max -scenes $corner -through [get_pins $inst/A_DOUT*] \
                    -group_path_count 100 -endpoint_path_count 1] {
                lappend capture_pins [clock_pin_of [get_property $path endpoint]]
            }
            set feeders {}
            foreach clock_pin $launch_pins {
                if {$clock_pin ne ""} {
                    lappend feeders [arrival_of $clock_pin $corner]
                }
            }
            set captures {}
            foreach clock_pin $capture_pins {
                if {$clock_pin ne ""} {
                    lappend captures [arrival_of $clock_pin $corner]
                }
            }
            set feed [expr {[llength $feeders] ? [tcl::mathop::+ {*}$feeders] / [llength $feeders] : 0.0}]
            set capture [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : 0.0}]
            set here [arrival_at $pin $corner]
            lappend lines [format "cts:   %s %.3f ns, %.3f ahead of its %d address registers, %.3f ahead of its %d capture registers" \
                $pin $here [expr {$feed - $here}] [llength $feeders] [expr {$capture - $here}] [llength $captures]]
        }
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

proc sram_hold {title} {
    global sram
    foreach corner {slow fast} {
        set worst 1e9
        foreach inst [instances_of $sram] {
            set name [$inst getName]
            # One pin group a search: find_timing_paths fails on the list of all.
            foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {
                foreach path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $name/$pattern] \
                        -group_path_count 100 -endpoint_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
            }
        }
        puts [format "cts: %s, hold at the SRAM inputs, %s corner, worst %.3f ns" $title $corner $worst]
    }
}

macro_clock_report "tree"
sram_hold "tree"
report_stage $build/reports 4_2_cts_tree

# Timing repair
# scan_en is set free for design rules, which gives it its buffer tree,
# and for hold, so that the shift paths through the SCD pins are repaired
# in this mode too. Setup is repaired with scan_en held, as in both modes:
# free, its input budget and tree failed by 9.4 ns and took all of setup
# repair. Setup is repaired to a margin of 0.3 ns, because global route
# reads worse than this estimate.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {2000 400}
check_placement -verbose
connect_supplies

# Reports
estimate_parasitics -placement
macro_clock_report "repaired"
sram_hold "repaired"
report_stage $build/reports 4_2_cts
write_db $build/4_2_cts.odb
