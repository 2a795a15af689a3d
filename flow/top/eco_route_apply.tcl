# bsc_top ECO route: the touched nets' new wiring into the real database

source flow/top/load.tcl

set folder $::env(ECO_FOLDER)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(ECO_NETS)]
set touched [regexp -all -inline {\S+} [read $file]]
close $file

# Touched nets' entries in the patched DEF
set file [open $folder/patched.def]
set text [read $file]
close $file
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS\n" $text]
if {$first < 0 || $last < $first} {
    error "eco apply: no NETS section in $folder/patched.def"
}
set nets_text [string range $text [string first "\n" $text $first+1]+1 $last]
set entries [dict create]
foreach entry [split [string map {" ;\n" "\x01"} "$nets_text\n"] "\x01"] {
    set words [regexp -all -inline {\S+} $entry]
    if {[lindex $words 0] eq "-" && [lsearch -exact $touched [lindex $words 1]] >= 0} {
        dict set entries [lindex $words 1] [lrange $words 2 end]
    }
}

# Wiring of one net, from its DEF routing statements
# Only what the router writes is read: paths, vias and patch rectangles on
# nets without a non-default rule. Anything else stops the stage.
proc encode_wiring {net words} {
    global tech block
    set start [lsearch -exact $words ROUTED]
    if {$start < 0 || [lindex $words $start-1] ne "+"} {
        error "eco apply: [$net getName] has no routed wiring in the patched DEF"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index [expr {$start + 1}]
    set count [llength $words]
    set x {}
    set y {}
    while {$index < $count} {
        set word [lindex $words $index]
        if {$word eq "+"} {
            error "eco apply: [$net getName] has more than its routed wiring"
        } elseif {$word eq "NEW"} {
            incr index
        } elseif {$word eq "("} {
            set close [lsearch -exact -start $index $words ")"]
            set point [lrange $words $index+1 $close-1]
            if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
            if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
            if {[llength $point] == 3} {
                $encoder addPoint $x $y [lindex $point 2]
            } elseif {[llength $point] == 2} {
                $encoder addPoint $x $y
            } else {
                error "eco apply: [$net getName] has an unread point ($point)"
            }
            set index [expr {$close + 1}]
        } elseif {$word eq "RECT"} {
            lassign [lrange $words $index+2 $index+5] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            incr index 7
        } elseif {[lindex $words $index-1] in [list NEW ROUTED]} {
            set layer [$tech findLayer $word]
            if {$layer eq "NULL"} {
                error "eco apply: [$net getName] has an unknown layer $word"
            }
            $encoder newPath $layer ROUTED
            incr index
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
            $encoder addTechVia $via
            incr index
        } elseif {[set via [$block findVia $word]] ne "NULL"} {
            $encoder addVia $via
            incr index
        } else {
            error "eco apply: [$net getName] has an unread word $word"
        }
    }
    $encoder end
}

# Old wiring out, new wiring in
set applied 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco apply: no net $name in the database"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "eco apply: touched net $name has a non-default rule"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $entries $name]} {
        error "eco apply: no entry for $name in the patched DEF"
    }
    set words [dict get $entries $name]
    if {[lsearch -exact $words ROUTED] >= 0} {
        encode_wiring $net $words
        incr applied
    }
}
puts "eco apply: wiring of $applied of [llength $touched] touched nets applied"

# Antennas over the whole top
set antennas [check_antennas -report_file $folder/reports/antennas_top.rpt]
puts "eco apply: $antennas nets over the antenna ratio"

write_db $folder/eco_route.odb
write_def $folder/eco_route.def
if {$antennas} {
    error "eco apply: $antennas nets over the antenna ratio, see $folder/reports/antennas_top.rpt"
}
