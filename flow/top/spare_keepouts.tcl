# Keep-outs that hold one Metal2 track over each spare gate's output
#
# A spare's output is open in revision A, so the detailed router sees no
# pin there and may cover every Metal2 access to it; revision B's metal-only
# ECO then cannot wire that spare (97 of 320 spares were covered in the
# first layout of release 1.3). Before detailed routing, each output gets a
# Metal2 obstruction one wire wide along one track that crosses it, over
# the height of the cell less 0.2 um at each end. The track is one that
# crosses no input pin of the same cell, since the inputs' tie nets need
# their own access: a first try with the output's whole box widened by
# 0.2 um shorted 319 of them and did not converge. The keep-outs stay
# through the antenna rounds and the routed ECO rounds, and the final stage
# takes them away before the database is written.

# Spare gates with an output to keep clear: ties and flip-flops aside
proc spare_keepout_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_[a-z]+_\d+_} $name] || [string match *_dff* $name]} continue
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        lappend found $inst
    }
    return $found
}

# Metal1 boxes of one terminal of a placed instance: {x0 y0 x1 y1} in DBU
proc spare_pin_boxes {inst mterm} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "keep-outs: [$inst getName] is placed $orient"
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $boxes
}

proc spare_keepouts_create {} {
    set block [ord::get_db_block]
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid $metal2]
    if {$grid eq "NULL"} {
        error "keep-outs: no Metal2 tracks"
    }
    set tracks [$grid getGridX]
    set half_wire [expr {[$metal2 getWidth] / 2}]
    # A Via1 (Via1_YY) needs 0.105 um of Metal1 on each side of its centre,
    # and an input's own Via1 must keep its Metal2 pad (0.1 um half width)
    # a spacing (0.21 um) away from the keep-out
    set via_reach [expr {round(0.105 * $dbu)}]
    set input_clear [expr {$half_wire + round(0.21 * $dbu) + round(0.1 * $dbu)}]
    set end [expr {round(0.2 * $dbu)}]
    set made 0
    set off_track 0
    foreach inst [spare_keepout_insts] {
        set outputs {}
        set inputs {}
        foreach mterm [[$inst getMaster] getMTerms] {
            set type [$mterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs {*}[spare_pin_boxes $inst $mterm]
            } else {
                lappend inputs [spare_pin_boxes $inst $mterm]
            }
        }
        if {![llength $outputs]} {
            error "keep-outs: [$inst getName] has no Metal1 output shape"
        }
        # Places for the output's Via1: on a track where one fits, else the
        # nearest place to a track; each must leave every input a Via1
        # place clear of it. The tallest shape is taken first.
        set best ""
        set best_rank ""
        foreach box $outputs {
            lassign $box x0 y0 x1 y1
            set low [expr {$x0 + $via_reach}]
            set high [expr {$x1 - $via_reach}]
            if {$low > $high} continue
            set candidates {}
            foreach track $tracks {
                if {$track >= $low && $track <= $high} {
                    lappend candidates [list $track 0]
                }
            }
            if {![llength $candidates]} {
                set nearest ""
                foreach track $tracks {
                    if {$track < $low - 1000 || $track > $high + 1000} continue
                    set x [expr {min(max($track, $low), $high)}]
                    set x [expr {$x / 5 * 5}]
                    if {$x < $low} {
                        incr x 5
                    }
                    set distance [expr {abs($x - $track)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                        set nearest [list $x $distance]
                    }
                }
                if {$nearest ne ""} {
                    lappend candidates $nearest
                }
            }
            foreach candidate $candidates {
                lassign $candidate x distance
                set clear 1
                foreach pin $inputs {
                    set reachable 0
                    foreach input $pin {
                        lassign $input ix0 iy0 ix1 iy1
                        set ilow [expr {$ix0 + $via_reach}]
                        set ihigh [expr {$ix1 - $via_reach}]
                        if {$ilow > $ihigh} continue
                        if {$x - $ilow >= $input_clear || $ihigh - $x >= $input_clear} {
                            set reachable 1
                            break
                        }
                    }
                    if {!$reachable} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set rank [list $distance [expr {-($y1 - $y0)}]]
                if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] || \
                        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                    set best $x
                    set best_rank $rank
                }
            }
        }
        if {$best eq ""} {
            error "keep-outs: no place for a Via1 on the output of [$inst getName] clear of its inputs"
        }
        if {[lindex $best_rank 0] > 0} {
            incr off_track
        }
        set cell [$inst getBBox]
        odb::dbObstruction_create $block $metal2 [expr {$best - $half_wire}] [expr {[$cell yMin] + $end}] \
            [expr {$best + $half_wire}] [expr {[$cell yMax] - $end}]
        incr made
    }
    return [list $made $off_track]
}

# Take away every Metal2 obstruction that lies inside a spare gate
proc spare_keepouts_remove {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [spare_keepout_insts] {
        lappend cells [$inst getBBox]
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "Metal2"} continue
        foreach cell $cells {
            if {[$box xMin] >= [$cell xMin] && [$box xMax] <= [$cell xMax] && \
                    [$box yMin] >= [$cell yMin] && [$box yMax] <= [$cell yMax]} {
                odb::dbObstruction_destroy $obstruction
                incr removed
                break
            }
        }
    }
    return $removed
}
