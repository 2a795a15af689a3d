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
# A spare is free while its output is open. One whose output the held
# wiring leaves no access to is named in ECO_EXCLUDE by an earlier attempt.
set excluded {}
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
    set file [open $::env(ECO_EXCLUDE)]
    set excluded [split [string trim [read $file]] \n]
    close $file
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_\d+_} [$inst getName]] || [string match *_dff* [$inst getName]]} continue
    if {[$inst getName] in $excluded} continue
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

# Places, from the moved pins backwards
# The gate that drives a moved pin takes the free spare nearest that pin,
# and every gate takes the free spare nearest the gate that it feeds, so
# that the patch sits in one cluster beside the logic that it joins. A
# gate that feeds no other takes the spare nearest the drivers of its
# inputs.
proc nearest_spare {type x y} {
    global free chosen
    if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
        error "eco: no free spare $type left"
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free $type] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    return [list $best $best_distance]
}

set gate_of {}
set driver_of {}
foreach gate $gates {
    dict set gate_of [dict get $gate name] $gate
    dict for {pin net_name} [dict get $gate output] {
        dict set driver_of $net_name [dict get $gate name]
    }
}
set queue {}
set targets {}
foreach move $moves {
    set name [dict get $driver_of [dict get $move to]]
    if {[dict exists $targets $name]} continue
    set iterm [[find_inst [dict get $move instance]] findITerm [dict get $move pin]]
    dict set targets $name [iterm_xy $iterm]
    lappend queue $name
}
set chosen {}
proc assign {name} {
    global gate_of targets chosen dbu
    set gate [dict get $gate_of $name]
    lassign [dict get $targets $name] tx ty
    lassign [nearest_spare [dict get $gate type] $tx $ty] inst distance
    dict set chosen $name $inst
    lassign [$inst getLocation] x y
    puts [format "eco: %-12s %-15s on %-28s at %8.1f %7.1f, %6.1f um from its target" $name [dict get $gate type] \
        [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
    return [list $x $y]
}
while {[llength $queue]} {
    set queue [lassign $queue name]
    set place [assign $name]
    dict for {pin net_name} [dict get [dict get $gate_of $name] inputs] {
        if {[dict exists $driver_of $net_name]} {
            set feeder [dict get $driver_of $net_name]
            if {![dict exists $targets $feeder]} {
                dict set targets $feeder $place
                lappend queue $feeder
            }
        }
    }
}
foreach gate $gates {
    set name [dict get $gate name]
    if {[dict exists $chosen $name]} continue
    set points {}
    dict for {pin net_name} [dict get $gate inputs] {
        set net [find_net $net_name]
        if {$net ne "" && [net_driver $net] ne ""} {
            lappend points [iterm_xy [net_driver $net]]
        }
    }
    if {![llength $points]} {
        error "eco: $name feeds no moved pin and reads no placed driver"
    }
    dict set targets $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    assign $name
}

# Long patch nets
# A patch net with loads further than the reach below from its driver
# gets a free spare buf_4 beside the driver for those loads, since an _1
# gate on 0.15 pF of wire breaks the slew limit (the abort net from the
# decoder to armed in the refresh control runs about 600 um). The near
# loads stay on the gate, so that the buffer is not in their path.
set reach [expr {200 * $dbu}]
set buffers {}
set far_loads {}
foreach gate $gates {
    set name [dict get $gate name]
    dict for {pin net_name} [dict get $gate output] {
        lassign [[dict get $chosen $name] getLocation] x y
        set far {}
        set farthest 0
        foreach other $gates {
            dict for {other_pin in_name} [dict get $other inputs] {
                if {$in_name ne $net_name} continue
                lassign [[dict get $chosen [dict get $other name]] getLocation] load_x load_y
                set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$distance > $reach} {
                    lappend far "[dict get $other name]/$other_pin"
                    set farthest [expr {max($farthest, $distance)}]
                }
            }
        }
        foreach move $moves {
            if {[dict get $move to] ne $net_name} continue
            lassign [iterm_xy [[find_inst [dict get $move instance]] findITerm [dict get $move pin]]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance > $reach} {
                lappend far "[dict get $move instance]/[dict get $move pin]"
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        if {[llength $far]} {
            lassign [nearest_spare sg13g2_buf_4 $x $y] inst distance
            set buffer_name eco_buffer_[llength $buffers]
            dict set chosen $buffer_name $inst
            lappend buffers [list $buffer_name $net_name]
            foreach load $far {
                dict set far_loads $load ${net_name}_far
            }
            puts [format "eco: %-12s sg13g2_buf_4    on %-28s drives %d loads of %s over %.1f um" $buffer_name \
                [$inst getName] [llength $far] $net_name [expr {$farthest / double($dbu)}]]
        }
    }
}

# Nets on the frozen layers
# The ECO route stays on Metal2 to Metal4, and sign-off's frozen check
# holds Via4 and everything above as in revision A. A touched net whose
# revision A wiring reaches Via4 or Metal5 would lose those shapes when it
# is routed again (in release 1.3's first layout, fabric_rst_synced_n ran
# 677 um on Metal5 from the FIFO to the decoder). A patch input on such a
# net taps instead the nearest copy of the signal that stays below Via4:
# a net behind non-inverting buffers, or else one behind an inverter, which
# a free spare inv_1 beside the gate turns back. The patch's logic is
# unchanged either way. A copy further than 150 um from the gate is not
# taken, and the net is then kept and reported.
set frozen_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
proc frozen_wiring {net} {
    global frozen_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set name [[$decoder getTechVia] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set name [[$decoder getVia] getName]
        } elseif {[$decoder getLayer] ne "NULL"} {
            set name [[$decoder getLayer] getName]
        } else {
            continue
        }
        foreach layer $frozen_layers {
            if {[string match ${layer}* $name]} {
                return 1
            }
        }
    }
}

# Copies of a net's signal: {net inverted} behind buffers and at most one inverter
proc signal_copies {net} {
    set copies {}
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry current inverted
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    set output X
                    set flips 0
                } elseif {[string match sg13g2_inv_* $master] && !$inverted} {
                    set output Y
                    set flips 1
                } else {
                    continue
                }
                set copy [[$inst findITerm $output] getNet]
                if {$copy eq "NULL" || [$copy getSigType] ne "SIGNAL" || [$copy isSpecial]} continue
                lappend copies [list $copy [expr {$inverted || $flips}]]
                lappend next [list $copy [expr {$inverted || $flips}]]
            }
        }
        set front $next
    }
    return $copies
}

set tapped {}
set restores {}
foreach gate $gates {
    set inst [dict get $chosen [dict get $gate name]]
    lassign [$inst getLocation] x y
    dict for {pin net_name} [dict get $gate inputs] {
        set net [find_net $net_name]
        if {$net eq "" || ![frozen_wiring $net]} continue
        set best ""
        set best_rank ""
        foreach entry [signal_copies $net] {
            lassign $entry copy inverted
            if {[frozen_wiring $copy]} continue
            foreach iterm [$copy getITerms] {
                lassign [iterm_xy $iterm] copy_x copy_y
                set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
                if {$distance > 150 * $dbu} continue
                set rank [list $inverted $distance]
                if {$best eq "" || $inverted < [lindex $best_rank 0] || \
                        ($inverted == [lindex $best_rank 0] && $distance < [lindex $best_rank 1])} {
                    set best [list $copy $inverted]
                    set best_rank $rank
                }
            }
        }
        if {$best eq ""} {
            puts "eco: $net_name has wiring on Via4 or above and no copy below it within 150 um; frozen will fail"
            continue
        }
        lassign $best copy inverted
        set distance [expr {[lindex $best_rank 1] / double($dbu)}]
        if {!$inverted} {
            dict set tapped "[dict get $gate name]/$pin" [$copy getName]
            puts [format "eco: %s/%s taps %s, a buffered copy of %s, which has wiring on Via4 or above (%.1f um away)" \
                [dict get $gate name] $pin [$copy getName] $net_name $distance]
            continue
        }
        set restore eco_restore_[dict size $restores]
        lassign [nearest_spare sg13g2_inv_1 $x $y] restore_inst -
        dict set chosen $restore $restore_inst
        dict set restores $restore [list $restore_inst [$copy getName]]
        dict set tapped "[dict get $gate name]/$pin" ${restore}_net
        puts [format "eco: %s/%s taps %s, the inverse of %s, which has wiring on Via4 or above (%.1f um away), through %s on %s" \
            [dict get $gate name] $pin [$copy getName] $net_name $distance $restore [$restore_inst getName]]
    }
}

# Rewire
# Spare inputs leave their ties, the outputs get the patch's new nets, and
# the moved pins leave their nets for the new ones. Every net that gains or
# loses a pin is listed for the router.
set known_nets {}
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
        if {[dict exists $far_loads "[dict get $gate name]/$pin"]} {
            set net_name [dict get $far_loads "[dict get $gate name]/$pin"]
        }
        if {[dict exists $tapped "[dict get $gate name]/$pin"]} {
            set net_name [dict get $tapped "[dict get $gate name]/$pin"]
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
foreach entry $buffers {
    lassign $entry buffer_name net_name
    set inst [dict get $chosen $buffer_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm A]
    set old [$iterm getNet]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $iterm connect [patch_net $net_name]
    [$inst findITerm X] connect [patch_net ${net_name}_far]
    touch [patch_net ${net_name}_far]
    $inst setDoNotTouch 1
}
foreach {restore entry} $restores {
    lassign $entry inst copy_name
    $inst setDoNotTouch 0
    set iterm [$inst findITerm A]
    set old [$iterm getNet]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $iterm connect [patch_net $copy_name]
    touch [patch_net $copy_name]
    [$inst findITerm Y] connect [patch_net ${restore}_net]
    touch [patch_net ${restore}_net]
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
    set to [dict get $move to]
    if {[dict exists $far_loads "[dict get $move instance]/[dict get $move pin]"]} {
        set to [dict get $far_loads "[dict get $move instance]/[dict get $move pin]"]
    }
    set net [patch_net $to]
    $iterm connect $net
    touch $net
}

# Touched nets that the route cannot rebuild below Via4
foreach name [dict keys $touched] {
    if {[frozen_wiring [$block findNet $name]]} {
        puts "eco: touched net $name has wiring on Via4 or above; frozen will fail"
    }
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
puts $file "# gate\ttype\tspare\tx0_um\ty0_um\tx1_um\ty1_um"
dict for {name inst} $chosen {
    set box [$inst getBBox]
    puts $file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name [[$inst getMaster] getName] [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
puts "eco: [dict size $chosen] spares used, [llength $moves] pins moved, [dict size $touched] nets touched"
write_db $out/eco_connect.odb
write_def $out/eco_connect.def
