# Tile inputs whose nets join no diode or driver on Metal3 or below and
# carry much Metal3 there, with a DEF of the routed top for the held route
#
# The tile's pins are on Metal3, and the tile's own wire behind a pin,
# which its abstract does not give, adds to the top's Metal3 from there on.
# The top's antenna check reads, for each layer of a net, whether a diode
# or driver joins the pin on that layer's metal. A tile input whose Metal3
# joins neither counts the whole Metal3 of the net against the gate behind
# the pin, and the boundary diode beside it protects it only from Metal4.

source flow/top/load.tcl

read_db $::env(TILE_PINS_ODB)
set block [ord::get_db_block]
set folder $::env(TILE_PINS_FOLDER)
file mkdir $folder

set nets {}
foreach tile [instances_of bsc_tile] {
    foreach iterm [$tile getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets [[$iterm getNet] getName] 1
    }
}

# The checker's report of one net gives, for each pin and layer, the
# cumulative ratio of the top's metal and the ratio that applies, 200
# where no diffusion joins the pin on that layer. A pin is taken where the
# top's ratio is over 100 there. The tile's own wire behind most inputs
# adds under 100 on Metal3, but up to 145 behind temperature[6], so this
# bound does not cover every pin, and the GDS check has the last word.
set limit 100.0
set report $folder/net_antenna.rpt
set unprotected {}
set read_pins 0
foreach name [dict keys $nets] {
    check_antennas -net $name -verbose -report_file $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set master ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            set layer ""
            if {$master eq "bsc_tile"} {
                incr read_pins
            }
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {Cumulative area ratio:\s+([\d.]+)} $line -> cumulative]} {
        } elseif {$master eq "bsc_tile" && $layer in {Metal1 Metal2 Metal3} &&
                [regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required] &&
                $required == 200.0 && $cumulative > $limit} {
            dict set unprotected $name "$pin $layer, $cumulative"
        }
    }
}
file delete $report
if {$read_pins < [dict size $nets]} {
    error "tile pins: $read_pins tile pins read from the checker on [dict size $nets] nets"
}

set file [open $folder/nets.txt w]
foreach name [dict keys $unprotected] {
    puts $file $name
}
close $file
puts "top: [dict size $unprotected] of [dict size $nets] nets into tile inputs join no diode or driver on Metal3 at a tile pin over $limit"
dict for {name where} [lrange $unprotected 0 9] {
    puts "top:   $name at $where"
}
write_def $folder/tile_pins.def
