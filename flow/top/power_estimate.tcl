# Power estimate of one top database at the typical corner

source flow/top/load.tcl

foreach name {POWER_ODB POWER_ACTIVITY POWER_PARASITICS} {
    if {![info exists ::env($name)]} {
        error "power estimate: $name is not set"
    }
}
set odb $::env(POWER_ODB)
set activity $::env(POWER_ACTIVITY)
set parasitics $::env(POWER_PARASITICS)
foreach file [list $odb $activity $tile_views/bsc_tile_typ.lib] {
    if {![file exists $file]} {
        error "power estimate: $file not found"
    }
}

# Typical views
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty [sram_liberty typ_1p20V_25C]
read_liberty $tile_views/bsc_tile_typ.lib
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The placement estimate takes the platform's RC, as the stages before
# global route do, and the global-route estimate reads the stored routes
# with the fitted layer RC of the later stages.
switch $parasitics {
    placement {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    global_routing {
        if {![grt::have_routes]} {
            error "power estimate: $odb holds no global routes"
        }
        source flow/common/layer_rc.tcl
        estimate_parasitics -global_routing
    }
    default {
        error "power estimate: POWER_PARASITICS is $parasitics, not placement or global_routing"
    }
}

# Activity of release 1.2's sign-off simulation
# Pins named as in that netlist take its activity, and new cells fall
# back to propagated activity.
namespace eval ::so {}
source $activity

report_power -digits 4

# Own cells by group
# Every instance is summed by its master's kind and by the prefix of its
# name, so that the tree, repair and logic can be compared run by run.
array set no_keys {}
set scene [sta::parse_scene no_keys]
set groups [dict create]
foreach inst [get_cells *] {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {$master eq $sram || $master eq "bsc_tile"} continue
    set name [get_full_name $inst]
    if {[string match clock_trunk_* $name]} {
        set kind trunk
    } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
        set kind tree
    } elseif {[string match *_clk $name] || [string match *lgcp* $master]} {
        set kind gates
    } elseif {[string match wire* $name]} {
        set kind wire
    } else {
        set kind logic
    }
    set key "$kind $master"
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count sum
    } else {
        lassign {0 0.0} count sum
    }
    dict set groups $key [list [incr count] [expr {$sum + $total}]]
}
set own 0.0
set kinds [dict create]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count sum
    puts [format "power: %-30s %6d cells %8.3f mW" $key $count [expr {$sum * 1e3}]]
    set own [expr {$own + $sum}]
    set kind [lindex $key 0]
    dict set kinds $kind [expr {([dict exists $kinds $kind] ? [dict get $kinds $kind] : 0.0) + $sum}]
}
dict for {kind sum} $kinds {
    puts [format "power: kind %-10s %8.3f mW" $kind [expr {$sum * 1e3}]]
}
puts [format "power: own cells %.3f mW" [expr {$own * 1e3}]]
