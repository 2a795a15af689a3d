# Whether a net has wiring on Via4 or above, the layers that revision B
# keeps as in revision A
proc high_wiring {net} {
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
        if {[regexp {^(Via4|Metal5|TopVia|TopMetal)} $name]} {
            return 1
        }
    }
}

# The inputs of revision B's ABORT decode, by their RTL names
set patch_nets {
    armed
    fabric_rst_synced_n
    u_pkt_decoder/head_valid
    {u_pkt_decoder/head_opcode\[0\]}
    {u_pkt_decoder/head_opcode\[1\]}
    {u_pkt_decoder/head_opcode\[2\]}
    {u_pkt_decoder/head_opcode\[3\]}
}
