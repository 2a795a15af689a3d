# bsc_top detailed route

source flow/top/load.tcl
source flow/common/reports.tcl

# Antennas and fanout on the global route
# They run in a session of their own (route_prepare.tcl). Its incremental
# global route ends with congestion, and a global router in that state
# marks the guides that the antenna repair after detailed routing writes as
# congested, which the detailed router then refuses (DRT-0352).
exec openroad -threads [thread_count] -no_init -no_splash -exit flow/top/route_prepare.tcl >@ stdout 2>@ stderr
read_db $build/objects/5_2_route_prepared.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route
set block [ord::get_db_block]
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Loads of a net, its diodes included
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Antennas
# Each round puts diodes on the nets that check_antennas finds and routes
# them again, until none is left. A round's reroute can make a new
# violation, so the rounds stop at four and the log gives what is left.
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] 1
}
set round 0
while {[check_antennas] && $round < 4} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
    incr round
}

# Diode names without gaps
# repair_antennas numbers its diodes from the first free ANTENNA_ name that
# it finds in its session and counts on from there without looking again,
# so a gap left by a removed diode makes a later session's second diode
# take a name that exists, and the tool then stops on a null instance (a
# crash in setDiodeLoc). The diodes above the count take the free names
# once the last detailed route of this session has run, because the
# detailed router keeps the instances by name from one run to the next
# (DRT-0297 on a diode renamed before its run).
proc close_diode_names {block} {
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            dict set diodes $number $inst
        }
    }
    set count [dict size $diodes]
    set free {}
    for {set number 1} {$number <= $count} {incr number} {
        if {![dict exists $diodes $number]} {
            lappend free $number
        }
    }
    foreach number [lsort -integer [dict keys $diodes]] {
        if {$number > $count} {
            [dict get $diodes $number] rename ANTENNA_[lindex $free 0]
            set free [lrange $free 1 end]
        }
    }
}

# Diodes that the final wires do not need
# A round routes its nets again, and the new wires often clear a violation
# for which the round before had placed diodes, so a net can end over the
# fanout limit of 8 with diodes that it no longer needs (in the first route
# of release 1.3, 24 of the 40 diodes of the rounds on the 9 nets over 8).
# On each net over 8, the diodes of the rounds come off one at a time, as
# long as check_antennas finds the net clear without them, until the net is
# back at 8 loads. Those nets are routed again and the rounds run once more
# on whatever the new wires leave.
set surplus {}
set cleared {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [net_loads $net]
    if {$loads <= 8} continue
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$loads <= 8} break
        if {[dict exists $routed_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        $iterm disconnect
        if {[check_antennas -net [$net getName]]} {
            $iterm connect $net
        } else {
            lappend surplus $inst
            incr loads -1
            incr removed
        }
    }
    if {$removed} {
        lappend cleared $net
    }
}
puts "top: [llength $surplus] diodes of the rounds not needed on [llength $cleared] nets over 8 loads"
if {[llength $cleared]} {
    global_route -start_incremental -allow_congestion
    foreach inst $surplus {
        odb::dbInst_destroy $inst
    }
    foreach net $cleared {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
    set last_rounds 0
    while {[check_antennas] && $last_rounds < 2} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$route_args
        incr last_rounds
    }
    incr round $last_rounds
    close_diode_names $block
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Nets that the later diodes took over 8 are left to the routed ECO
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[net_loads $net] > 8} {
        incr over
    }
}
puts "top: $over nets over 8 loads with their diodes after routing"

# Checks
set violations 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set file [open $build/reports/5_2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "top: $violations router violations, $round antenna rounds"
if {$violations} {
    write_db $build/5_2_route_failed.odb
    error "route: $violations violations are left, see $build/reports/5_2_route_drc.rpt"
}
if {![design_is_routed]} {
    error "route: some nets are not routed"
}

# Reports
connect_supplies
estimate_parasitics -global_routing
report_stage $build/reports 5_2_route
write_db $build/5_2_route.odb
