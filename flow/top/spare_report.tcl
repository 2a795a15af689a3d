# Spare cells by region and type

proc spare_report {} {
    set counts {}
    set kinds {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([a-z]+)_\d+_} [$inst getName] -> region]} continue
        set master [$inst getMaster]
        set kind [string map {sg13g2_ {}} [$master getName]]
        if {[string match tie* $kind]} {
            set kind tie
        }
        dict incr counts "$region $kind"
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
        if {$kind ne "tie"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    if {[dict size $counts] == 0} {
        error "spares: no spare cell found"
    }
    set regions {decoder refresh south channel spine aligner}
    puts "spares: [format %-10s region][join [lmap kind $kinds {format { %s} $kind}] {}]"
    set total 0
    set ties 0
    foreach region $regions {
        set line "spares: [format %-10s $region]"
        foreach kind $kinds {
            set count [expr {[dict exists $counts "$region $kind"] ? [dict get $counts "$region $kind"] : 0}]
            append line [format " %[string length $kind]d" $count]
            if {$kind eq "tie"} {
                incr ties $count
            } else {
                incr total $count
            }
        }
        puts $line
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && ![string match sg13g2_tie* [$master getName]] &&
            ![string match sg13g2_antenna* [$master getName]]} {
            incr cells
        }
    }
    puts [format "spares: %d spare cells (%.0f um2) and %d ties, %.2f%% of %d cells without ties and diodes" \
        $total $area $ties [expr {100.0 * $total / $cells}] $cells]
}
