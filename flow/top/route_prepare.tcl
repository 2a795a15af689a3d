# bsc_top antennas and fanout on the global route, ahead of detailed routing

source flow/top/load.tcl
source flow/top/spare_keepouts.tcl

read_db $build/5_1_grt.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Antennas on the global route
# The global route stage's timing repair reroutes its nets after that
# stage's own antenna repair, and left 35 nets over the ratio. Jumpers and
# diodes go in on the global route here, in a session that has made no
# parasitic estimate yet (EST-0104), so that the detailed router starts
# from none. The ratios get a 20% margin, because the detailed wires of
# release 1.2 gave 96 more violations and their diodes came too late for
# the fanout split below (the routed ECO then split 16 nets).
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
check_placement -verbose

# Fanout with the diodes
# Every diode counts as a load against the kit's fanout limit of 8. A net
# over 8 has its loads cut by position along the longer side into groups of
# at most 7, diodes with the gates beside them, so that one more diode
# from the rounds after detailed routing still fits. Every group but the
# one nearest the driver moves behind a new sg13g2_buf_4 at its centre.
set db [ord::get_db]
set block [ord::get_db_block]
global_route -start_incremental -allow_congestion
set group_size 7
set split 0
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= 8 || $driver eq ""} continue
    set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted {}
    foreach iterm $loads point $points {
        lappend sorted [list $iterm [lindex $point $axis] {*}$point]
    }
    set sorted [lsort -real -index 1 $sorted]
    set parts 2
    while {int(ceil([llength $sorted] / double($parts))) + $parts - 1 + [llength [$net getBTerms]] > $group_size} {
        incr parts
    }
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    set groups {}
    set nearest 0
    set nearest_distance 1e18
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $sorted [expr {$part * [llength $sorted] / $parts}] [expr {($part + 1) * [llength $sorted] / $parts - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 3}]] / double([llength $group])}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $part
        }
        lappend groups [list $group $x $y]
    }
    for {set part 0} {$part < $parts} {incr part} {
        if {$part == $nearest} continue
        lassign [lindex $groups $part] group x y
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] route_fanout_$split]
        set buffered [odb::dbNet_create $block route_fanout_net_$split]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $buffered
        }
        incr split
    }
    incr split_nets
}
puts "top: $split buffers for fanout with diodes on $split_nets nets"

# Only the new buffers move, so that the global route of every other net
# stays valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match route_fanout_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies
global_route -end_incremental -allow_congestion

# Spare outputs kept reachable (spare_keepouts.tcl)
lassign [spare_keepouts_create] kept off_track
puts "top: $kept spare outputs hold a Metal2 track ($off_track of them off the track grid)"

file mkdir $build/objects
write_db $build/objects/5_2_route_prepared.odb
