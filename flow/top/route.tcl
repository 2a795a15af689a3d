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

# Antennas
# Each round puts diodes on the nets that check_antennas finds and routes
# them again, until none is left. A round's reroute can make a new
# violation, so the rounds stop at four and the log gives what is left.
set round 0
while {[check_antennas] && $round < 4} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Nets that the later diodes took over 8 are left to the routed ECO
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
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
