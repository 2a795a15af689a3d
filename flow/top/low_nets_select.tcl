# The nets that revision B reads and that run on Via4 or above, with a DEF
# of the routed top for the held route

source flow/top/load.tcl
source flow/top/high_wiring.tcl

read_db $build/5_4_eco.odb
set block [ord::get_db_block]
file mkdir $build/low_nets
set file [open $build/low_nets/nets.txt w]
set count 0
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "low nets: no net $name"
    }
    if {[high_wiring $net]} {
        puts $file [$net getName]
        incr count
    }
}
close $file
puts "top: $count of [llength $patch_nets] nets that revision B reads run on Via4 or above"
write_def $build/low_nets/5_4_eco.def
