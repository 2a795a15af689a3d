# bsc_top extraction of the routed database for the ECO

source flow/top/load.tcl

set round $::env(ECO_ROUND)
set input [dict get {1 5_2_route 2 5_3_eco} $round]
set output [dict get {1 5_3_eco 2 5_4_eco} $round]
read_db $build/$input.odb
read_top_corners

# The same extraction and corner scaling as the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
file delete bsc_top.totCap
file mkdir $build/objects
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/objects/${output}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/objects/${output}_fast.spef
