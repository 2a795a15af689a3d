# Views of the routed bsc_tile for the top, one view a session
#   TILE_VIEW=lef|slow|typ|fast|func|shift openroad -exit views.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/tile
set views [expr {[info exists ::env(TILE_VIEWS_DIR)] ? $::env(TILE_VIEWS_DIR) : "$build/views"}]
set view $::env(TILE_VIEW)
file mkdir $views

set corner_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

read_db $build/6_final.odb

# Abstract
# Every layer with routing is covered whole, so that the top sees the
# tile as a block and reaches it only at its pins.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/bsc_tile.lef
    puts "views: wrote $views/bsc_tile.lef"
    exit
}

# Mode constraints for the hand-off, read at all three corners with the
# routed parasitics
if {$view in {func shift}} {
    define_corners {*}[dict keys $corner_libs]
    dict for {corner lib} $corner_libs {
        read_liberty -corner $corner $platform/lib/$lib
        read_spef -corner $corner $build/6_final_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/bsc_tile_$view.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/bsc_tile_$view.sdc
    puts "views: wrote $views/bsc_tile_$view.sdc"
    puts "views: [llength [all_registers -edge_triggered]] flip-flops"
    exit
}

# Timing model
# Only this corner is loaded, or every view gets the slow clock-to-output.
# The SDC sets a driving cell on every input, and write_timing_model would
# count that driver into every arc. set_drive 0 does not undo it, since
# OpenSTA still prefers the cell, so the SDC is read with set_driving_cell
# turned into a no-op.
if {![dict exists $corner_libs $view]} {
    error "views: unknown view $view"
}
read_liberty $platform/lib/[dict get $corner_libs $view]
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/bsc_tile_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $build/6_final_$view.spef
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 3 -format end -group_path_count 3
report_checks -path_delay min -digits 3 -format end -group_path_count 3
write_timing_model -library_name bsc_tile_$view -cell_name bsc_tile $views/bsc_tile_$view.lib
if {$view eq "typ"} {
    write_sdc -no_timestamp $views/bsc_tile.sdc
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/bsc_tile.v
}
puts "views: wrote $views/bsc_tile_$view.lib"
