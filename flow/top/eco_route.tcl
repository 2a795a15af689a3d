# bsc_top ECO route of the touched nets, in a scratch session
#
# Every other net arrives as special wiring (eco_def.py hold), so the
# router sees it as fixed metal and cannot move it. The router moves
# neighbours and clock trunks of ordinary nets, even FIXED or dont_touch
# ones, and the top's clock tree is balanced by hand. This session starts
# from the DEF: the sign-off tool's closing notes (section ECOs) record a
# router crash when the nets are made special in a session read from the
# .odb, which we have not tried here.

source flow/top/load.tcl

set folder $::env(ECO_FOLDER)
read_top_lefs
read_def $folder/held.def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed_nets [$net getName]
    }
}
puts "eco route: [llength $routed_nets] nets to route"

# Layers and guides, as in the global route stage
# The patch stays below Metal5, so that Via4 and Metal5 keep revision A's
# masks along with the top metals. ECO_TOP_LAYER lowers the top layer
# further for nets that must join their diodes below it.
set top_layer Metal4
if {[info exists ::env(ECO_TOP_LAYER)]} {
    set top_layer $::env(ECO_TOP_LAYER)
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# The held wiring fills most of the router cells on every layer, so the
# guides of a few nets are allowed to overflow. The detailed router takes
# them round what is really in the way.
file mkdir $folder/reports
global_route -allow_congestion -verbose -congestion_report_file $folder/reports/congestion.rpt

# Antennas on the guides
# Jumpers only: a metal-only ECO can place no diode.
repair_antennas -jumper_only -iterations 3 -allow_congestion

# Route
# A few nets are clean within the first iterations or not at all: with
# the neighbours fixed, the router's later rounds on a stubborn violation
# took a minute each and changed nothing, so they stop at the twelfth.
set drc_report $folder/reports/drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter 12 -verbose 1]
detailed_route {*}$route_args

# Antennas on the routed wires
# Each round jumps the nets that check_antennas finds and routes them again.
# On routed wires repair_antennas has so far found the violations but
# placed no jumper, so the rounds stop as soon as it places none.
set round 0
while {[check_antennas] && $round < 4} {
    if {![repair_antennas -jumper_only -allow_congestion]} {
        break
    }
    detailed_route {*}$route_args
    incr round
}
set antennas [check_antennas -report_file $folder/reports/antennas.rpt]

# Checks
if {![file exists $drc_report]} {
    error "eco route: the router wrote no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set cells_after [llength [$block getInsts]]
puts "eco route: $violations router violations, $antennas nets over the antenna ratio, $round antenna rounds"
puts "eco route: $cells_before cells before, $cells_after after"
write_def $folder/routed.def
if {$violations} {
    error "eco route: $violations router violations, see $drc_report"
}
if {$antennas} {
    error "eco route: $antennas nets over the antenna ratio, see $folder/reports/antennas.rpt"
}
if {$cells_after != $cells_before} {
    error "eco route: the antenna repair added [expr {$cells_after - $cells_before}] cells"
}
foreach name $routed_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco route: net $name has no wire"
    }
}
