# bsc_tile global route

source flow/common/corners.tcl
source flow/common/reports.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/tile

read_db $build/6_2_cts.odb
read_corners [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set ::clock_tree_built 1
read_sdc constraints/bsc_tile_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Signals stay on Metal2 to Metal4 (Metal1 serves the pins and rails), and
# Metal5 holds only the supply straps. Metal2 is kept lighter for pin
# access. Metal3 carries all the horizontal wiring without signals on
# Metal5, and next to the west edge it also takes the inputs, whose Metal3
# pins fill that edge at 0.84 um. Metal2 at 0.65 and Metal3 at 0.15
# overflowed there by one or two tracks in 17 cells of the router's
# grid, and 0.55 and 0.05 routed clean at 55.5% utilization. At 57.5%,
# Metal3 at 0.05 overflowed by 5 beside the west pins and in the middle
# of the second slot, so Metal3 gets no adjustment.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.15

# Route
file mkdir $build/reports
global_route -congestion_report_file $build/reports/6_3_congestion.rpt -verbose

# Antennas
# The diodes go in before the first estimate: estimate_parasitics stops
# with EST-0104 when repair_antennas ran between two estimates.
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
estimate_parasitics -global_routing
report_stage $build/reports 6_3_grt_route

# Timing repair
# Repaired cells are legalized and only their nets routed again. Setup is
# repaired to a margin of 0.3 ns. At 57% utilization the scan enable and
# reset trees, strings of small buffers with 200 fF loads, read 0.13 ns
# here and -0.16 ns at sign-off after detailed routing, with 0.1 ns asked.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.04 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion_repair.rpt
check_placement -verbose

# Scan enable and reset trees
# A buffer of these trees whose edge is slower than 0.4 ns at the slow
# corner is sized up by as much as its edge is slow, to sg13g2_buf_4 at
# most. The trees carry no switching in function, so this costs only
# area, while a buf_1 with a 200 fF load changed its delay by 0.1 ns
# between this estimate and sign-off when its route moved.
set block [ord::get_db_block]
proc buffer_tree {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend found $inst
        lappend found {*}[buffer_tree [[$inst findITerm X] getNet]]
    }
    return $found
}
set trees [concat [buffer_tree [$block findNet scan_en]] [buffer_tree [$block findNet core_rst_n]]]
set strength {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4}
set tree_sizes {}
foreach inst $trees {
    set master [[$inst getMaster] getName]
    if {![dict exists $strength $master]} continue
    set pin [get_pins [$inst getName]/X]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set needed [expr {[dict get $strength $master] * $slew / 0.4}]
    if {$needed <= [dict get $strength $master]} continue
    dict set tree_sizes $inst [expr {$needed <= 2 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
}

# Clock leaves
# A tree buffer that drives only register clock pins was a buf_8 that
# spent more on its own switching than it saved in edge rate. A leaf of up
# to six clock pins whose edge is under 48 ps at the slow corner becomes
# sg13g2_buf_2, and every other leaf sg13g2_buf_4. The full leaves are the
# late ones below u_gate_t3 and u_gate_t4, and a buf_2 on them or on the
# longer leaf wires took the insertion of the timing views 15 ps past its
# range after detailed routing. The smaller leaves add 10 to 50 ps at the
# slow corner, so the branch to u_gate_t3 and u_gate_t4, the late side of
# the tree, gets sg13g2_buf_16.
set leaf_sizes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set sinks 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            set sinks 0
            break
        }
        incr sinks
    }
    if {$sinks == 0} continue
    set pin [get_pins [$inst getName]/X]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict set leaf_sizes $inst [expr {$sinks <= 6 && $slew < 0.048 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
}

global_route -start_incremental
dict for {inst master} [dict merge $tree_sizes $leaf_sizes] {
    $inst swapMaster [[ord::get_db] findMaster $master]
}
set branches {}
foreach gate {u_gate_t3 u_gate_t4} {
    set branch [[[[$block findITerm $gate/u_gate/CLK] getNet] getFirstOutput] getInst]
    if {$branch ni $branches} {
        $branch swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        lappend branches $branch
    }
}
set small [llength [lsearch -all [dict values $leaf_sizes] sg13g2_buf_2]]
puts "grt: [llength $trees] buffers in the scan enable and reset trees, [dict size $tree_sizes] sized up"
puts "grt: clock leaves $small at sg13g2_buf_2 and [expr {[dict size $leaf_sizes] - $small}] at\
    sg13g2_buf_4, [lmap branch $branches {$branch getName}] at sg13g2_buf_16"

# Power recovery
# Cells on paths with more than 0.1 ns of setup slack are downsized on the
# wire RC fitted to the extraction, while slew and capacitance keep 15% in
# hand. The scan enable and reset trees are left alone, because this
# estimate reads them about 0.3 ns better than sign-off does.
read_corner_rc flow/common/layer_rc.tcl {slow 1.12 fast 0.88}
estimate_parasitics -global_routing
set kept [lmap inst $trees {$inst getName}]
set_dont_touch [get_cells $kept]
repair_timing -recover_power 100 -setup_margin 0.1 -verbose
repair_design -slew_margin 15 -cap_margin 15
unset_dont_touch [get_cells $kept]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion_power.rpt
check_placement -verbose
check_antennas -report_file $build/reports/6_3_antennas.rpt

# Reports
# On the platform's RC again, as in the stages before and after.
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}
estimate_parasitics -global_routing
report_stage $build/reports 6_3_grt
tee -file $build/reports/6_3_grt_clock.rpt "report_clock_latency -scenes slow -digits 3"
tee -append -file $build/reports/6_3_grt_clock.rpt "report_clock_latency -scenes fast -digits 3"
write_db $build/6_3_grt.odb
