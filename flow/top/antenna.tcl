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

# Diodes at the tile and SRAM edges
# The abstracts hold no wire of the blocks behind their pins, so a net
# across a tile edge or into an SRAM can break the antenna ratio in the
# GDS while check_antennas passes, and a driver or diode protects a gate
# only from the metal that joins them. Every tile input, the clock
# included, therefore gets a diode beside its pin, every gate that a tile
# output drives one beside the gate, and every SRAM input with a logic
# driver one beside its pin, before any route. A tied SRAM input gets
# none, because its tie cell stands 2 um from the pin and joins it on the
# pin's own layer or below.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set boundary_diodes {}
set protected_pin {}

proc add_diode {prefix iterm x y} {
    global block diode_master boundary_diodes protected_pin
    set inst [odb::dbInst_create $block $diode_master ${prefix}_diode_[llength $boundary_diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    lappend boundary_diodes $inst
    dict set protected_pin [$inst getName] $iterm
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tile inputs and the gates that tile outputs drive
set tile_inputs 0
set tile_loads 0
foreach tile [instances_of bsc_tile] {
    set tile_box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [pin_center $iterm] x y
            add_diode tile $iterm [expr {[$tile_box xMin] - $diode_width}] [expr {$y - $diode_height / 2}]
            incr tile_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $tile} continue
                lassign [pin_center $load] x y
                add_diode tile $load $x [expr {$y - $diode_height / 2}]
                incr tile_loads
            }
        }
    }
}

# SRAM inputs with a logic driver
set sram_inputs 0
set sram_tied 0
foreach macro [instances_of $sram] {
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                set tied 1
            }
        }
        if {$tied} {
            incr sram_tied
            continue
        }
        lassign [pin_center $iterm] x y
        if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
            set y [expr {[$macro_box yMin] - $diode_height}]
        } else {
            set y [$macro_box yMax]
        }
        add_diode sram $iterm [expr {$x - $diode_width / 2}] $y
        incr sram_inputs
    }
}
puts "top: [llength $boundary_diodes] boundary diodes, $tile_inputs at tile inputs, $tile_loads at gates driven by tiles, $sram_inputs at SRAM inputs ($sram_tied tied SRAM inputs without)"

# Fanout with the diodes
# The kit's fanout limit of 8 counts a diode as a load, and the nets that
# repair left at 8 (the SRAM masks, some of the tiles' shared inputs) go
# over it. Their loads are cut by position along the longer side into as
# few groups as leave every driver at 8, each diode with the pin that it
# protects, and every group but the one nearest the driver moves behind a
# new sg13g2_buf_4 at its centre, as the route stage does.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set diode_of {}
dict for {name iterm} $protected_pin {
    dict set diode_of [$iterm getId] [[$block findInst $name] findITerm A]
}
set split 0
set split_nets 0
foreach net [lsort -unique [lmap inst $boundary_diodes {[$inst findITerm A] getNet}]] {
    if {[net_loads $net] <= 8} continue
    set driver ""
    set units {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            set unit [list $iterm]
            if {[dict exists $diode_of [$iterm getId]]} {
                lappend unit [dict get $diode_of [$iterm getId]]
            }
            lappend units [list $unit {*}[pin_center $iterm]]
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        error "antenna: net [$net getName] over 8 loads with its diodes has no cell driver"
    }
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set units [lsort -integer -index $axis $units]
    set total [tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 0]}]]

    # Groups of at most 8 loads, filled in order, and the driver's own
    # group smaller by one for each buffer
    set parts 2
    while {1} {
        set groups {}
        set group {}
        set loads 0
        set limit [expr {int(ceil($total / double($parts)))}]
        foreach unit $units {
            set size [llength [lindex $unit 0]]
            if {$loads + $size > $limit && [llength $group]} {
                lappend groups $group
                set group {}
                set loads 0
            }
            lappend group $unit
            incr loads $size
        }
        lappend groups $group
        set largest [tcl::mathfunc::max {*}[lmap group $groups {tcl::mathop::+ {*}[lmap unit $group {llength [lindex $unit 0]}]}]]
        if {$largest + [llength $groups] - 1 <= 8} break
        incr parts
    }

    lassign [pin_center $driver] driver_x driver_y
    set nearest 0
    set nearest_distance ""
    set centres {}
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 2}]] / [llength $group]}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest [llength $centres]
        }
        lappend centres [list $x $y]
    }
    set index -1
    foreach group $groups centre $centres {
        incr index
        if {$index == $nearest} continue
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] diode_fanout_$split]
        set buffered [odb::dbNet_create $block diode_fanout_net_$split]
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach unit $group {
            foreach iterm [lindex $unit 0] {
                $iterm disconnect
                $iterm connect $buffered
            }
        }
        incr split
    }
    incr split_nets
}
connect_supplies
puts "top: $split buffers for fanout with diodes on $split_nets nets"

# Legalization of the diodes and buffers alone
# Each diode is set down against the block's edge or on its gate, and the
# legalizer takes it to the nearest free site. Every other instance is
# locked, so that the tree and the spares keep their places, and a diode
# may move at most 80 um across and 20 um up or down.
set places {}
set locked {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $protected_pin [$inst getName]] &&
        ![string match diode_fanout_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {80 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
    if {[dict get $places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    error "antenna: $moved instances moved in the diodes' legalization"
}

# Distance of each diode from the pin that it protects
foreach kind {tile sram} {
    set distances {}
    foreach inst $boundary_diodes {
        if {![string match ${kind}_* [$inst getName]]} continue
        lassign [pin_center [$inst findITerm A]] x y
        lassign [pin_center [dict get $protected_pin [$inst getName]]] px py
        lappend distances [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
    }
    set distances [lsort -real $distances]
    set beyond [llength [lmap value $distances {if {$value > 10.0} {set value} else continue}]]
    puts [format "top: %s diodes, distance to the pin that each protects: median %.1f um, largest %.1f um, %d beyond 10 um" \
        $kind [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $beyond]
}

# Fanout after the split
set over {}
foreach net [lsort -unique [lmap inst $boundary_diodes {[$inst findITerm A] getNet}]] {
    if {[net_loads $net] > 8} {
        lappend over "[$net getName] ([net_loads $net])"
    }
}
if {[llength $over]} {
    error "antenna: [llength $over] nets over 8 loads with their diodes, first [lrange $over 0 4]"
}

set diodes [llength [instances_of sg13g2_antennanp]]
puts "top: $diodes antenna diodes before global route"

# Reports
estimate_parasitics -placement
report_stage $build/reports 4_4_antenna
write_db $build/4_4_antenna.odb
