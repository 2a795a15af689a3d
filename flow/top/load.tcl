# Libraries and views of the top

source flow/common/corners.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Build folders
# The landing check places the top in a folder of its own, against the
# placed tile's abstract, and make passes both folders in.
set build build/top
if {[info exists ::env(TOP_BUILD_DIR)]} {
    set build $::env(TOP_BUILD_DIR)
}
set tile_views build/tile/views
if {[info exists ::env(TILE_VIEWS_DIR)]} {
    set tile_views $::env(TILE_VIEWS_DIR)
}

proc read_top_lefs {} {
    global platform sram tile_views
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$sram.lef
    read_lef $tile_views/bsc_tile.lef
}

# SRAM views for the flow
# The kit's SRAM Liberty gives the A_DOUT capacitance limit in farads
# (6.4e-14) where its unit is the picofarad, which the resizer refuses. The
# flow reads a copy under build/ with 0.064 pF, and the constraints hold
# those pins to the same limit.
proc sram_liberty {corner} {
    global platform sram build
    set source $platform/lib/${sram}_$corner.lib
    set copy $build/sram_views/${sram}_$corner.lib
    set file [open $source]
    set text [read $file]
    close $file
    if {![regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text]} {
        error "$source no longer has the A_DOUT capacitance limit in farads"
    }
    file mkdir [file dirname $copy]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# The kit has the SRAM's fast view at -55 C only, beside the cells' -40 C.
proc read_top_corners {} {
    global platform tile_views
    read_corners [list \
        $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        [sram_liberty slow_1p08V_125C] \
        $tile_views/bsc_tile_slow.lib] \
        [list \
        $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        [sram_liberty fast_1p32V_m55C] \
        $tile_views/bsc_tile_fast.lib]
}

# Instances of one master, found by query
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Supply pins of every cell, the new ones from the tree, repair, diodes
# and fill too
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}
