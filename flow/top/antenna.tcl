# bsc_top antenna figures at the tile boundary

source flow/top/load.tcl
source flow/common/reports.tcl

read_db $build/4_3_spares.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}

# Tile abstract
# The antenna repair of the route stages sees a top wire into a tile only
# through the gate area that the tile's abstract gives each input. Without
# it that wire has no gate at its end and gets no diode, so the stage stops
# unless every signal input of the abstract carries ANTENNAGATEAREA and
# every output ANTENNADIFFAREA.
set file [open $tile_views/bsc_tile.lef]
set lines [split [read $file] \n]
close $file
set pins 0
set missing {}
set pin ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
        set figures {}
    } elseif {$pin ne "" && [regexp {^  END } $line]} {
        if {[dict exists $figures SIGNAL]} {
            incr pins
            if {([dict exists $figures INPUT] && ![dict exists $figures ANTENNAGATEAREA]) ||
                ([dict exists $figures OUTPUT] && ![dict exists $figures ANTENNADIFFAREA])} {
                lappend missing $pin
            }
        }
        set pin ""
    } elseif {$pin ne ""} {
        foreach word {SIGNAL INPUT OUTPUT ANTENNAGATEAREA ANTENNADIFFAREA} {
            if {[string first $word $line] >= 0} {
                dict set figures $word 1
            }
        }
    }
}
if {$pins == 0} {
    error "antenna: no signal pin read from $tile_views/bsc_tile.lef"
}
if {[llength $missing]} {
    error "antenna: [llength $missing] of $pins tile pins have no antenna figure, first [lindex $missing 0]"
}
puts "top: antenna figures on all $pins signal pins of the tile abstract"

# Diodes
# None are placed here. The global route stage repairs every net over the
# ratio, tile pins included, and a diode stands at a tile pin only where
# that repair puts one.
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}
puts "top: $diodes antenna diodes before global route"

# Reports
estimate_parasitics -placement
report_stage $build/reports 4_4_antenna
write_db $build/4_4_antenna.odb
