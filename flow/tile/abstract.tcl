# Placed tile's abstract for the landing check, one view a session
#   TILE_VIEW=lef|slow|typ|fast openroad -exit abstract.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/tile
set views $build/abstract
set view $::env(TILE_VIEW)
file mkdir $views

set corner_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

read_db $build/5_place.odb

# The placed tile has its final outline, pins and grid, so its abstract
# blocks the same area as the routed one.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/bsc_tile.lef
    puts "abstract: wrote $views/bsc_tile.lef"
    exit
}

# Timing model
# An estimate: the clock is ideal and the wires are placement estimates.
# The driving cells of the SDC are left out, as in the routed tile's views.
if {![dict exists $corner_libs $view]} {
    error "abstract: unknown view $view"
}
read_liberty $platform/lib/[dict get $corner_libs $view]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/bsc_tile_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name bsc_tile_$view -cell_name bsc_tile $views/bsc_tile_$view.lib
puts "abstract: wrote $views/bsc_tile_$view.lib"
