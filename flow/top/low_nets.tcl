# bsc_top nets that revision B's patch reads, routed again below Via4, and
# nets into tile pins routed again to join their diodes on Metal3
#
# Revision B wires its patch on Metal2 to Metal4 with Via4 and above frozen,
# and a net that gains a load in the patch is routed again on those layers,
# so any of its wiring on Via4 or above would be lost. Revision A therefore
# routes these nets on Metal2 to Metal4 after the routed ECO rounds, whose
# detailed routes follow the first global route's guides and would take
# them back up, by the same held route as revision B's ECO, with every
# other net fixed. In the first layout with the repaired packet FIFO, armed
# ran on Metal5 from the refresh control to the decoder, and revision B's
# frozen check failed on its one Via4. Neither the incremental global route
# (which keeps the layer range of its first run) nor Metal5 guides moved to
# Metal3 kept the full detailed route off Metal5 for these nets.

source flow/top/load.tcl
source flow/common/reports.tcl
source flow/top/high_wiring.tcl

exec openroad -threads [thread_count] -no_init -no_splash -exit flow/top/low_nets_select.tcl >@ stdout 2>@ stderr
set routed $build/5_4_eco.odb
if {[file size $build/low_nets/nets.txt]} {
    file delete -force $build/low_nets/route
    exec flow/top/eco_route.sh $build/5_4_eco.odb $build/low_nets/5_4_eco.def $build/low_nets/nets.txt \
        $build/low_nets/route >@ stdout 2>@ stderr
    set routed $build/low_nets/route/eco_route.odb
}

# Tile inputs joined to their diodes on Metal3 or below
# A net into a tile pin whose Metal3 joins no diode or driver there (the
# router had joined the boundary diode through Metal4) is routed again on
# Metal2 and Metal3 alone by the same held route, so that its diode joins
# the pin on the pin's own layer. The selection then runs again on the
# result and must find none.
proc tile_pins_select {odb folder} {
    set ::env(TILE_PINS_ODB) $odb
    set ::env(TILE_PINS_FOLDER) $folder
    exec openroad -threads [thread_count] -no_init -no_splash -exit flow/top/tile_pins_select.tcl >@ stdout 2>@ stderr
    return [expr {[file size $folder/nets.txt] > 0}]
}
if {[tile_pins_select $routed $build/low_nets/tile_pins]} {
    file delete -force $build/low_nets/tile_pins/route
    set ::env(ECO_TOP_LAYER) Metal3
    exec flow/top/eco_route.sh $routed $build/low_nets/tile_pins/tile_pins.def $build/low_nets/tile_pins/nets.txt \
        $build/low_nets/tile_pins/route >@ stdout 2>@ stderr
    unset ::env(ECO_TOP_LAYER)
    set routed $build/low_nets/tile_pins/route/eco_route.odb
    if {[tile_pins_select $routed $build/low_nets/tile_pins_after]} {
        error "low nets: tile inputs still join no diode or driver on Metal3, see $build/low_nets/tile_pins_after/nets.txt"
    }
}
read_db $routed
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}

# Checks
set block [ord::get_db_block]
set high 0
foreach name $patch_nets {
    if {[high_wiring [$block findNet $name]]} {
        puts "top: $name still runs on Via4 or above"
        incr high
    }
}
if {$high} {
    error "low nets: $high nets that revision B reads run on Via4 or above"
}
if {[check_antennas -report_file $build/reports/5_5_low_nets_antennas.rpt]} {
    error "low nets: antenna violations, see $build/reports/5_5_low_nets_antennas.rpt"
}
if {![design_is_routed]} {
    error "low nets: some nets are not routed"
}

# Reports
connect_supplies
estimate_parasitics -global_routing
report_stage $build/reports 5_5_low_nets
write_db $build/5_5_low_nets.odb
