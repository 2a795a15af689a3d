# bsc_top fill and final database

source flow/top/load.tcl
source flow/common/reports.tcl
source flow/top/spare_report.tcl
source flow/top/spare_keepouts.tcl

read_db $build/5_5_low_nets.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}

# Spare keep-outs
# The route stage's keep-outs held one Metal2 track over each spare output
# through detailed routing and the routed ECO; the final database has none,
# so that revision B's ECO can wire there.
set keepout_count [llength [spare_keepout_insts]]
set removed [spare_keepouts_remove]
if {$removed != $keepout_count} {
    error "final: $removed spare keep-outs taken away, $keepout_count expected"
}
puts "top: $removed spare keep-outs taken away"

# Fill
# Plain fill only: the kit's decap cells can break M1.b.
set fillers {sg13g2_fill_1 sg13g2_fill_2}
filler_placement $fillers
check_placement -verbose

# Supplies
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Antenna diodes
# Counted apart where the net reaches a tile pin, since the tile's abstract
# gives those nets their gate area.
set diodes 0
set tile_diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    incr diodes
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bsc_tile"} {
            incr tile_diodes
            break
        }
    }
}
puts "top: $diodes antenna diodes, $tile_diodes of them on nets into tile pins"

# Spares on the routed database
spare_report

# Outputs
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# Extraction
# The platform's rules are nominal only, so the slow and fast corners get
# 1.12 and 0.88 times the extracted capacitance, as in sign-off. This
# comes after the outputs, since extract_parasitics drops the router's
# patches from the database.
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
