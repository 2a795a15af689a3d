# Flat timing of bsc_top with the tile's final netlist in every u_tile instance

set failures 0

# Pending rows of our own checks
# An item with a key misses its target as PENDING when signoff/pending
# lists the key, and fails when it is listed but meets its target, since
# its row must then go.
set pending {}
set pending_file signoff/pending
if {[info exists ::env(FLAT_PENDING)]} {
    set pending_file $::env(FLAT_PENDING)
}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*([A-Za-z_]+\.[A-Za-z_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

proc result {passed item figure {key ""}} {
    global failures pending
    set listed [expr {$key ne "" && $key in $pending}]
    if {$listed && !$passed} {
        puts "PENDING $item: $figure ($key)"
    } elseif {$listed} {
        puts "FAIL $item: $figure, but signoff/pending still lists $key"
        incr failures
    } else {
        puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
        if {!$passed} {
            incr failures
        }
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc measured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Mode and corner
# Each pair runs in a session of its own, because a second SDC would add to
# the first and several corners in one session mix generated latencies.
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
set item "flat $mode $corner"
if {$mode ni {func shift} || $corner ni {slow fast}} {
    result 0 "flat timing" "FLAT_MODE must be func or shift and FLAT_CORNER slow or fast"
    exit 1
}

# Inputs
# The FLAT_ variables replace the routed files, for the bad case.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
# The kit has the SRAM's fast view at -55 C only, beside the cells' -40 C.
set liberty [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib]]
set top_netlist [setting FLAT_TOP_NETLIST build/top/6_final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/tile/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/top/6_final_$corner.spef]
set tile_spef [setting FLAT_TILE_SPEF build/tile/6_final_$corner.spef]
set sdc constraints/bsc_top_$mode.sdc
set tiles {u_tile[0] u_tile[1] u_tile[2] u_tile[3]}

set missing {}
foreach file [concat [dict get $liberty $corner] [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc]] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    result 0 $item "[join $missing {, }] missing"
    exit 1
}

if {[catch {
    # Design
    foreach file [dict get $liberty $corner] {
        read_liberty $file
    }
    read_verilog $top_netlist
    read_verilog $tile_netlist
    link_design bsc_top

    set linked 0
    foreach tile $tiles {
        if {[llength [get_cells -quiet "[string map {[ \\[ ] \\]} $tile]/*"]] > 0} {
            incr linked
        }
    }
    result [expr {$linked == 4}] "$item link" "$linked of 4 tiles linked as netlists"

    # Parasitics
    # The tile's SPEF names its nets from the tile's own top, so each copy
    # is read with the path of its instance.
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    # A driver without parasitics counts only if its net has a load, since
    # unused bits (ignored packet fields, spare scan inputs) have no wire.
    set annotation [measured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set unannotated {}
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "none" : "partly"}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            error "unannotated driver $name not found"
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > 0} {
            lappend unannotated "$name ($section)"
        }
    }
    result [expr {[llength $unannotated] == 0}] "$item parasitics" \
        "[llength $unannotated] loaded drivers without full parasitics, $listed unannotated in all[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"

    # Constraints
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set sta_recovery_removal_checks_enabled 1

    # Slack
    # Setup is judged at the slow corner and hold at the fast one.
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    # The path ends are read before anything else runs the timer, which
    # frees them.
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        result 0 "$item $check" "no constrained path"
    } else {
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        result [expr {$worst >= 0}] "$item $check" [format "WNS %.3f ns, TNS %.3f ns, worst at %s" \
            [expr {$worst * 1e9}] [expr {$total * 1e9}] $endpoint]
    }

    # Clock arrival at every register
    # Clock gates and the SRAMs are left out, since the SRAM clock pins are
    # meant to run ahead of the registers beside them.
    set arrivals [dict create]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *lgcp* $cell] || [string match RM_IHPSG13* $cell]} {
            continue
        }
        set clocks [get_property $pin clocks]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {[llength $clocks] != 1 || $path eq "NULL" || $path eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set level [expr {[regexp {^u_tile\[\d\]/} [get_full_name $pin]] ? "tiles" : "top"}]
        dict lappend arrivals [get_full_name [lindex $clocks 0]] [list $level [expr {[$path arrival] * 1e9}]]
    }
    result [expr {[llength $unclocked] == 0}] "$item clocked registers" \
        "[llength $unclocked] register clock pins without one clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

    # Clock budgets
    # The spread and the insertion cover every register of both levels. The
    # offset between the tiles' mean arrival and the top's moves the port
    # reference of flat timing by about half of it, since the SDC's mean
    # then counts the tiles' registers too.
    set spread_budget 0.52
    set insertion_budget 4.0
    set offset_budget 0.10
    dict for {clock entries} $arrivals {
        set figure {}
        set means [dict create]
        foreach level {tiles top all} {
            set times {}
            foreach entry $entries {
                if {$level eq "all" || [lindex $entry 0] eq $level} {
                    lappend times [lindex $entry 1]
                }
            }
            if {[llength $times] == 0} {
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend figure [format "%s %d registers %.3f to %.3f ns, mean %.3f, spread %.3f" \
                $level [llength $times] $low $high [dict get $means $level] [expr {$high - $low}]]
        }
        set edge [expr {$side eq "max" ? "late" : "early"}]
        result [expr {$high - $low <= $spread_budget}] "$item $clock spread" \
            [format "%s arrival, %s; budget %.2f ns" $edge [join $figure {; }] $spread_budget] \
            bsc_top.flat_${clock}_spread_$corner
        result [expr {$high <= $insertion_budget}] "$item $clock insertion" \
            [format "latest %s arrival %.3f ns, budget %.2f ns" $edge $high $insertion_budget]
        if {[dict exists $means tiles] && [dict exists $means top]} {
            set offset [expr {[dict get $means tiles] - [dict get $means top]}]
            result [expr {abs($offset) <= $offset_budget}] "$item $clock level offset" \
                [format "tiles' mean %+.3f ns from the top's, budget %.2f ns" $offset $offset_budget]
        }
    }

    # Tool reports, for the log
    puts [measured {report_clock_skew -$check -digits 3}]
    puts [measured {report_clock_min_period}]
    report_checks -path_delay $side -group_path_count 3 -format end -digits 3
} message]} {
    result 0 $item "stopped: $message"
}

exit [expr {$failures > 0}]
