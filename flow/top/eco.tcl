# bsc_top timing ECO on the routed database

source flow/top/load.tcl
source flow/common/reports.tcl

read_db $build/5_2_route.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Extracted parasitics
# The same extraction and corner scaling as the final stage, so that the
# repair sees the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
file delete bsc_top.totCap
file mkdir $build/objects
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/objects/5_3_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/objects/5_3_eco_fast.spef
read_spef -corner slow $build/objects/5_3_eco_slow.spef
read_spef -corner fast $build/objects/5_3_eco_fast.spef
report_stage $build/reports 5_3_eco_before

# Cells before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# scan_en is free for design rules and hold and held for setup, as in the
# earlier stages. Unchanged cells are locked while the new ones are
# legalized.
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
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
puts "top: eco, [llength $changed] cells added or resized"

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
puts "top: eco, wires of $rerouted nets taken out"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1

# Checks
set violations 0
if {[file exists $build/reports/5_3_eco_drc.rpt]} {
    set file [open $build/reports/5_3_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "top: eco, $violations router violations"
if {$violations} {
    write_db $build/5_3_eco_failed.odb
    error "eco: $violations violations are left, see $build/reports/5_3_eco_drc.rpt"
}
check_antennas -report_file $build/reports/5_3_antennas.rpt
connect_supplies
estimate_parasitics -global_routing
report_stage $build/reports 5_3_eco
write_db $build/5_3_eco.odb
