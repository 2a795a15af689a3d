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
check_antennas -report_file $build/reports/6_3_antennas.rpt

# Reports
estimate_parasitics -global_routing
report_stage $build/reports 6_3_grt
write_db $build/6_3_grt.odb
