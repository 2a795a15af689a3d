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

# Floorplan
# Every place of the tree comes from the macros, the core and the clock
# port, so that the tree follows the floorplan when it changes.
proc bounds {instances} {
    set boxes {}
    foreach inst $instances {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
    return $boxes
}

# Gaps between the rows of a stack of boxes, as {bottom top} pairs
proc gaps {boxes} {
    set rows {}
    foreach box [lsort -real -index 1 $boxes] {
        lassign $box - bottom - top
        if {[llength $rows] && $bottom <= [lindex $rows end 1] + 0.01} {
            lset rows end 1 [expr {max([lindex $rows end 1], $top)}]
        } else {
            lappend rows [list $bottom $top]
        }
    }
    set found {}
    for {set i 1} {$i < [llength $rows]} {incr i} {
        lappend found [list [lindex $rows [expr {$i - 1}] 1] [lindex $rows $i 0]]
    }
    return $found
}

proc column {boxes index} {
    return [lmap box $boxes {lindex $box $index}]
}

set sram_boxes [bounds [instances_of $sram]]
set tile_boxes [bounds [instances_of bsc_tile]]
if {[llength $sram_boxes] != 8 || [llength $tile_boxes] != 4} {
    error "cts: [llength $sram_boxes] SRAMs and [llength $tile_boxes] tiles found, not 8 and 4"
}
set sram_south [tcl::mathfunc::min {*}[column $sram_boxes 1]]
set sram_east [tcl::mathfunc::max {*}[column $sram_boxes 2]]
set tile_west [tcl::mathfunc::min {*}[column $tile_boxes 0]]
set tile_east [tcl::mathfunc::max {*}[column $tile_boxes 2]]
set sram_channels [gaps $sram_boxes]
set tile_channels [gaps $tile_boxes]

# The chimney between the SRAM columns splits the block into a west and
# an east half.
set column_edges [lsort -real -unique [column $sram_boxes 2]]
set sram_split [expr {([lindex $column_edges 0] + [lindex [lsort -real -unique [column $sram_boxes 0]] end]) / 2}]

set spine_x [expr {($sram_east + $tile_west) / 2}]
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {[$port_box yMax] / 1000.0 + 4.0}]
puts [format "cts: spine %.1f to %.1f um, trunk at x %.1f, %d SRAM channels, %d tile channels, SRAM halves split at x %.1f" \
    $sram_east $tile_west $spine_x [llength $sram_channels] [llength $tile_channels] $sram_split]

# Macro clock pins
# The SRAM and tile clock pins come off core_clk before the tree is built.
# Each gets a branch of its own from the trunk.
set clock_net [$clock_port getNet]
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
    set inst [odb::dbInst_create $block $master "clock_trunk_$buffer_count"]
    set net [odb::dbNet_create $block "clock_trunk_net_$buffer_count"]
    $net setSigType CLOCK
    incr buffer_count
    [$inst findITerm A] connect $from_net
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Sink groups
# The registers and clock gates on core_clk are grouped by the part of the
# floorplan that holds them: the south strip and each SRAM channel, each
# split at the chimney, the spine and the aligner column, each split at
# the tiles' heights. Cells in the chimney between SRAM rows join the
# nearest channel or the strip. Each group gets a tap buffer at its centre,
# and the tree builder puts a tree under every tap. The clock gates of a
# group get a tap of their own, because the tree builder does not balance
# gated registers against free ones: with one tap each, the gated
# registers came out 0.23 ns later at the slow corner.
proc nearest {value centres} {
    set best 0
    for {set i 1} {$i < [llength $centres]} {incr i} {
        if {abs($value - [lindex $centres $i]) < abs($value - [lindex $centres $best])} {
            set best $i
        }
    }
    return $best
}

set tile_rows [lsort -real [lmap box $tile_boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
set strip_centres [list [expr {$sram_south / 2}]]
foreach gap $sram_channels {
    lappend strip_centres [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
}
set groups [dict create]
foreach iterm [$clock_net getITerms] {
    lassign [iterm_xy $iterm] x y
    if {$x >= $tile_east} {
        set key "aligner [nearest $y $tile_rows]"
    } elseif {$x >= $sram_east} {
        set key "spine [nearest $y $tile_rows]"
    } else {
        set strip [expr {$y < $sram_south ? 0 : [nearest $y $strip_centres]}]
        set key "[expr {$strip == 0 ? "south" : "channel $strip"}] [expr {$x < $sram_split ? "west" : "east"}]"
    }
    append key [expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? " gates" : " free"}]
    dict lappend groups $key $iterm
}

# The taps hang on the port net until the trunk is built.
set taps {}
foreach {key iterms} $groups {
    set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap [place_buffer sg13g2_buf_8 $clock_net $x $y]
    set tap_net [[$tap findITerm X] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend taps [list $key $tap $x $y [llength $iterms]]
}
foreach entry $taps {
    puts [format "cts: group %-16s %4d sinks, tap at %.1f %.1f" [lindex $entry 0] [lindex $entry 4] [lindex $entry 2] [lindex $entry 3]]
}

# Tap and gated trees
# With -clk_nets the tree builder buffers only the listed nets, so that the
# trunk and its branches stay as placed. A gated clock gets a tree only if
# its net is listed, so every clock gate's output is. fabric_clk keeps the
# stock tree from its port. The kit's fanout limit of 8 holds on clock nets
# too, so the leaf clusters take 8 sinks at most.
set tree_roots [lmap entry $taps {[[[lindex $entry 1] findITerm X] getNet] getName}]
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_roots [$gated getName]
        }
    }
}
lappend tree_roots [[[$block findBTerm fabric_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_roots] -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers 100 -buf_list sg13g2_buf_8 -dont_use_dummy_load -repair_clock_nets
report_cts

# Fanout of the tree's own buffers
# Where the H-tree leaves out the buffers of its middle levels, one buffer
# drives up to 16 others, over the kit's limit of 8 (the south-east group
# with 185 sinks). Each such buffer gets clones beside it on the same input,
# and its loads are shared out by position along their longer side, so
# that every load keeps the same number of stages.
set clones 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set parts [expr {int(ceil([llength $loads] / 8.0))}]
    if {$parts < 2} continue
    set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_xy $iterm] $axis]}]] {lindex $entry 0}]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    for {set part 1} {$part < $parts} {incr part} {
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$part"]
        set net [odb::dbNet_create $block "[$output getName]_split_$part"]
        $net setSigType CLOCK
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $net
        set first [expr {$part * [llength $sorted] / $parts}]
        set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
        foreach iterm [lrange $sorted $first $last] {
            $iterm disconnect
            $iterm connect $net
        }
        incr clones
    }
}
puts "cts: $clones tree buffers cloned for fanout"

# Leaf buffers
# A tree buffer whose loads are all register clock pins drives at most 8
# of them over a short cluster, which sg13g2_buf_4 does at half the
# energy of sg13g2_buf_8. Every leaf is swapped alike, so the leaves move
# by about the same delay and the balance below takes it up. The tree
# builder's upper levels keep sg13g2_buf_8: with sg13g2_buf_4 there too,
# the spread at the slow corner rose from 0.455 to 0.500 ns.
set leaf_master [$db findMaster sg13g2_buf_4]
set leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set registers [lmap iterm $loads {
        set master [[$iterm getInst] getMaster]
        expr {[$master isSequential] && ![string match *lgcp* [$master getName]] ? $iterm : [continue]}
    }]
    if {[llength $loads] && [llength $registers] == [llength $loads]} {
        $inst swapMaster $leaf_master
        incr leaves
    }
}
puts "cts: $leaves leaf buffers on sg13g2_buf_4"
detailed_placement -max_displacement {2000 400}

set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the rising clock edge at a pin, in ns at one corner, midway
# between early and late, by the sign-off procs that the SDC loads. Their
# path search needs the timing brought up to date first.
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

# Register clock pins under a net, through clock buffers and gates
proc registers_under {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *lgcp* [$master getName]] || [string match sg13g2_buf* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found [iterm_name $iterm]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion of the tile's own tree
# The tile's Liberty view of each corner gives its clock tree path from
# the clock pin to its earliest and latest register. The tree balances the
# midpoint against the top's registers.
proc tile_insertion {corner} {
    global tile_views
    set file [open $tile_views/bsc_tile_$corner.lib]
    set text [read $file]
    close $file
    set times {}
    foreach side {min max} {
        set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)\"\\)"
        if {![regexp $pattern $text -> time]} {
            error "cts: $tile_views/bsc_tile_$corner.lib gives no ${side}_clock_tree_path"
        }
        lappend times $time
    }
    return $times
}
set insertion [dict create]
foreach corner {slow fast} {
    dict set insertion $corner [tile_insertion $corner]
}
set tile_mid [mean [dict get $insertion slow]]

# SRAM clock pins run this far ahead of the registers, for their hold
set sram_advance 1.0

# Registers under each tap, through its tree and gates
set tap_registers [dict create]
foreach entry $taps {
    lassign $entry key tap
    dict set tap_registers $key [registers_under [[$tap findITerm X] getNet]]
}

# Branch ends
# Every tap, tile clock pin and pair of SRAM clock pins ends a branch,
# with its route from the trunk and what lies behind it.
set branches {}
foreach entry $taps {
    lassign $entry key tap x y
    if {[lindex $key 0] eq "aligner"} {
        # Into the aligner column through the tile channel nearest the tap
        set centres [lmap gap $tile_channels {expr {([lindex $gap 0] + [lindex $gap 1]) / 2}}]
        set channel_y [lindex $centres [nearest $y $centres]]
        set route [list $spine_x $channel_y $x $channel_y $x $y]
    } else {
        set route [list $spine_x $y $x $y]
    }
    lappend branches [list "tap $key" [$tap findITerm A] $route 0.0 [dict get $tap_registers $key]]
}
foreach iterm $tile_pins {
    lassign [iterm_xy $iterm] x y
    lappend branches [list "tile [[$iterm getInst] getName]" $iterm [list $spine_x $y [expr {$x - 6.0}] $y] $tile_mid]
}
# One leaf buffer serves the two SRAM clock pins that face each other
# across a channel.
set sram_pairs [dict create]
foreach iterm $sram_pins {
    lassign [iterm_xy $iterm] x y
    set channel [expr {[nearest $y $strip_centres]}]
    dict lappend sram_pairs [list $channel [format %.1f $x]] $iterm
}
dict for {key iterms} $sram_pairs {
    lassign $key channel x
    set y [lindex $strip_centres $channel]
    lappend branches [list "sram $key" $iterms [list $spine_x $y $x $y] $sram_advance]
}

# Trunk
# A chain of buffers from the clock port up the spine, one every step, to
# the height of the highest branch. The trunk takes the strongest buffer,
# since every branch waits on it.
set step 150.0
set top_y [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2 1}]]
foreach entry $taps {
    [[lindex $entry 1] findITerm A] disconnect
}
set root [place_buffer sg13g2_buf_16 $clock_net $port_x $port_y]
set net [[$root findITerm X] getNet]
set y $port_y
set trunk_nets [list [list $y $net]]
while {$y < $top_y} {
    set y [expr {min($top_y, $y + $step)}]
    set inst [place_buffer sg13g2_buf_16 $net $spine_x $y]
    set net [[$inst findITerm X] getNet]
    lappend trunk_nets [list $y $net]
}

# The trunk net that passes a height, from the buffer at or below it. A
# trunk net stays within the kit's fanout of 8, so a branch that finds its
# net full leaves from the one below.
proc trunk_net_at {y} {
    global trunk_nets
    set found ""
    foreach entry $trunk_nets {
        set net [lindex $entry 1]
        if {[lindex $entry 0] <= $y + 1.0 && [llength [$net getITerms]] < 8} {
            set found $net
        }
    }
    if {$found eq ""} {
        error "cts: no trunk net below [format %.1f $y] um has room for another branch"
    }
    return $found
}

# Branches
# Each branch leaves the trunk at its own height and runs along its
# corridor with repeaters spread evenly over its length, one for every
# step. It ends in a leaf buffer at a macro clock pin, or at a tap.
# Branches are balanced by a chain of delay buffers just ahead of the
# leaf, which the arrival targets set.
#
# The delay chain is made of sg13g2_buf_2, which takes about a quarter of
# the energy of sg13g2_buf_8 for the same delay. Its delay scales with the
# corner within 3% of the sg13g2_buf_8 stages, so the branches stay
# balanced at the fast corner too. With a sg13g2_buf_8 for every stage of
# delay, as in release 1.2, 317 of the 471 branch buffers were there only
# for their delay.
#
# The repeaters keep the trunk's step. At 300 um the first repeater of a
# branch into an SRAM channel lay deep in the channel, and the trunk nets
# that reach it came out of global route at 1.0 to 1.3 pF, with 0.67 ns
# of wire delay on one of them.
set delay_cell sg13g2_buf_2
proc route_length {route} {
    set length 0.0
    for {set i 2} {$i < [llength $route]} {incr i 2} {
        set length [expr {$length + abs([lindex $route $i] - [lindex $route $i-2]) + abs([lindex $route $i+1] - [lindex $route $i-1])}]
    }
    return $length
}

proc point_along {route distance} {
    for {set i 2} {$i < [llength $route]} {incr i 2} {
        lassign [lrange $route $i-2 $i+1] x0 y0 x1 y1
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $piece || $i + 2 >= [llength $route]} {
            set share [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $piece}]
    }
}

proc build_branch {branch count delays} {
    global delay_cell
    lassign $branch name ends route
    set length [route_length $route]
    set net [trunk_net_at [lindex $route 1]]
    set buffers {}
    for {set i 1} {$i <= $count} {incr i} {
        lassign [point_along $route [expr {$length * $i / $count}]] x y
        if {$i == $count} {
            for {set j 0} {$j < $delays} {incr j} {
                set inst [place_buffer $delay_cell $net $x $y]
                lappend buffers $inst
                set net [[$inst findITerm X] getNet]
            }
        }
        set inst [place_buffer sg13g2_buf_8 $net $x $y]
        lappend buffers $inst
        set net [[$inst findITerm X] getNet]
    }
    foreach iterm $ends {
        $iterm connect $net
    }
    return $buffers
}

proc remove_branch {branch buffers} {
    foreach iterm [lindex $branch 1] {
        $iterm disconnect
    }
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Arrival of a branch in terms of the registers at the slow corner: the
# mean over a tap's registers, a tile pin's arrival plus the tile's
# insertion, or an SRAM pin's arrival plus its advance.
proc branch_arrival {branch} {
    lassign $branch name ends route behind registers
    if {[llength $registers]} {
        return [mean [lmap register $registers {arrival_at $register slow}]]
    }
    return [expr {[arrival_at [iterm_name [lindex $ends 0]] slow] + $behind}]
}

set counts [dict create]
set delays [dict create]
set built [dict create]
foreach branch $branches {
    set name [lindex $branch 0]
    dict set counts $name [expr {max(1, int(ceil([route_length [lindex $branch 2]] / $step)))}]
    dict set delays $name 0
    dict set built $name [build_branch $branch [dict get $counts $name] 0]
}

# Buffers left without a load
# The taps hung on the port net while the tree builder ran, and its clock
# net repair buffered that long net. Once the taps moved to their branches
# those buffers drove nothing and loaded the clock port (0.42 pF, a 0.78 ns
# edge at the pin at the slow corner), so every buffer without a load goes,
# until none is left.
set removed 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "cts: $removed buffers without a load removed"
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# Gates on one tap
# The builder gives each gate a tree as deep as its register count needs,
# so on a channel's gate tap the nine address registers of a feeder half
# came out 0.34 ns ahead of the 64 capture registers at the slow corner.
# Within each gate tap, the gate whose registers arrive latest sets the
# target, and a gate whose registers are 0.2 ns or more early gets delay
# buffers in front of its clock pin, one for each 0.1 ns. The tap is then
# balanced as a whole below. Below 0.2 ns the buffers, which toggle every
# cycle, cost more power than the spread is worth (81 gates and 0.206 ns
# of spread at the slow corner with no threshold).
set gate_chains 0
foreach entry $taps {
    lassign $entry key tap
    if {[lindex $key end] ne "gates"} continue
    set gates {}
    set nets [list [[$tap findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                lappend gates $inst
            } elseif {[string match sg13g2_buf* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    set means [dict create]
    foreach gate $gates {
        set registers [registers_under [[$gate findITerm GCLK] getNet]]
        if {[llength $registers]} {
            dict set means $gate [mean [lmap register $registers {arrival_at $register slow}]]
        }
    }
    if {[dict size $means] < 2} continue
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {gate arrival} $means {
        if {$latest - $arrival < 0.2} continue
        set count [expr {int(round(($latest - $arrival) / 0.1))}]
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        $clock_pin disconnect
        lassign [iterm_xy $clock_pin] x y
        for {set i 0} {$i < $count} {incr i} {
            set net [[place_buffer $delay_cell $net $x $y] findITerm X]
            set net [$net getNet]
        }
        $clock_pin connect $net
        incr gate_chains $count
        puts [format "cts: gate %-44s %d delay buffers, registers %.3f ns early at slow" [$gate getName] $count [expr {$latest - $arrival}]]
    }
}
if {$gate_chains} {
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
}

# Balance
# The latest branch sets the target. Every other branch gets delay
# buffers added, one for each stage delay that it is early, or taken away
# where it came out late, and is measured again. Each round measures the
# stage delay of every branch that changed.
set stage_delay [dict create]
set target ""
for {set round 1} {$round <= 4} {incr round} {
    set arrivals [dict create]
    foreach branch $branches {
        dict set arrivals [lindex $branch 0] [branch_arrival $branch]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        dict for {name arrival} $arrivals {
            puts [format "cts: unbalanced %-24s %2d repeaters, %.3f ns at slow" $name [dict get $counts $name] $arrival]
        }
    }
    set changed {}
    foreach branch $branches {
        set name [lindex $branch 0]
        set chain [dict get $delays $name]
        # A delay buffer close behind another adds about 0.1 ns at the slow corner
        set delay [expr {[dict exists $stage_delay $name] ? [dict get $stage_delay $name] : 0.1}]
        set added [expr {int(round(($target - [dict get $arrivals $name]) / $delay))}]
        set added [expr {max($added, -$chain)}]
        if {$added == 0} continue
        remove_branch $branch [dict get $built $name]
        dict set built $name [build_branch $branch [dict get $counts $name] [expr {$chain + $added}]]
        dict set delays $name [expr {$chain + $added}]
        lappend changed $name $added [dict get $arrivals $name]
    }
    puts [format "cts: balance round %d, target %.3f ns at slow, %d branches changed" $round $target [expr {[llength $changed] / 3}]]
    if {![llength $changed]} break
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
    foreach {name added arrival} $changed {
        set now [branch_arrival [lsearch -exact -inline -index 0 $branches $name]]
        set delay [expr {($now - $arrival) / $added}]
        if {$delay > 0.02} {
            dict set stage_delay $name $delay
        }
    }
}

# Tile branches against the registers
# A tile's registers straddle the top's only while its clock pin leads
# the registers' mean arrival by the midpoint of the tile's insertion,
# within half its range (0.045 ns at the slow corner). The balance above
# meets a branch's target within half a delay buffer (0.05 ns), so each
# tile branch is set once more against the mean it came out with: whole
# delay buffers until the pin leads by no less than the midpoint, then
# delay buffers on sg13g2_buf_4, about 0.02 ns slower each, one by one
# while the lead comes closer. A swapped cell leaves the placement
# parasitics stale, which read about 0.2 ns early on every branch, so
# they are estimated again after each swap.
proc tile_lead {branch} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival core_clk slow]
    return [expr {$mean - [arrival_at [iterm_name [lindex $branch 1 0]] slow]}]
}

foreach branch $branches {
    set name [lindex $branch 0]
    if {[lindex $name 0] ne "tile"} continue
    set delay [expr {[dict exists $stage_delay $name] ? [dict get $stage_delay $name] : 0.1}]
    set added [expr {int(floor(([tile_lead $branch] - $tile_mid) / $delay))}]
    set added [expr {max($added, -[dict get $delays $name])}]
    if {$added == 0} continue
    remove_branch $branch [dict get $built $name]
    dict set delays $name [expr {[dict get $delays $name] + $added}]
    dict set built $name [build_branch $branch [dict get $counts $name] [dict get $delays $name]]
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
set slower [$db findMaster sg13g2_buf_4]
foreach branch $branches {
    set name [lindex $branch 0]
    if {[lindex $name 0] ne "tile"} continue
    set chain [lmap inst [dict get $built $name] {expr {[[$inst getMaster] getName] eq $delay_cell ? $inst : [continue]}}]
    set lead [tile_lead $branch]
    set best [list 0 [expr {abs($lead - $tile_mid)}]]
    set swapped 0
    foreach inst $chain {
        $inst swapMaster $slower
        estimate_parasitics -placement
        incr swapped
        set lead [tile_lead $branch]
        if {abs($lead - $tile_mid) < [lindex $best 1]} {
            set best [list $swapped [expr {abs($lead - $tile_mid)}]]
        } elseif {$lead < $tile_mid} {
            break
        }
    }
    foreach inst [lrange $chain [lindex $best 0] $swapped-1] {
        $inst swapMaster [$db findMaster $delay_cell]
    }
    estimate_parasitics -placement
    puts [format "cts: tile branch %-16s %2d delay buffers, %d of them sg13g2_buf_4, lead %.3f ns at slow against %.3f" \
        $name [dict get $delays $name] [lindex $best 0] [tile_lead $branch] $tile_mid]
}

set tile_leaves {}
set sram_leaves {}
foreach branch $branches {
    lassign $branch name ends
    set leaf [lindex [dict get $built $name] end]
    switch [lindex $name 0] {
        tile { foreach iterm $ends { lappend tile_leaves $leaf $iterm } }
        sram { foreach iterm $ends { lappend sram_leaves $leaf $iterm } }
    }
}
foreach branch $branches {
    set name [lindex $branch 0]
    puts [format "cts: branch %-24s %2d repeaters and %2d delay buffers over %6.1f um, %.3f ns at slow" $name \
        [dict get $counts $name] [dict get $delays $name] [route_length [lindex $branch 2]] [branch_arrival $branch]]
}

detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
write_db $build/4_2_cts_tree.odb

# Clock arrival over both levels
# Top registers as timed, the tiles' registers as their clock pin plus the
# insertion range in the tile's view, and the SRAM clock pins against the
# mean of the top's registers.
proc spread_report {title} {
    global tap_registers tile_pins sram_pins insertion
    foreach corner {slow fast} {
        set top {}
        dict for {key registers} $tap_registers {
            foreach name $registers {
                lappend top [arrival_at $name $corner]
            }
        }
        set top_mean [mean $top]
        lassign [dict get $insertion $corner] early late
        set tiles_low 1e9
        set tiles_high -1e9
        foreach iterm $tile_pins {
            set pin [arrival_at [iterm_name $iterm] $corner]
            set tiles_low [expr {min($tiles_low, $pin + $early)}]
            set tiles_high [expr {max($tiles_high, $pin + $late)}]
        }
        set srams [lmap iterm $sram_pins {expr {$top_mean - [arrival_at [iterm_name $iterm] $corner]}}]
        set low [expr {min([tcl::mathfunc::min {*}$top], $tiles_low)}]
        set high [expr {max([tcl::mathfunc::max {*}$top], $tiles_high)}]
        puts [format "cts: %s, %s corner, top registers %.3f to %.3f ns (mean %.3f), tile registers %.3f to %.3f ns, both levels spread %.3f, SRAM pins %.3f to %.3f ns ahead" \
            $title $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean $tiles_low $tiles_high \
            [expr {$high - $low}] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
}

# Clock figures
set clock_file $build/reports/4_2_cts_clock.rpt
tee -file $clock_file "report_clock_latency -scenes slow -digits 3"
tee -append -file $clock_file "report_clock_latency -scenes fast -digits 3"
tee -append -file $clock_file "report_clock_skew -setup -scenes slow -digits 3"
tee -append -file $clock_file "report_clock_skew -hold -scenes fast -digits 3"

# Macro clock arrivals against the registers
proc macro_clock_report {title} {
    global tile_leaves sram_leaves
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

spread_report "tree"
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
spread_report "repaired"
macro_clock_report "repaired"
sram_hold "repaired"
report_stage $build/reports 4_2_cts
write_db $build/4_2_cts.odb
