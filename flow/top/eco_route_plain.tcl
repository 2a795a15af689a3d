# bsc_top ECO route without holding, for comparison only
#
# The stock incremental route on the same change: the touched nets lose
# their wires and the router runs on the whole database. Its output goes
# through the same check as the held route, which counts the untouched nets
# that it moved.

source flow/top/load.tcl

set folder $::env(ECO_FOLDER)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_NETS)]
set touched [regexp -all -inline {\S+} [read $file]]
close $file

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# A net left with one pin gets no guide, and the router stops at that pin
# (DRT-0222), so the pin is taken off the net until the route is done.
set lone_pins {}
global_route -start_incremental -allow_congestion
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set iterm [lindex [$net getITerms] 0]
        lappend lone_pins [list $iterm $net]
        $iterm disconnect
    }
}
global_route -end_incremental -allow_congestion

file mkdir $folder/reports
set drc_report $folder/reports/drc_plain.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
foreach entry $lone_pins {
    lassign $entry iterm net
    $iterm connect $net
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $folder/reports/antennas_plain.rpt]
puts "eco plain: $violations router violations, $antennas nets over the antenna ratio"
write_def $folder/eco_plain.def
