# bsc_top spare gates around the spare flip-flops

source flow/top/load.tcl
source flow/common/reports.tcl
source flow/top/spare_report.tcl

read_db $build/4_2_cts.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/bsc_top_func.sdc
set_propagated_clock [all_clocks]
read_corner_rc $platform/setRC.tcl {slow 1.12 fast 0.88}

set db [ord::get_db]
set block [ord::get_db_block]

# Places of the tree stage
# Every instance of the tree stage's database must keep its place and
# orientation, because a moved tree buffer changes the clock arrival (the
# decoder's beam-0 gated tree once lost 0.13 ns of spread this way). The
# list is written here and compared after legalization. SPARES_PLACES
# names another list to compare against, for the bad case.
file mkdir $build/objects
set places_file $build/objects/4_2_cts_places.tsv
if {[info exists ::env(SPARES_PLACES)]} {
    set places_file $::env(SPARES_PLACES)
} else {
    set file [open $places_file w]
    foreach inst [$block getInsts] {
        puts $file [join [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    close $file
}

# Cluster contents
# Fifteen gates join each spare flip-flop. Every input is tied low, at
# most eight to a tie cell, as the kit's fanout limit asks. The gates and
# their ties are dont_touch, so that no repair sizes or removes them, and
# the flip-flop stays free, since the tree builder and the hold repair
# must reach it.
set spare_gates {
    sg13g2_inv_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_2 1
    sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 1
}
set ties_per_net 8

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\w+)_(\d+)_dff$} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "spares: no spare flip-flop found"
}

proc new_tie {prefix count x y} {
    global db block
    set name ${prefix}_tielo_$count
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_low_$count]
    [$tie findITerm L_LO] connect $net
    return $net
}

# Gates beside each flip-flop
# They are set down in two rows east of the flip-flop and made legal below,
# with every other instance locked.
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
foreach flop $flops {
    regexp {^(spare_\w+_\d+)_dff$} [$flop getName] -> prefix
    lassign [$flop getLocation] x0 y0
    set x [expr {$x0 + [[$flop getMaster] getWidth]}]
    set row 0
    set tie_count 0
    set tie_loads $ties_per_net
    set low_net ""
    foreach {master_name count} $spare_gates {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_[string map {sg13g2_ {}} $master_name]_$index
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x [expr {$y0 + $row * $row_height}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$tie_loads == $ties_per_net} {
                    set low_net [new_tie $prefix $tie_count $x [expr {$y0 + (1 - $row) * $row_height}]]
                    incr tie_count
                    set tie_loads 0
                }
                $iterm connect $low_net
                incr tie_loads
            }
            if {$row == 1} {
                set x [expr {$x + [$master getWidth]}]
            }
            set row [expr {1 - $row}]
        }
    }
}
connect_supplies

# An instance is held only once it is wired, since odb refuses to connect
# a dont_touch one.
foreach inst [$block getInsts] {
    if {[regexp {^spare_\w+_\d+_} [$inst getName]] && ![string match *_dff* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
# Legalization of the spares alone
# A spare may move at most 100 um across and 20 um up or down, so that each
# cluster stays beside its flip-flop, and the stage stops if one finds no
# free site within that.
set locked {}
foreach inst [$block getInsts] {
    set spare [expr {[regexp {^spare_\w+_\d+_} [$inst getName]] && ![string match *_dff* [$inst getName]]}]
    if {[$inst getPlacementStatus] eq "PLACED" && !$spare} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance of each gate from its flip-flop
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> prefix] || [string match *_dff [$inst getName]]} continue
    lassign [[$block findInst ${prefix}_dff] getLocation] flop_x flop_y
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
puts [format "spares: farthest gate %s, %.2f um from its flip-flop" $farthest_name [expr {$farthest / 1000.0}]]

# Unmoved cells
set file [open $places_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
set moved {}
set compared 0
foreach line $lines {
    if {![regexp {^(\S+)\t(-?\d+)\t(-?\d+)\t(\S+)$} $line -> name x y orient]} {
        error "spares: unread line in $places_file: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name (removed)"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend moved "$name ([join [$inst getLocation] { }] [$inst getOrient], was $x $y $orient)"
    }
    incr compared
}
if {$compared == 0} {
    error "spares: no placement read from $places_file"
}
if {[llength $moved]} {
    error "spares: [llength $moved] of $compared cells of the tree stage moved, first [lindex $moved 0]"
}
puts "spares: all $compared cells of the tree stage in place"

spare_report

estimate_parasitics -placement
report_stage $build/reports 4_3_spares
write_db $build/4_3_spares.odb
