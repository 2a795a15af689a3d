# Revision B final database, netlist and parasitics

source flow/top/load.tcl
source flow/common/reports.tcl
source flow/top/spare_report.tcl

read_db $build/5_2_eco_route.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}

# Fill, supplies and diodes are revision A's and are only checked here.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}
puts "revb: $diodes antenna diodes"
spare_report

# Outputs
set fillers {sg13g2_fill_1 sg13g2_fill_2}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# Extraction, with the corner scaling of revision A's final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
file delete bsc_top.totCap
write_spef $build/6_final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/6_final_fast.spef

# Reports
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
report_stage $build/reports 6_final

# Paths through the patch
# The head register's enable, the read pointer and armed, at the slow corner
# for setup and the fast one for hold.
set patch_pins [get_pins -quiet {spare_*/Y spare_*/X}]
foreach corner {slow fast} delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -through $patch_pins \
            -group_path_count 10 -endpoint_path_count 1] {
        puts [format "revb: %s %s, %.3f ns to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
