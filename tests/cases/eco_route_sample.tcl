# Sample metal-only ECO on a routed top for the ECO route stage
#
# No spare cells stand in the release database yet, so this rewires live
# inputs instead: in each cell of a 4 x 4 grid over the die, the input pin
# nearest the cell's centre moves to another net that has a pin 20 to 60 um
# away (the nearest to 35 um), and one input on a tie cell's net moves as
# well. Nothing is placed, resized or removed, and no clock net is touched.
# The wires stay as they were, so the moved pins are open until the ECO
# route.

set input_odb $::env(SAMPLE_ODB)
set folder $::env(SAMPLE_FOLDER)

# Grid and reach (least, aimed and most, in um) can be set for other samples
set grid 4
if {[info exists ::env(SAMPLE_GRID)]} {
    set grid $::env(SAMPLE_GRID)
}
lassign {20000 35000 60000} reach_min reach_aim reach_max
if {[info exists ::env(SAMPLE_REACH)]} {
    lassign [lmap value $::env(SAMPLE_REACH) {expr {int($value * 1000)}}] reach_min reach_aim reach_max
}
read_db $input_odb
set block [ord::get_db_block]
file mkdir $folder

# Nets that must keep their wiring
proc is_clock_net {net} {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        return 1
    }
    if {[regexp -nocase {clk|clock} [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    return [expr {![regexp {antenna|tie|fill|decap} [$master getName]]}]
}

# Candidate inputs and their places
set candidates {}
set tie_loads {}
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_clock_net $net]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$iterm getAvgXY] - x y
        if {[regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
            lappend tie_loads [list $iterm $x $y]
        } elseif {[llength [$net getITerms]] >= 3} {
            lappend candidates [list $iterm $x $y]
        }
    }
}
puts "sample: [llength $candidates] candidate inputs, [llength $tie_loads] inputs on tie nets"

# Nets with a driven pin near a point, found in a coarse bucket grid
set bucket 20000
set buckets [dict create]
foreach net [$block getNets] {
    if {[is_clock_net $net] || [net_driver $net] eq "NULL"} continue
    if {[regexp {^sg13g2_tie} [[[[net_driver $net] getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        dict lappend buckets "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $net $x $y]
    }
}

proc nearby_net {iterm x y} {
    global bucket buckets reach_min reach_aim reach_max
    set own [$iterm getNet]
    set inst [$iterm getInst]
    set best NULL
    set best_distance 0
    set span [expr {$reach_max / $bucket + 1}]
    for {set i -$span} {$i <= $span} {incr i} {
        for {set j -$span} {$j <= $span} {incr j} {
            set key "[expr {$x / $bucket + $i}] [expr {$y / $bucket + $j}]"
            if {![dict exists $buckets $key]} continue
            foreach entry [dict get $buckets $key] {
                lassign $entry net px py
                if {$net eq $own} continue
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $reach_min || $distance > $reach_max} continue
                set shared 0
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        set shared 1
                    }
                }
                if {$shared} continue
                if {$best eq "NULL" || abs($distance - $reach_aim) < abs($best_distance - $reach_aim)} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return [list $best $best_distance]
}

# One input a grid cell
set die [$block getDieArea]
set columns $grid
set rows $grid
set moves {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set cx [expr {[$die xMin] + ($column + 0.5) * [$die dx] / $columns}]
        set cy [expr {[$die yMin] + ($row + 0.5) * [$die dy] / $rows}]
        set ranked {}
        foreach entry $candidates {
            lassign $entry iterm x y
            lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $iterm $x $y]
        }
        foreach entry [lsort -real -index 0 $ranked] {
            lassign $entry - iterm x y
            if {abs($x - $cx) > [$die dx] / (2.0 * $columns) || abs($y - $cy) > [$die dy] / (2.0 * $rows)} break
            lassign [nearby_net $iterm $x $y] target distance
            if {$target ne "NULL"} {
                lappend moves [list $iterm $target $distance]
                break
            }
        }
    }
}
foreach entry $tie_loads {
    lassign $entry iterm x y
    lassign [nearby_net $iterm $x $y] target distance
    if {$target ne "NULL"} {
        lappend moves [list $iterm $target $distance]
        break
    }
}

# Rewire
set touched [dict create]
set file [open $folder/moves.txt w]
foreach move $moves {
    lassign $move iterm target distance
    set old [$iterm getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $file [format "%s %s -> %s %.1f um" $pin [$old getName] [$target getName] [expr {$distance / 1000.0}]]
    $iterm disconnect
    $iterm connect $target
    dict set touched [$old getName] 1
    dict set touched [$target getName] 1
}
close $file
set file [open $folder/touched.txt w]
puts $file [join [dict keys $touched] \n]
close $file
puts "sample: [llength $moves] pins moved, [dict size $touched] nets touched"

write_db $folder/eco.odb
write_def $folder/eco.def
