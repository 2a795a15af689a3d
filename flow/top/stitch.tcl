# bsc_top scan chains, stitched by location

source flow/top/load.tcl
source flow/common/reports.tcl

read_db $build/3_place.odb
read_top_corners
read_sdc constraints/bsc_top_func.sdc
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare clusters
# About 2% of the top's cells are spares for a later metal-only change, in
# clusters of 16 around a spare flip-flop. The count is 2.5% of the placed
# cells, because the tree and repair add about a quarter to them. One cluster stands in the
# decoder's box and one beside the refresh control, and the rest go to the
# south strip, the SRAM channels, the spine and the aligner column in
# proportion to their cells, each region's share at equal counts of its
# cells along the region's length. The flip-flops go in here, so that they
# join the core chains and the clock tree. The spares stage puts the gates
# around them after the tree, whose stage removes every unloaded buffer.
set spare_cluster_size 16
set spare_share 0.025
set sram_boxes {}
foreach inst [instances_of $sram] {
    lappend sram_boxes [$inst getBBox]
}
set tile_boxes {}
foreach inst [instances_of bsc_tile] {
    lappend tile_boxes [$inst getBBox]
}
set sram_south [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]]
set sram_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]]
set tile_east [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]

proc spare_region {x y} {
    global sram_south sram_east tile_east
    if {$x >= $tile_east} {
        return aligner
    } elseif {$x >= $sram_east} {
        return spine
    } elseif {$y < $sram_south} {
        return south
    }
    return channel
}

set region_cells {south {} channel {} spine {} aligner {}}
set logic_count 0
set decoder_xy {0 0 0}
set refresh_xy {0 0 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend region_cells [spare_region $x $y] [list $x $y]
    incr logic_count
    foreach {unit var} {u_pkt_decoder/ decoder_xy u_refresh_ctrl/ refresh_xy} {
        if {[string first $unit [$inst getName]] == 0} {
            lassign [set $var] sum_x sum_y count
            set $var [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        }
    }
}
set cluster_count [expr {round($spare_share * $logic_count / $spare_cluster_size)}]
set spread_count [expr {$cluster_count - 2}]

# Largest remainder over the regions
set shares {}
set given 0
dict for {region cells} $region_cells {
    set exact [expr {double($spread_count) * [llength $cells] / $logic_count}]
    dict set shares $region [expr {int($exact)}]
    lappend remainders [list $region [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $spread_count} break
    dict incr shares [lindex $entry 0]
    incr given
}

set spare_sites {}
foreach {unit var} {decoder decoder_xy refresh refresh_xy} {
    lassign [set $var] sum_x sum_y count
    if {$count == 0} {
        error "spares: no cells of the $unit"
    }
    lappend spare_sites [list $unit 0 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict for {region cells} $region_cells {
    set count [dict get $shares $region]
    if {$count == 0} continue
    set axis [expr {$region in {spine aligner} ? 1 : 0}]
    set sorted [lsort -integer -index $axis $cells]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
        set part [lrange $sorted $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap cell $part {lindex $cell 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap cell $part {lindex $cell 1}]] / [llength $part]}]
        lappend spare_sites [list $region $index $x $y]
    }
}

# Spare flip-flops
# D is tied low and the reset high. SCE takes the scan enable of the
# nearest scan flip-flop.
set enable_nets {}
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend enable_nets [list $x $y [$sce getNet]]
    }
}
set clock_port_net [[$block findBTerm core_clk] getNet]
proc spare_cell {master_name name x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
foreach site $spare_sites {
    lassign $site region index x y
    set prefix "spare_${region}_$index"
    set flop [spare_cell sg13g2_sdfrbpq_1 ${prefix}_dff $x $y]
    set low [spare_cell sg13g2_tielo ${prefix}_dff_tielo [expr {$x - 2000}] $y]
    set high [spare_cell sg13g2_tiehi ${prefix}_dff_tiehi [expr {$x - 4000}] $y]
    set low_net [odb::dbNet_create $block ${prefix}_dff_low]
    set high_net [odb::dbNet_create $block ${prefix}_dff_high]
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    [$flop findITerm D] connect $low_net
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect $clock_port_net
    set best ""
    set best_distance 1e18
    foreach entry $enable_nets {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $entry 2]
        }
    }
    [$flop findITerm SCE] connect $best
    puts [format "spares: cluster %s at %.1f %.1f" $prefix [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "spares: [llength $spare_sites] clusters for $logic_count cells, [join [lmap {region count} $shares {format {%s %d} $region $count}] {, }], decoder 1, refresh 1"

# Clock of every flip-flop
# The trace passes clock gates, buffers and inverters and stops at anything
# else, so that a new clock source shows here rather than in a shift test.
proc clock_source {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_* -
            sg13g2_lgcp_* { set input [$inst findITerm CLK] }
            sg13g2_buf_* { set input [$inst findITerm A] }
            sg13g2_inv_* {
                set input [$inst findITerm A]
                set inverted [expr {!$inverted}]
            }
            default { error "scan: clock net [$net getName] is driven by $master [$inst getName]" }
        }
        set net [$input getNet]
    }
}

set domains {}
set edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm SCD] eq "NULL"} continue
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    dict lappend domains $port $inst
    dict incr edges "$port [expr {$inverted ? {falling} : {rising}}]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$inst findITerm SCD] eq "NULL" && ![string match *lgcp* [$master getName]]} {
        error "scan: [$inst getName] is a [$master getName] without a scan input"
    }
}
dict for {edge count} $edges {
    puts "scan: $count flip-flops on the $edge edge"
    if {[lindex $edge 1] ne "rising"} {
        error "scan: flip-flops on the falling edge of [lindex $edge 0] need a lockup latch"
    }
}
if {[lsort [dict keys $domains]] ne {core_clk fabric_clk}} {
    error "scan: clock domains [dict keys $domains], not core_clk and fabric_clk"
}

# Synchronizers
# Each goes into its chain as one segment, first stage first, bit by bit, so
# that a stage's output feeds only its own next stage in shift mode too.
# The instances come from the module names of the hierarchical netlist, and
# the stage order from the connections, since the flattened names of a
# multi-bit synchronizer say nothing about it.
set file [open $build/synth.v]
set netlist [read $file]
close $file
set sync_paths {}
foreach {- path} [regexp -all -inline -line {^module \\bsc_(?:reset_)?sync\$bsc_top\.(\S+)} $netlist] {
    lappend sync_paths [string map {. /} $path]
}
if {[llength $sync_paths] != 7} {
    error "scan: found [llength $sync_paths] synchronizers, not 7"
}

proc driving_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}

set segment_of {}
set segments {}
foreach path $sync_paths {
    set members {}
    foreach inst [$block getInsts] {
        if {[string first "$path/" [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm SCD] ne "NULL"} {
            lappend members $inst
        }
    }
    # Stage after stage: a member whose D comes from another member follows it.
    set next {}
    set firsts {}
    foreach inst $members {
        set from [driving_inst [$inst findITerm D]]
        if {$from ne "" && $from in $members} {
            dict set next $from $inst
        } else {
            lappend firsts $inst
        }
    }
    set ordered {}
    foreach first [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $firsts] {
        set inst $first
        while {1} {
            lappend ordered $inst
            if {![dict exists $next $inst]} break
            set inst [dict get $next $inst]
        }
    }
    if {[llength $ordered] != [llength $members] || [llength $members] < 2} {
        error "scan: synchronizer $path orders [llength $ordered] of [llength $members] flip-flops"
    }
    set stages [expr {[llength $members] / [llength $firsts]}]
    puts "scan: synchronizer $path, [llength $firsts] bits of $stages stages"
    foreach inst $ordered {
        dict set segment_of $inst $path
    }
    dict set segments $path $ordered
}

# Order by location
# Every flip-flop, or a synchronizer by its first stage, gets its index on a
# Hilbert curve over the core, which keeps neighbours on the curve close on
# the die. Chains 4 to 6 take the core domain in three runs of equal length.
set core [$block getCoreArea]
set curve_order 10
set curve_side [expr {1 << $curve_order}]
set curve_step [expr {max([$core dx], [$core dy]) / double($curve_side)}]

proc hilbert_index {side x y} {
    set index 0
    for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
        set right [expr {($x & $half) > 0}]
        set up [expr {($y & $half) > 0}]
        incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc units_in_order {flops} {
    global segment_of segments core curve_side curve_step
    set units {}
    set seen {}
    foreach inst $flops {
        if {[dict exists $segment_of $inst]} {
            set path [dict get $segment_of $inst]
            if {[dict exists $seen $path]} continue
            dict set seen $path 1
            set members [dict get $segments $path]
        } else {
            set members [list $inst]
        }
        lassign [[lindex $members 0] getLocation] x y
        set column [expr {min($curve_side - 1, int(($x - [$core xMin]) / $curve_step))}]
        set row [expr {min($curve_side - 1, int(($y - [$core yMin]) / $curve_step))}]
        lappend units [list [hilbert_index $curve_side $column $row] $members]
    }
    set ordered {}
    foreach unit [lsort -integer -index 0 $units] {
        lappend ordered [lindex $unit 1]
    }
    return $ordered
}

set core_units [units_in_order [dict get $domains core_clk]]
set fabric_units [units_in_order [dict get $domains fabric_clk]]
set core_count [llength [dict get $domains core_clk]]
set chains {}
set chain 4
set members {}
set taken 0
foreach unit $core_units {
    lappend members {*}$unit
    incr taken [llength $unit]
    if {$chain < 6 && $taken >= ($chain - 3) * $core_count / 3.0} {
        dict set chains $chain $members
        set members {}
        incr chain
    }
}
dict set chains 6 $members
set members {}
foreach unit $fabric_units {
    lappend members {*}$unit
}
dict set chains 7 $members

# Stitch
# Chains 0 to 3 are the tiles' own, joined to their ports in the RTL. The
# ties on scan_out[7:4] go, and each chain runs from its scan_in port
# through the SCD pins to its scan_out port. A register with an unused Q
# gets a net of its own.
dict for {chain flops} $chains {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "scan: scan_out\[$chain\] also reaches [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    $out_port disconnect
    odb::dbNet_destroy $tied

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set chain_net [$in_port getNet]
    if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $chain_net
    }
    foreach inst $flops {
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "scan: [$inst getName] is in two chains"
        }
        [$inst findITerm SCD] connect $chain_net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set chain_net [$q getNet]
    }
    $out_port connect $chain_net
    set last [lindex $flops end]
    if {[dict exists $segment_of $last] && [lindex [dict get $segments [dict get $segment_of $last]] 0] eq $last} {
        error "scan: chain $chain ends on the first stage of [dict get $segment_of $last]"
    }
}

# Checks
set open 0
dict for {port flops} $domains {
    foreach inst $flops {
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    error "scan: $open scan inputs are left open"
}

# A tile's chain may pass buffers from repair on its way to the ports.
proc chain_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}
foreach tile [instances_of bsc_tile] {
    regexp {u_tile\\?\[(\d)\\?\]} [$tile getName] -> chain
    if {[chain_source [[$tile findITerm scan_in] getNet]] ne "scan_in\[$chain\]" ||
        [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne "u_tile\[$chain\]/scan_out"} {
        error "scan: chain $chain is not scan_in\[$chain\] through u_tile\[$chain\] to scan_out\[$chain\]"
    }
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {chain flops} $chains {
    set length 0.0
    set previous [pin_location [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $flops {
        set here [$inst getLocation]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    set here [pin_location [$block findBTerm "scan_out\[$chain\]"]]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set port [expr {$chain == 7 ? "fabric_clk" : "core_clk"}]
    puts [format "scan: chain %d, %s, %d flip-flops, %.0f um between cells" $chain $port [llength $flops] [expr {$length / $dbu}]]
}
foreach chain {0 1 2 3} {
    puts "scan: chain $chain, core_clk, u_tile\[$chain\] alone"
}

# The shift simulation reads the order from this file. A tile's chain is
# one row here, and the tile's own file gives its order inside.
set file [open $build/scan_chains.tsv w]
puts $file "# chain\torder\tinstance"
foreach chain {0 1 2 3} {
    puts $file "$chain\t0\tu_tile\[$chain\]"
}
dict for {chain flops} $chains {
    set order 0
    foreach inst $flops {
        puts $file "$chain\t$order\t[string map {\\ {}} [$inst getName]]"
        incr order
    }
}
close $file

# Port buffers
# Every port that switches gets a buffer beside its pin, scan ports
# included. scan_en is held by case analysis in every mode and keeps the
# buffer tree that repair gave it.
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis, and test_mode's port
# alone drove the wire to both reset synchronizers (283 fF at the pin), so
# its buffer goes in by name beside the pin.
set test_pin [lindex [[$block findBTerm test_mode] getBPins] 0]
set test_box [$test_pin getBBox]
set core [$block getCoreArea]
set test_x [expr {min(max(([$test_box xMin] + [$test_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set test_y [expr {min(max(([$test_box yMin] + [$test_box yMax]) / 2, [$core yMin]), [$core yMax])}]
insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets test_mode] \
    -location [list [expr {$test_x / 1000.0}] [expr {$test_y / 1000.0}]] \
    -buffer_name input_test_mode -net_name test_mode_buffered

# Reset trees
# Repair at placement left the synchronized core reset on a tree of 503
# buffers, down to buf_1 at 0.7 ns a stage, which missed recovery by
# 1.6 ns after the clock tree. Both reset trees are taken out, and
# repair_design builds them again below, which met recovery with 2.3 ns
# to spare in a trial.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            lappend found {*}[tree_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
foreach sync {u_core_reset_sync u_fabric_reset_sync} {
    # The synchronizer's output is the one net of its gates that leaves it.
    set outputs {}
    foreach inst [$block getInsts] {
        if {[string first "$sync/" [$inst getName]] != 0 || [[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[string first "$sync/" [[$load getInst] getName]] != 0} {
                    lappend outputs [$iterm getNet]
                    break
                }
            }
        }
    }
    if {[llength [lsort -unique $outputs]] != 1} {
        error "scan: $sync has [llength [lsort -unique $outputs]] output nets, not 1"
    }
    set buffers [tree_buffers [lindex $outputs 0]]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "scan: reset tree of $sync, [llength $buffers] buffers taken out"
}

# Repair
# The scan inputs add a load to every register output.
# A repeater that lands over a macro can be further from a free row than
# the default search of 500 sites and 100 rows, so the search is widened.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {2000 400}
check_placement -verbose
connect_supplies

# Reports
estimate_parasitics -placement
report_stage $build/reports 4_1_stitch
write_db $build/4_1_stitch.odb
