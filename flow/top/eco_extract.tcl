# bsc_top extraction of the routed database for the ECO

source flow/top/load.tcl

set round $::env(ECO_ROUND)
set input [dict get {1 5_2_route 2 5_3_eco} $round]
set output [dict get {1 5_3_eco 2 5_4_eco} $round]
read_db $build/$input.odb
read_top_corners

# The final stage's extraction, with 2% more capacitance at the slow corner
# than sign-off's 1.12, so that a net repaired to its limit keeps a margin
# through fill and the final extraction (a mux2 output read 300.1 fF at
# sign-off against its 300 fF limit, after the ECO had passed it).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
file delete bsc_top.totCap
file mkdir $build/objects
set slow_factor [expr {1.12 * 1.02}]
adjust_rc -cc_factor $slow_factor -gndc_factor $slow_factor
write_spef $build/objects/${output}_slow.spef
adjust_rc -cc_factor [expr {0.88 / $slow_factor}] -gndc_factor [expr {0.88 / $slow_factor}]
write_spef $build/objects/${output}_fast.spef
