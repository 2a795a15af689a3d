# Knysna-BSC top level

include = "signoff/bsc_top.limits.toml"
design = "design.json"
# drc and lvs of the whole die take several times a tile's run.
patience = 4

# The landing check places the top in a folder of its own against the
# placed tile's abstract, and passes both folders with -D.
[vars]
top_build = "build/top"
tile_views = "build/tile/views"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_top_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The routed tile's views, each Liberty corner written in a session of its own
[[macro]]
name = "bsc_tile"
lef = "$tile_views/bsc_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/bsc_tile_slow.lib", typical = "$tile_views/bsc_tile_typ.lib", fast = "$tile_views/bsc_tile_fast.lib" }
report = "build/tile/signoff/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop of the top for its scan twin after the floorplan, stitches chains 4 to 7 after placement and buffers every scan port"

# Crossings
# Shift mode needs no entry of its own: it holds both resets inactive by
# case analysis, and only shifts the chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_pkt_fifo.write_gray", "u_pkt_fifo.write_binary[3]", "u_pkt_fifo.read_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, each sampled by three stages of the other clock; synthesis merges the top bit of the write pointer with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_n", "u_fabric_reset_sync.sync_n"]
reason = "each synchronized reset reaches the other half of the FIFO through a two-stage synchronizer of that half's clock"

[[crossing]]
scheme = "qualified"
from = ["u_pkt_fifo.g_entry*.word"]
reason = "a FIFO entry has no reset and changes only when a push writes it; core_clk reads it only once its write pointer has crossed, and no push writes it again before the read pointer has passed it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "the reset inputs are asynchronous to both clocks and reach only synchronizers: each its own reset synchronizer, and fabric_rst_n also the core half's two-stage synchronizer in the FIFO"

# Hand-off views
# The committed abstract and timing views of the block must equal the ones
# that make views writes from this layout.
[[rebuilt]]
committed = "views/bsc_top/bsc_top.lef"
built = "build/views/bsc_top/bsc_top.lef"

[[rebuilt]]
committed = "views/bsc_top/bsc_top_*.lib"
built = "build/views/bsc_top/bsc_top_*.lib"
