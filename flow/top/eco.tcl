# bsc_top timing ECO on the routed database, in rounds

source flow/top/load.tcl
source flow/common/reports.tcl

set round $::env(ECO_ROUND)
set input [dict get {1 5_2_route 2 5_3_eco} $round]
set output [dict get {1 5_3_eco 2 5_4_eco} $round]
read_db $build/$input.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Extracted parasitics
# Extraction runs in a session of its own (eco_extract.tcl), since it
# rewrites the router's patches in the database into wires that the
# detailed router then refuses (DRT-1010).
read_spef -corner slow $build/objects/${output}_slow.spef
read_spef -corner fast $build/objects/${output}_fast.spef
report_stage $build/reports ${output}_before

# Cells before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# scan_en is free for design rules and hold and held for setup, as in the
# earlier stages. The first round may buffer. Its new buffers sit where
# the resizer's straight-line estimate put them, and a net that must go
# round the SRAMs through the chimney then came out several times longer
# than estimated (a buf_1 driving 0.34 pF, 1.8 ns late), so the second
# round only sizes cells, on the wires of the first.
global_route -start_incremental -allow_congestion

# Design rules on the extracted wires
# repair_design judges the nets that it buffers on its straight-line
# estimate, and long nets into the tiles and channels came out over their
# slew and capacitance limits once routed (14 and 46 pins at the slow
# corner). In each round every net over a limit on the extracted wires
# gets a stronger driver: a buffer driver becomes sg13g2_buf_16, and any
# other driver gets a sg13g2_buf_16 beside it that takes over the net's
# loads, so that the one new wire is a short one. The second round takes
# what the first round's reroutes leave.
proc design_rule_pins {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    set kind ""
    foreach line $lines {
        if {[regexp {^max (slew|capacitance)\s*$} $line -> kind]} continue
        if {[regexp {^\s*$|^Pin\s+Limit\s|^-+$} $line]} continue
        if {$kind ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+(\s+-[0-9.]+)?\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        error "eco: unread line in $file: $line"
    }
    return $pins
}

set rules_file $build/reports/${output}_design_rules.rpt
tee -quiet -file $rules_file "report_check_types -max_slew -max_capacitance -violators -scenes slow -digits 3"
set drivers [dict create]
foreach name [design_rule_pins $rules_file] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] [list $driver $net]
    }
}
set strong [lindex [get_lib_cells */sg13g2_buf_16] 0]
set sized 0
set buffered 0
dict for {name entry} $drivers {
    lassign $entry driver net
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        if {$master ne "sg13g2_buf_16"} {
            replace_cell [get_cells -of_objects $driver] $strong
            incr sized
        }
    } else {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
        insert_buffer -buffer_cell $strong -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered
        incr buffered
    }
}
puts "top: eco round $round, [dict size $drivers] nets over a design rule, $sized drivers sized up, $buffered buffered"

# Fanout with the diodes
# The route stage's antenna repair puts diodes on nets that repair had left
# at the kit's fanout limit of 8, and each diode counts as a load (aligner
# valid reached 14). repair_design splits such a net without its diodes.
# The route stage splits the nets that its diodes before detailed routing
# take over 8, and this takes what the later antenna rounds add. The loads
# are cut by position along their longer side into as few groups as leave
# every driver at 8, diodes with the gates beside them, and every group but
# the one nearest the driver moves behind a new buffer at its centre.
set split 0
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
    while {int(ceil([llength $sorted] / double($parts))) + $parts - 1 > 8} {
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
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_fanout_${round}_$split]
        set buffered [odb::dbNet_create $block eco_fanout_net_${round}_$split]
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
}
puts "top: eco round $round, $split buffers for fanout with diodes"

if {$round == 1} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
} else {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -verbose
set_case_analysis 0 [get_ports scan_en]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {2000 400}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "top: eco round $round, [llength $changed] cells added or resized"

# Changed cells by class
# A new cell is classed by its name (eco_fanout, eco_drive, the resizer's
# hold, load_slew and others), a cell of another master as sized.
set classes [dict create]
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $masters_before $name]} {
        set class sized
    } elseif {![regexp {^(eco_fanout|eco_drive)_\d+_\d+$} $name -> class] &&
        ![regexp {^([a-z_]+?)_?\d+$} $name -> class]} {
        set class other
    }
    dict incr classes $class
}
puts "top: eco round $round, by class: [join [lmap {class count} $classes {string cat $class " " $count}] {, }]"

# Rerouting
# Every net on a changed cell loses its wires and is routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "top: eco round $round, wires of $rerouted nets taken out"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/reports/${output}_drc.rpt -verbose 1

# Antennas on the rerouted nets, in rounds as in the route stage
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 4} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $build/reports/${output}_drc.rpt -verbose 1
    incr antenna_rounds
}
puts "top: eco round $round, $antenna_rounds antenna rounds"

# Checks
set violations 0
if {[file exists $build/reports/${output}_drc.rpt]} {
    set file [open $build/reports/${output}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "top: eco round $round, $violations router violations"
if {$violations} {
    write_db $build/${output}_failed.odb
    error "eco: $violations violations are left, see $build/reports/${output}_drc.rpt"
}
check_antennas -report_file $build/reports/${output}_antennas.rpt
connect_supplies
estimate_parasitics -global_routing
report_stage $build/reports $output
write_db $build/$output.odb
