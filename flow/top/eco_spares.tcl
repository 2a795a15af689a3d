# Revision B: the logic patch wired from revision A's spares

package require json
source flow/top/load.tcl

set start $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set out $::env(ECO_OUT)
file mkdir $out

read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $patch_file]
set patch [json::json2dict [read $file]]
close $file
set gates [dict get $patch gates]
set moves [dict get $patch moves]

# Nets by the names that the patch gives
# A bus bit or a tile net can carry escaped brackets in the database.
proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return ""
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Free spares
# A spare is free while its output is open. The clock nets are listed
# here, so that the patch can be refused if it touches one.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_\d+_} [$inst getName]] || [string match *_dff* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free [$master getName] $inst
    }
}

# Fixed points of each gate
# A gate's place is pulled towards the driver of each net that it reads,
# towards each pin that it will drive, and towards the other patch gates
# that it is wired to.
set known_nets {}
set pulls {}
set links {}
foreach gate $gates {
    set name [dict get $gate name]
    dict set pulls $name {}
    dict set links $name {}
    dict for {pin net_name} [dict get $gate inputs] {
        set net [find_net $net_name]
        if {$net ne ""} {
            set driver [net_driver $net]
            if {$driver ne ""} {
                dict lappend pulls $name [iterm_xy $driver]
            } else {
                foreach bterm [$net getBTerms] {
                    set box [[lindex [$bterm getBPins] 0] getBBox]
                    dict lappend pulls $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            dict set known_nets $net_name $net
        }
    }
}
foreach move $moves {
    set inst [find_inst [dict get $move instance]]
    set iterm [$inst findITerm [dict get $move pin]]
    foreach gate $gates {
        dict for {pin net_name} [dict get $gate output] {
            if {$net_name eq [dict get $move to]} {
                dict lappend pulls [dict get $gate name] [iterm_xy $iterm]
            }
        }
    }
}
foreach gate $gates {
    dict for {pin out_name} [dict get $gate output] {
        foreach other $gates {
            dict for {other_pin in_name} [dict get $other inputs] {
                if {$in_name eq $out_name} {
                    dict lappend links [dict get $gate name] [dict get $other name]
                    dict lappend links [dict get $other name] [dict get $gate name]
                }
            }
        }
    }
}

# Targets by relaxation: fixed pulls stay, linked gates average
set targets {}
foreach gate $gates {
    set name [dict get $gate name]
    set points [dict get $pulls $name]
    if {[llength $points] == 0} {
        set points [concat {*}[dict values $pulls]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    dict set targets $name [list $x $y]
}
for {set round 0} {$round < 20} {incr round} {
    foreach gate $gates {
        set name [dict get $gate name]
        set points [concat [dict get $pulls $name] [lmap other [dict get $links $name] {dict get $targets $other}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        dict set targets $name [list $x $y]
    }
}

# Nearest free spare of each type
# Gates with the most fixed points choose first.
set order [lsort -integer -decreasing -index 1 [lmap gate $gates {list [dict get $gate name] [llength [dict get $pulls [dict get $gate name]]]}]]
set chosen {}
foreach entry $order {
    set name [lindex $entry 0]
    foreach gate $gates {
        if {[dict get $gate name] eq $name} {
            set type [dict get $gate type]
        }
    }
    if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
        error "eco: no free spare $type left for $name"
    }
    lassign [dict get $targets $name] tx ty
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free $type] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    dict set chosen $name $best
    lassign [$best getLocation] x y
    puts [format "eco: %-10s %-15s on %-28s at %8.1f %7.1f, %6.1f um from its target" $name $type [$best getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# Rewire
# Spare inputs leave their ties, the outputs get the patch's new nets, and
# the moved pins leave their nets for the new ones. Every net that gains or
# loses a pin is listed for the router.
set touched {}
proc touch {net} {
    global touched
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} {
        error "eco: the patch reaches [$net getSigType] net [$net getName]"
    }
    dict set touched [$net getName] 1
}
proc patch_net {name} {
    global known_nets block
    if {[dict exists $known_nets $name]} {
        return [dict get $known_nets $name]
    }
    set net [find_net $name]
    if {$net eq ""} {
        set net [odb::dbNet_create $block $name]
    }
    dict set known_nets $name $net
    return $net
}
foreach gate $gates {
    set inst [dict get $chosen [dict get $gate name]]
    $inst setDoNotTouch 0
    dict for {pin net_name} [dict get $gate inputs] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old
            $iterm disconnect
        }
        set net [patch_net $net_name]
        $iterm connect $net
        touch $net
    }
    dict for {pin net_name} [dict get $gate output] {
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    $inst setDoNotTouch 1
}
foreach move $moves {
    set inst [find_inst [dict get $move instance]]
    set iterm [$inst findITerm [dict get $move pin]]
    set old [$iterm getNet]
    if {$old eq "NULL" || $old ne [find_net [dict get $move from]]} {
        error "eco: [dict get $move instance]/[dict get $move pin] is not on [dict get $move from]"
    }
    touch $old
    $iterm disconnect
    set net [patch_net [dict get $move to]]
    $iterm connect $net
    touch $net
}

# The clock nets stay: no touched net may reach a clock pin.
foreach name [dict keys $touched] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            error "eco: touched net $name reaches clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set file [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
set file [open $out/spares_used.txt w]
puts $file "# gate\ttype\tspare\tx_um\ty_um"
dict for {name inst} $chosen {
    lassign [$inst getLocation] x y
    puts $file [format "%s\t%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file
puts "eco: [dict size $chosen] spares used, [llength $moves] pins moved, [dict size $touched] nets touched"
write_db $out/eco_connect.odb
