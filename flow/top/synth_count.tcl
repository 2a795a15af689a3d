# Own cells of the synthesized top, without the tiles and SRAMs

set netlist $::env(NETLIST)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib

# The tile needs a master to link, and its abstract is enough.
read_lef $::env(TILE_VIEWS_DIR)/bsc_tile.lef
read_verilog $netlist
link_design bsc_top

# Tally by kind
set kinds {all buffer inverter flop clock_gate tie}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$master getName]
        continue
    }
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set found {all}
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} { lappend found buffer }
    if {[regexp {^sg13g2_inv} $name]} { lappend found inverter }
    if {[regexp {^sg13g2_s?df} $name]} { lappend found flop }
    if {[regexp {^sg13g2_s?lgcp} $name]} { lappend found clock_gate }
    if {[regexp {^sg13g2_tie} $name]} { lappend found tie }
    foreach kind $found {
        incr count($kind)
        set area($kind) [expr {$area($kind) + $cell_area}]
    }
}

puts "top: own cells [format {%d, %.0f um2} $count(all) $area(all)]"
puts "top: without buffers [format {%d, %.0f um2} \
    [expr {$count(all) - $count(buffer)}] [expr {$area(all) - $area(buffer)}]]"
foreach kind [lrange $kinds 1 end] {
    puts [format "top: %-10s %6d %10.0f um2" $kind $count($kind) $area($kind)]
}
foreach master [lsort -unique $macros] {
    puts "top: macro $master x[llength [lsearch -all $macros $master]]"
}

# By unit, from the instance path
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] /] 0]
    regsub {^g_lane\[[0-9]\]\.} $unit {} unit
    if {[string first / [$inst getName]] < 0} { set unit (top) }
    if {![info exists unit_count($unit)]} {
        set unit_count($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_count($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach unit [lsort [array names unit_count]] {
    puts [format "unit %-24s %6d %10.0f um2" $unit $unit_count($unit) $unit_area($unit)]
}
