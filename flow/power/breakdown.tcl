# Power of a routed level by group, from a sign-off run's database and activity
#   POWER_RUN=build/tile/signoff POWER_LEVEL=bsc_tile POWER_OUT=build/power/bsc_tile \
#   openroad -exit flow/power/breakdown.tcl

set run $::env(POWER_RUN)
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out

foreach file [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef \
        $run/activity/activity.tcl $run/power/ports.sdc constraints/${level}_func.sdc] {
    if {![file exists $file]} {
        error "breakdown: $file is missing"
    }
}

# Typical corner, as the sign-off power check
# The macros are read from the run's own copies of their views, because
# the power figure was taken with them: the SRAM's A_DOUT arcs are
# combinational there, which lets the run's activity reach the capture
# registers behind them.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
    read_liberty $lib
}
read_db $run/layout/final.odb

set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Activity and port loads of the sign-off run
# The clocks are read only after the power is taken: with clocks defined,
# every pin of the clock network takes its clock's full toggle rate in
# place of the run's, which is wrong behind a clock gate.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set scene [sta::cmd_scene]
proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Power of each instance
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [plain $inst] 1
}

set groups [dict create]
set unannotated 0
set left [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        set group other
    } elseif {$cell eq $sram || $cell eq "bsc_tile"} {
        set group macro
    } elseif {[dict exists $registers $name]} {
        set group register
    } else {
        set group combinational
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || $group eq "other"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
            puts $left "[plain $pin] [get_property $pin activity]"
        }
    }
    dict set groups $name [list $inst $cell $group [sta::instance_power $inst $scene] 0]
}
close $left
puts "breakdown: [dict size $groups] instances, $unannotated pins without the run's activity"

# Clock pins alone
# Every other pin of the registers and every SRAM input but A_CLK is held
# at its duty with no toggle. What the register then draws is its clock
# pin's energy, and what the SRAM draws is its access energy on A_CLK.
# The duties are all read before the first change, because each change
# makes the next read propagate the activity of the whole netlist again.
set held {}
dict for {name entry} $groups {
    lassign $entry inst cell group
    if {$group ni {register macro} || $cell eq "bsc_tile"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "A_CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
set held_pins [expr {[llength $held] / 2}]
dict for {name entry} $groups {
    lassign $entry inst cell group
    if {$group ni {register macro} || $cell eq "bsc_tile"} continue
    dict set groups $name [lreplace $entry 4 4 [lindex [sta::instance_power $inst $scene] 3]]
}
puts "breakdown: $held_pins register and SRAM pins held"

# Clock network
# A cell whose output carries a clock is part of the tree: buffers, gates
# and the inverters of a clock path.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![llength [get_property $pin clocks]]} continue
    set name [plain [$pin instance]]
    if {[dict exists $groups $name] && [lindex [dict get $groups $name] 2] eq "combinational"} {
        dict set groups $name [lreplace [dict get $groups $name] 2 2 clock]
    }
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_only_w"
dict for {name entry} $groups {
    lassign $entry inst cell group power held
    puts $table [join [list $name $cell $group {*}$power $held] \t]
}
close $table

# Clock nets
set nets [open $out/clock_nets.tsv w]
puts $nets "net\tdriver\twire_f\tpin_f\tloads"
set seen [dict create]
dict for {name entry} $groups {
    lassign $entry inst cell group
    if {$group ne "clock"} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [$pin net]
        if {$net eq "NULL" || [dict exists $seen [plain $net]]} continue
        dict set seen [plain $net] 1
        puts $nets [join [list [plain $net] $cell [$net wire_capacitance $scene max] \
            [$net pin_capacitance $scene max] [expr {[llength [get_pins -of_objects $net]] - 1}]] \t]
    }
}
foreach port [get_ports -quiet {core_clk fabric_clk}] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    puts $nets [join [list [plain $net] port [$net wire_capacitance $scene max] \
        [$net pin_capacitance $scene max] [llength [get_pins -of_objects $net]]] \t]
}
close $nets
puts "breakdown: [dict size $seen] clock nets"
