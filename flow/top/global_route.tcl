# bsc_top global route

source flow/top/load.tcl
source flow/common/reports.tcl

read_db $build/4_4_antenna.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]

# Wire RC
# From global route on, the estimates use the layer figures fitted to the
# extraction of release 1.0's top (flow/common/fit_layer_rc.py). The
# platform's figures put 2.5 ohm/um on Metal2 and 0.086 fF/um on Metal5,
# where the extraction reads 0.44 ohm/um on every layer from Metal2 to
# Metal5 and 0.21 fF/um on Metal5, so nets on Metal5 came out of detailed
# routing with twice the capacitance that global routing had repaired for.
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Signals run on Metal2 to Metal5 and Metal1 serves only the pins and
# rails, as in the tile. Metal2 is kept lighter for pin access and Metal5
# loses a third of its tracks to the rails of the grid anyway. With Metal1
# open to signals and 0.05 on every layer, this stage had left 31 of
# overflow, but the detailed router stood at 14,772 violations after 17
# minutes, because the guides counted tracks that the pins and rails take.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# Route
# Overflow is counted, and the stage stops on more than a few edges, since
# the detailed router cannot make good what these guides lack. A single
# edge can be left where a router cell straddles an SRAM's edge and counts
# no track on a layer that the SRAM blocks, and the detailed router, which
# fails the route stage on any violation, takes such a wire round it.
set block [ord::get_db_block]
file mkdir $build/reports
set congestion_file $build/reports/5_1_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion_file -verbose
set overflow 0
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    foreach {- amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
        incr overflow $amount
    }
    close $file
}
puts "top: global route overflow $overflow"
if {$overflow > 5} {
    write_db $build/5_1_grt_failed.odb
    error "global route: $overflow of overflow, see $congestion_file"
}

# Antennas
# The diodes go in before the first estimate: estimate_parasitics stops
# with EST-0104 when repair_antennas ran between two estimates.
# The few edges of overflow left above are allowed here and in the
# incremental route after repair, which otherwise stop at once (GRT-0232).
repair_antennas sg13g2_antennanp -iterations 3 -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
report_stage $build/reports 5_1_grt_route

# Pins over a slew or capacitance limit at the slow corner, on the
# global-route parasitics
proc design_rule_count {} {
    estimate_parasitics -global_routing
    set count 0
    foreach kind {-max_slew -max_capacitance} {
        tee -quiet -variable report "report_check_types $kind -violators -scenes slow -digits 3"
        incr count [regexp -all -line {\(VIOLATED\)$} $report]
    }
    return $count
}

# Rerouted with overflow counted, as above
proc reroute_repaired {report_name} {
    global build
    set repair_file $build/reports/$report_name
    file delete -force $repair_file
    global_route -end_incremental -allow_congestion -congestion_report_file $repair_file
    set overflow 0
    if {[file exists $repair_file]} {
        set file [open $repair_file]
        foreach {- amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
            incr overflow $amount
        }
        close $file
    }
    if {$overflow > 5} {
        write_db $build/5_1_grt_failed.odb
        error "global route after repair: $overflow of overflow, see $repair_file"
    }
    return $overflow
}

# Legal places for new and resized cells only
# repair_design puts its wire buffers on the straight line of a long net,
# which can run over an SRAM or a tile, farther from a free site than the
# default reach (DPL-0036 on ten of them). Every other cell is held.
proc place_new_cells {masters_before} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Design rules in rounds
# repair_design judges each net that it buffers on a straight-line estimate
# of the new wires, and a net that must go round the SRAM block or up the
# spine comes out of the reroute longer than that. Each round therefore
# reads the rerouted nets again and repairs what is still over, until no
# pin is over a limit on the global route. The 15% margins cover the
# difference between these parasitics and the extracted ones, which read
# up to 10% more slew on the long nets into the tiles.
set design_rule_rounds 0
set over [design_rule_count]
puts "top: global route, $over pins over a design rule before repair"
while {$over > 0 && $design_rule_rounds < 4} {
    incr design_rule_rounds
    set masters_before [cell_masters]
    global_route -start_incremental -allow_congestion
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 15 -cap_margin 15
    set_case_analysis 0 [get_ports scan_en]
    place_new_cells $masters_before
    set overflow [reroute_repaired 5_1_congestion_rules_$design_rule_rounds.rpt]
    set over [design_rule_count]
    puts "top: global route, design rule round $design_rule_rounds, $over pins over, overflow $overflow"
}

# Timing repair
# scan_en is free for design rules and hold and held for setup, as in the
# clock tree stage. Every global_route call sets the router's congestion
# flag afresh, and the repairs' own reroutes keep the one set at the start.
set masters_before [cell_masters]
global_route -start_incremental -allow_congestion
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]
place_new_cells $masters_before
set overflow [reroute_repaired 5_1_congestion_repair.rpt]
puts "top: global route overflow after repair $overflow"
set over [design_rule_count]
puts "top: global route, $over pins over a design rule after timing repair"

# Design rules after timing repair
# A net that timing repair rebuffered can come out of its reroute over a
# limit. One such net (a buf_2 on 0.62 pF, 1.9 ns edge) once cost 0.95 ns
# of setup, so it gets a design-rule round and setup and hold repair again.
if {$over > 0} {
    set masters_before [cell_masters]
    global_route -start_incremental -allow_congestion
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 15 -cap_margin 15
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.05
    set_case_analysis 0 [get_ports scan_en]
    place_new_cells $masters_before
    set overflow [reroute_repaired 5_1_congestion_final.rpt]
    set over [design_rule_count]
    puts "top: global route, last design rule round, $over pins over, overflow $overflow"
}
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
connect_supplies

# Reports
estimate_parasitics -global_routing
report_stage $build/reports 5_1_grt
write_db $build/5_1_grt.odb
