# Knysna-BSC

Knysna-BSC is the beam-steering weight generator of a LEO terminal controller.
On each refresh strobe it turns four beam directions, a temperature and one
frequency bin of an SRAM calibration table into 8,192 phase and attenuator
codes for a 32 x 32 dual-polarized panel, 32 codes a cycle at 115 MHz. It is
built on IHP SG13G2 from four hardened lane tiles (`bsc_tile`) under a top
level (`bsc_top`) that holds the packet FIFO and decoder, the refresh
control, the row seeds, the taper table, eight 512 x 64 SRAMs with their
feeders, and the output aligner.

![bsc_top routed](runs/top_route.png)

The design on main is release 1.3 with two faults repaired. In release 1.3
the packet FIFO cleared its words with the fabric reset while the core side
still read them, so a command with fields that the host never sent could
execute, and a word transferred just after `fabric_rst_n` fell could still
execute. The FIFO's words now have no reset, and its core side stops on a
synchronizer of the `fabric_rst_n` pin itself
([interface](doc/interface.rst), section Resets;
[record](runs/fifo_reset.rst)). The layout with that repair broke the
kit's antenna ratio in the GDS on nets into tile inputs (up to 293 against
200), where the top's wire adds to the tile's own wire behind a pin, which
no abstract shows. The top now places a diode beside every tile input,
every gate that a tile output drives and every SRAM input with a logic
driver, routes a net into a tile pin again on Metal2 and Metal3 where its
diode joins the pin only above Metal3, and an own check reads the
antennas of each GDS with the wire of the tiles and SRAMs
([record](runs/boundary_diodes.rst)). Revision A of the top is laid out
again by the flow of commit acd3bb8, from an empty `build/`, and revision
B is made again on it by the same metal-only ECO. The tile is unchanged.
The figures below come from the whole `--record` runs of that build
(commits 5ba7455 and f800955). No clean `make signoff` of this state has
been run, so it is not a declared release.

Release 1.3 is the design of commit 1e231bd, declared from one clean
`make signoff` (0 of 11 steps failed, 2 h 29 min at 8 threads,
[excerpt](runs/excerpts/make_signoff_1_3.txt)) and its release runs
([release runs](runs/excerpts/release_1_3.txt)). It lowered the power of
both levels with no change of function: the tile from 11.280 to 10.513 mW
and the block from 91.470 to 77.782 mW. Releases 1.3, 1.2, 1.1 and 1.0 are
still built from their own commits: check out 1e231bd, 48dbd69, b11ca5c or
e5e648d and run `make signoff` there. The first declaration of release 1.3
is built the same way from 0b2988b. Their figures stay in the
[runs table](runs/runs.rst).

The top comes in two revisions with the same pins, outline and supplies:
revision A carries 320 spare cells, and revision B adds the ABORT command
(opcode 6) to revision A's routed top as a metal-only ECO wired from those
spares.

The design is **not signed off**. The tile is: its whole run on this build
gives SIGNOFF PASS, 29 passed, as its `--release` run did for release 1.3
([release runs](runs/excerpts/release_1_3.txt)). Each top revision passes
every check but one goal, the die area, so its whole run reads SIGNOFF OPEN
(revision A 30 passed, revision B 31 passed;
[revision A](runs/excerpts/top_signoff_diodes.txt),
[revision B](runs/excerpts/revb_signoff_diodes.txt), `--record` runs).
Revision B's run includes the `frozen` check against revision A's routed
database: no cell added, moved, resized or removed, 31 nets rerouted, which
are exactly the nets whose pins the ECO changed, none of them a clock net,
and Via4 to TopMetal2 unchanged. The project's own spare access check fails
on two spare flip-flops. The open items are:

| item | measured | target | cause |
|---|---|---|---|
| top die area | 2,901,471 um2 (2,693.28 x 1,077.30 um) | at most 2,800,000 um2 | two outlines within the goal overflowed at placement (10,806 and 5,691 edges); the spine and the south strip need about 210 um and 145 um beside the fixed SRAM block, and the area-recovery budget shows no lever that closes it ([outline record](runs/top_outline.rst)) |
| top utilization | 43.2% routed with the spares, 36.9% placed | 52% (41.6% placed) | the same outline |
| tile power | 10.513 mW | at most 10.15 mW | three levers run: clock leaves and power recovery are kept; a shallow tree trial read 9.863 mW but its slow insertion (1.059 to 1.161 ns), earliest register (-0.045 ns) and utilization (56.5%) miss their limits, and taking it needs a narrower tile and a new top layout ([power recovery record](runs/power_recovery.rst)) |
| spare pins reachable (own check) | 2 of 320 spares with a covered pin | none | the Q outputs of the spare flip-flops `spare_south_3_dff` and `spare_spine_4_dff`, which their scan nets reach while other nets' Metal2 covers every track over them; the route keeps a track over each spare gate's output but not over the flip-flops, which the ECO mapping does not use ([record](runs/fifo_reset.rst)) |

### Changes since release 1.3

- Top antenna stage: a diode beside each of the 1,124 tile inputs, each of
  the 356 gates that tile outputs drive and each of the 1,128 SRAM inputs
  with a logic driver, legalized with every other cell locked; the 111
  nets that the diodes take over 8 loads are split behind 212 buffers,
  each diode staying with its pin. The `low_nets` stage routes a net into
  a tile input again on Metal2 and Metal3 where its Metal3 at the pin joins
  no diode or driver and reads over 100 in the top's antenna check (one
  net on this layout).
- Own check `antenna_gds` (`make own-checks`, about ten minutes on a top
  GDS): the kit's antenna deck on the GDS of the tile and of both top
  revisions, with every metal and gate of the tiles and SRAMs, a diode or
  driver counting only from the layer that joins it. It fails on the
  layout of commit 02c6722 (58 gates over 200) and on a drawn input whose
  diode joins only through Metal3, which the kit's own deck passes.
- Revision B's ECO sets aside a spare whose input stays over the antenna
  ratio and maps the patch again, as it did for a router short.
- Packet FIFO: the entry words have no reset, the core side stops its pops
  on a synchronizer of the `fabric_rst_n` pin, and its read pointer clears
  only on the synchronized fabric reset, so the decoder never takes a
  partly cleared word and a word transferred after the fall never
  executes. A shorter pulse than the minimum may lose words but never
  repeats or invents one. SDC comments and the crossing reasons of both
  top configurations say what is now true.
- Own check `fabric_reset` (Icarus on the RTL, in `make ci` and
  `make own-checks`): drains, words at the first three fabric edges after
  the fall over the clock phases with late resolution, and short pulses.
  It fails on release 1.3's FIFO, on that FIFO with only the clear removed,
  with the read pointer cleared on the pin, and with the clear
  synchronizer stuck at 1 (the one mutant that the locked bench leaves
  alive).
- Top flow: a `low_nets` stage after the routed ECO routes the inputs of
  revision B's ABORT decode below Via4 by the held route, because the ECO
  must route a net again when it adds a load to it; on the first layout
  with the repair, `armed` ran on Metal5 and revision B's `frozen` failed.
- Revision A laid out again with the FIFO repair: routed ECO 4 cells,
  revision B 10 spares and 27 nets ([record](runs/fifo_reset.rst)); and
  again with the diodes: routed ECO 6 cells, revision B 12 spares and 31
  nets ([record](runs/boundary_diodes.rst)).

### Changes in release 1.3, since release 1.2

- Power breakdown stage (`make power-breakdown`): each level's sign-off
  power by group, unit, drive strength and clock-net capacitance, from
  the run's own database, parasitics and activity, summing to the
  sign-off figure ([breakdown record](runs/power_breakdown.rst)). The
  specification carries the power budget.
- Feeders: each half holds its SRAM address, data and mask while it is
  idle, by two clock gates a half in `rtl/bsc_sram_feeder.sv` alone. The
  SRAM input pins draw 0.625 mW in place of 4.779 mW. The idle-pin check
  `feeder_idle` fails on release 1.2's feeder.
- Clock trees: the top balances with `buf_2` chains, drives its leaves
  with `buf_4` and delays the feeders' new gated branches; the tile drives
  its light leaves with `buf_2` and `buf_4` and recovers power at global
  route. The top does not downsize.
- Spares: legalized with every other cell locked; the stage stops if any
  other cell moved. The flat `core_clk` spread is 0.457 ns (0.548 ns).
- Revision A's route holds one Metal2 column over each spare gate's
  output, and the spare access check finds no covered spare pin (82 on the
  first route of release 1.3). The route stage splits nets that its
  diodes take over 8 loads before detailed routing, and after the antenna
  rounds it takes off the diodes that a net over 8 loads no longer needs
  and routes that net again (24 diodes on 8 nets). The routed ECO is 9
  cells (17 in the first declaration of release 1.3, 29 in release 1.2).
- Revision B: the mapping taps a patch input whose net runs on Via4 or
  above from a copy below Via4, here the decoder's inverted reset through a
  spare inverter, so that `frozen` holds; 12 spares, 30 nets, routed at the
  first attempt ([power recovery record](runs/power_recovery.rst)).

### Changes in release 1.2, since release 1.1

- Spare cells in the top: 20 clusters of 16 (inverters, NAND2, NOR2, AND2,
  OR2, AOI21, OAI21, MUX2, XOR2, two buffers, a delay cell and a scan
  flip-flop), 320 cells and 4,246 um2, 1.98% of the routed cells, placed by
  region from a query of the floorplan, with a cluster in the decoder's box
  and one at the refresh control. The flip-flops sit in the core chains;
  the gates go in after the clock tree and are `dont_touch`. The tile has
  none ([spares record](runs/top_spares.rst)).
- Revision B: ABORT clears `armed`, so the host can cancel the commit of
  the frame that the last ARM closed without a reset
  ([interface](doc/interface.rst), section Revision B). Its RTL, model and
  bench are patches in `eco/revision_b`, and its layout is made by a
  scripted ECO: a logic patch found by simulation matching of the two
  netlists (9 gates, 2 moved pins), mapped onto 11 spares, and routed on
  Metal2 to Metal4 with every other net held as special wiring
  ([ECO record](runs/revb_eco.rst), [held route record](runs/top_eco_route.rst)).
- Two fanout faults that the spares exposed are fixed in the flow: tree
  buffers over 8 loads are cloned, and the routed ECO splits nets that the
  route stage's diodes took over 8 loads. The ECO's extraction keeps 2%
  of capacitance margin at the slow corner.
- The routed ECO changed 29 cells (5 in release 1.1), 16 of them buffers
  for nets that diodes had taken over the fanout limit.


## Power

The release columns come from the breakdown stage on the release runs of
release 1.2's clean build (commit 48dbd69) and on the whole `--record` runs
of release 1.3's main build (top flow of commit d8b8a22). The last column
is the block laid out again with the repaired packet FIFO (top flow of
commit faa9ecf, `--record` runs of commit 6508236), and the one before the
target column the design on main, laid out again with the diodes at the
tile and SRAM edges (top flow of commit acd3bb8, `--record` runs of commits
5ba7455 and f800955). The typical corner and each level's own bench
workload are the sign-off power check's.

| level and group, typical corner | release 1.2 | release 1.3 | repaired FIFO | edge diodes | target |
|---|---|---|---|---|---|
| tile, total | 11.280 mW | 10.513 mW | 10.513 mW | 10.513 mW | at most 10.15 mW (missed) |
| tile, clock tree buffers | 2.531 mW | 1.836 mW | 1.836 mW | 1.836 mW | |
| tile, flip-flop clock pins | 2.846 mW | 2.824 mW | 2.824 mW | 2.824 mW | |
| tile, registers' data and outputs | 3.416 mW | 3.413 mW | 3.413 mW | 3.413 mW | |
| tile, combinational logic | 2.461 mW | 2.414 mW | 2.414 mW | 2.414 mW | |
| block, total | 91.470 mW | 77.782 mW | 78.072 mW | 78.092 mW | at most 84.2 mW (met) |
| block, clock tree buffers and gates | 13.898 mW | 9.316 mW | 9.306 mW | 9.339 mW | |
| block, flip-flop clock pins | 7.367 mW | 6.170 mW | 6.179 mW | 6.178 mW | |
| block, registers and combinational logic | 9.415 mW | 8.730 mW | 9.020 mW | 9.007 mW | |
| block, SRAM access on `A_CLK` | 10.891 mW | 10.891 mW | 10.891 mW | 10.891 mW | stated |
| block, SRAM input pins | 4.779 mW | 0.625 mW | 0.625 mW | 0.626 mW | |
| block, four tiles at their own run's power | 45.121 mW | 42.050 mW | 42.050 mW | 42.050 mW | |

Revision B draws 78.097 mW on main (78.076 mW with the repaired FIFO). The [power recovery record](runs/power_recovery.rst)
gives the levers and trials of release 1.3.

## Targets

This table is of the design on main, release 1.3 with the repaired packet
FIFO and the diodes at the tile and SRAM edges. Every top figure comes from
the whole `--record` runs of the main build at commits 5ba7455 (revision A)
and f800955 (revision B), top flow of commit acd3bb8 laid out from an empty
`build/`, or from the own checks on that build, and every tile figure from
the tile's whole run on the same build, which equals its record of commit
0b2988b, unless the row names another run. The [runs table](runs/runs.rst)
lists them. "Sign-off" is that level's whole `signoff run`; revision A and
B are the top's two revisions.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks (with `--release` in release 1.3) | tile sign-off; release 1.3's release run |
| tile setup, slow corner, 5% OCV | slack >= 0 | +0.275 ns | tile sign-off |
| tile hold, fast corner | slack >= 0 | +0.059 ns | tile sign-off |
| tile DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0, 0 | tile sign-off |
| tile static IR drop | at most 1% (of 3%) | 0.089% | tile sign-off |
| tile mutants, the tile's own bench | 26 of 30, 70% of control | 29 of 30, 11 of 14 control (78.6%) | tile sign-off |
| tile utilization | 58% | 57.5% (within the floorplan check's 1 point) | floorplan check, final |
| tile die area | at most 190,000 um2 | 189,565 um2 (759.84 x 249.48 um) | tile sign-off |
| tile power, sustained workload | at most 10.15 mW | 10.513 mW (typical corner, missed, pending) | tile sign-off, breakdown stage |
| tile insertion, slow corner | 1.08 to 1.18 ns | 1.107 to 1.177 ns (rise) | `make tile-views` |
| tile layers | Metal1-4 signals, grid on Metal5 | met | tile sign-off, floorplan check |
| bit-sliced registers within 2 um of site | at least 95% | 100% (774 registers) | tile bit-slice report on the routed tile (main build of the tile flow of commit 6ae388d, [excerpt](runs/excerpts/tile_bitslice.txt)) |
| largest register distance from site | at most 10 um | 0.000 um | tile bit-slice report |
| top sign-off, every check | SIGNOFF PASS | A: SIGNOFF OPEN, 30 passed; B: SIGNOFF OPEN, 31 passed, `frozen` included; die-area goal open in both | top sign-off of each revision |
| top setup, slow corner, 5% OCV | slack >= 0 | A +0.209 ns, B +0.209 ns (+1.542 ns through the patch) | top sign-off; revision B's final stage |
| top hold, every mode and corner | slack >= 0 | A +0.036 ns, B +0.036 ns (fast) | top sign-off |
| top slew, capacitance and fanout limits | none over | none over, every corner, both revisions | top sign-off |
| top routed ECO | about ten cells | 6 cells: 1 driver sized, 2 drive buffers, 2 fanout buffers for nets over 8 loads with their diodes, 1 hold buffer (and the diodes of the ECO's own antenna round) | top ECO rounds ([record](runs/boundary_diodes.rst)) |
| top antennas, technology LEF rules on the top's wires, tile pins included | none | 0, both revisions | top sign-off |
| antennas of the GDS, with the wire of the tiles and SRAMs, a diode counted from the layer that joins it | none at or over the kit's ratio | none: tile, revision A and revision B (58 gates over 200 on the layout of commit 02c6722) | own check (antenna GDS) |
| top router violations | 0 | 0 | top route, both ECO rounds, `low_nets` and revision B's ECO route |
| top DRC, LVS, routing, grid | clean | 0 markers, pass, pass, pass, both revisions | top sign-off |
| top static IR drop | at most 2% (of 3%) | 0.258% (A), 0.258% (B) | top sign-off |
| top power, sustained workload | at most 84.2 mW | A 78.092 mW, B 78.097 mW for the whole block, tiles and SRAMs included, SRAM access on `A_CLK` 10.891 mW (typical corner) | top sign-off, breakdown stage |
| top die area | at most 2,800,000 um2 | 2,901,471 um2 (open) | top sign-off |
| spares in the top | about 2% of the cells, every region | 320 (1.95% of 16,415 cells without ties and diodes), in all six regions, counted on the routed database | final stage of revision A |
| spare pins reachable | none covered | 2 of 320 spares with a covered pin, the Q outputs of two spare flip-flops (pending) | own check (spare access) |
| spares moved by their own stage | none but the spares | none of the tree stage's cells | spares stage |
| revision B, cells added, moved, resized | 0 | 0, 0, 0 (and none removed) | revision B sign-off, `frozen` |
| revision B, nets rerouted | the nets whose pins change, no clock net | 31, the ECO's 31 touched nets, no clock net | revision B sign-off, `frozen`; ECO route check |
| revision B, spares used and layers changed | listed | 12 spares (8 of cluster `spare_south_5` beside the decoder, `spare_south_4_and2_1_0`, `spare_south_4_buf_4_0`, `spare_south_3_or2_1_0`, `spare_south_3_buf_4_0`), at the fourth mapping; wires on Metal2 to Metal4 with Via1 to Via3; Via4 to TopMetal2 frozen and unchanged | revision B's ECO stage; sign-off, `frozen` |
| revision B bench on revision B, on revision A | passes, fails | 12 of 12 runs pass; the three ABORT tests fail on revision A's RTL | revision B sign-off, bench; `tests/cases/revb_bench_on_revision_a.sh` |
| revision A bench, unchanged | passes | 12 of 12 runs | revision A sign-off, bench |
| outline | about 2.5:1 | 2.500:1, 2,693.28 x 1,077.30 um | floorplan check, final |
| top utilization | 52% | 44.8% routed, 36.9% placed (open) | floorplan check, final and placed |
| channels between tiles | at most 30 um | 18.90 um | floorplan check, final |
| pin edges | packets west, codes east, test south | met | floorplan check, final |
| first code after strobe | at most 14 cycles | 12 | top sign-off, bench |
| refresh | at most 280 cycles | 267 | top sign-off, bench |
| every code at its fixed cycle, all four tiles, final netlists | pass | pass, on the final netlists, both revisions | top sign-off, gate simulation |
| mutants, top bench | 26 of 30, 70% of control | 100% and 100% of control, both revisions | top sign-off |
| coverage | 90% lines and branches | 100%, 100%, both revisions | top sign-off |
| flat timing, both levels linked | slack >= 0 | setup +0.202 ns (A and B), hold A +0.038 ns, B +0.036 ns, both modes and corners | own check |
| flat clock spread and level offset | at most 0.52 ns, 0.10 ns | 0.321 ns (A) and 0.326 ns (B), +0.016 ns (A) and +0.014 ns (B) (slow) | own check |
| flat latest clock arrival | at most 4.0 ns | 3.801 ns (A), 3.806 ns (B) (slow) | own check |
| scan shift, every chain, final netlists | pass | pass, both revisions (8 top chains: tiles 778 each, core chains 4 to 6 of 1,021, 1,021 and 1,020 flip-flops with the 20 spare flip-flops, fabric chain 536; tile chain, 778) | own check |
| no unknown control output after reset | pass | pass | own check (xcheck) |
| SRAM inputs held while a half is idle | pass | pass | own check (feeder idle pins) |
| fabric reset: no word taken half cleared, repeated or invented, no word sent after the fall executed | pass | pass, 3 seeds; fails on four bad inputs | own check (fabric reset) |
| TopMetal2 spacing | 5 um beside lines over 5 um | 0 violations, no line over 5 um | own check |
| static IR drop, tile plus top | at most 3% | 0.347% | own check (IR sum) |
| Liberty views against the layout | clock-tree arcs within 3 ps of the clock arrivals, every SDC port, `pg_pin` supplies | pass, 3 views of each revision and of the tile | `make tile-views`, `make views`, `make views-revb` |
| landing check time | about 20 minutes | 10 min 5 s on a clean clone of commit 9588f09 with an empty HOME | `.ci/run` |

## What is closed

Since release 1.3:

- The packet FIFO's fabric reset: the decoder never takes a partly cleared
  word, a word transferred after `fabric_rst_n` falls never executes, and a
  pulse shorter than the minimum never repeats or invents a word, checked
  by the own check `fabric_reset` and its four bad inputs. It also kills
  the one mutant that the locked top bench leaves alive.
- Revision A laid out again with the repair, and revision B made again on
  it by the metal-only ECO with `frozen` passed, after the inputs of its
  patch were routed below Via4 in revision A.
- The antennas of the GDS with the wire of the tiles and SRAMs: no gate at
  or over the kit's ratio in the tile or either top revision, by the own
  check `antenna_gds`, after diodes at every tile and SRAM input and at
  every gate that a tile drives (58 gates over 200 on the layout of commit
  02c6722).

Release 1.3:

- The power breakdown stage, run on release 1.2 and 1.3, and the power
  budget in the [specification](doc/specification.rst), section Power
  budget.
- The block at 77.78 mW against its target of 84.2 mW, from the feeders'
  clock-gated SRAM inputs, the top's smaller tree and the tile's lighter
  leaves, with no change of function, latency or port behavior: the locked
  benches pass on both revisions and `equiv` holds.
- The tile laid out again at 57.5% and signed off (SIGNOFF PASS), with its
  insertion in its window and its bit-sliced registers on their sites.
- Both top revisions laid out again and open only on the die-area goal;
  revision B made again on the new revision A by a metal-only ECO with
  `frozen` passed and setup +0.717 ns through its patch.
- The flat `core_clk` spread back within its budget (0.457 ns), with the
  spares stage proven to move no other cell, and every spare pin of
  revision A reachable.
- The routed ECO of revision A at 9 cells against about ten, after the
  route stage takes off the antenna diodes that the final wires of nets
  over 8 loads do not need.
- Release 1.3 declared from one clean `make signoff` of commit 1e231bd,
  with the `--release` verdicts of the tile and both top revisions on its
  build.

Release 1.2:

- The specification, the interface and the review table; the RTL of both
  levels at full size; the reference model and the self-checking benches
  of both levels, with mutants and coverage above their bars; revision B's
  RTL, model and bench as patches, its bench failing on revision A.
- `bsc_top` revision A from RTL to GDS with spares in every region, and
  revision B from it by a metal-only ECO judged by `frozen` (run records
  [outline](runs/top_outline.rst),
  [clock tree and flat timing](runs/top_clock_tree.rst),
  [antennas and design rules](runs/top_design_rules.rst),
  [design rules at global route](runs/top_global_route.rst),
  [spares](runs/top_spares.rst), [revision B's ECO](runs/revb_eco.rst)).
- Hand-off views of the tile and both top revisions, with antenna figures,
  supply pins and clock-tree arcs checked against the layout, listed with
  what each rests on in the [integration notes](doc/integration.rst).

## What is open

- The tile's power, 10.513 mW against 10.15 mW. Three levers were run.
  The clock leaves and power recovery are kept. A shallow tree with its
  insertion made up at the root read 9.863 mW at sign-off in a trial, but
  its slow insertion starts 21 ps below the window, its earliest register
  is 2 ps earlier than in release 1.2, and its utilization falls to 56.5%,
  so it needs a swap of two groups' buffers (read on the routed trial as
  1.081 to 1.161 ns, not routed), the tile's width derived again at 58% and
  the top laid out again. Holding idle registers was estimated at under
  0.1 mW and not run.
- The top's die area and utilization, in the table above and in
  `signoff/pending`, as in release 1.2. The area-recovery budget in the
  [outline record](runs/top_outline.rst) shows no lever that closes either.
- Spare flip-flops are not kept clear by the route: their outputs drive
  the scan chains, and the ECO mapping does not use them. On this layout
  two spare flip-flops' Q outputs are covered, so the spare access check
  fails (`signoff/pending`, key `spare_access`).
- The sign-off's antenna check reads a tile or an SRAM only through its
  abstract, which gives no wire behind a pin. The own check `antenna_gds`
  covers the GDS. The top's `low_nets` stage routes a net into a tile pin
  again where the top's own ratio there is over 100, but the tile's wire
  behind four inputs reaches 100 to 145 (`temperature[6]`, measured by one
  run of the deck by hand), so a new route can leave a fault there that
  only the GDS check shows; a bound for each pin from the tile's own
  figures was not built.
- The sign-off mutation run lists one survivor on the locked top bench
  (the FIFO's clear synchronizer stuck at 1 in the pop enable). The locked
  bench cannot change, and the own check `fabric_reset` fails on it.
  Revision B's run of this build drew another sample and lists a second
  survivor on revision B's bench, `armed` never reset (survivor 99, a
  control mutant); the mutants check passes, and the bench has not been
  changed for it.
- No clean `make signoff` has been run on this state, and no release run.
- A touched net that loses a pin and runs on Via4 or above cannot be
  routed again without changing those layers; the mapping reports it, and
  revision B has none.

## RTL freeze

The RTL is frozen at commit 9f7dacc (the last change gave lane 3's row
seeds the same single adder as the other lanes). From here on an RTL change
needs a reason from a report, a review or a failing test. Since then, the
feeder's idle-pin gating of release 1.3 and the packet FIFO's fabric-reset
repair (commit d761bc5, in the review table) are the RTL changes. The sizes that
the measured routed cell areas and the utilization targets give are:

| level | routed cell area | at its target | outline |
|---|---|---|---|
| tile | 105,228 um2 | 181,400 um2 of core at 58%, 750 x 242 um on 64 rows | 759.84 x 249.48 um built (58.2%) |
| top | 400,220 um2 own cells | 2,728,500 um2 of core at 52% beside the tile and SRAM outlines, about 2,640 x 1,055 um of die | 2,693.28 x 1,077.30 um built (2.5:1, 43.9% in release 1.2 with the spares) |

The top at 52% did not route: the spine and the south strip need more
tracks than that outline leaves beside the SRAM block, and the built
outline is derived from those needs (run record [outline](runs/top_outline.rst)).

## Building and testing

Tools needed, all on the machine: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts, Yosys with slang, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit. The test command, which
`.ci/run` calls on every landing:

    make ci

It runs the function checks of both levels (design, bench, mutants and
coverage), those of revision B's top on its patched copy, the fabric reset
check, synthesis through placement of the tile and of the top with the
early sign-off check of each, and the floorplan target check of both placed
levels. The top is placed there in `build/ci/top` against an abstract and
Liberty written from the placed tile (`make tile-abstract`), whose timing is
an estimate (ideal clock, placement wires), so that the landing check need
not route the tile. Other targets: `make tile-final` (tile to GDS and its
views for the top), `make tile-signoff` (whole sign-off of the tile),
`make top-gds` (top revision A to GDS, through two ECO rounds on the
routed database and the `low_nets` stage), `make views` (the hand-off views of the tile and of
revision A, listed in the integration notes), `make revb-function`
(revision B's RTL and bench, patched in `build/revb/src`, under the same
function checks), `make revb-gds` (revision B by the metal-only ECO on
revision A's routed top, to GDS), `make views-revb`, `make top-signoff`,
`make revb-signoff`, `make power-breakdown` (each level's sign-off power
by group, unit, drive strength and clock-net capacitance, from its whole
sign-off run), `make own-checks` (the project's own scripts, among them the
feeder's idle-pin check, the fabric reset check and the spare access check) and `make signoff`, which runs all of them.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. On a clean clone `make signoff` takes two and a half to
three and a half hours at 8 threads (2 h 29 min and 3 h 21 min for the two
declarations of release 1.3). The release runs are `signoff run
signoff/bsc_tile.toml --release` and the same for `bsc_top` and
`bsc_top_revb`, each with an `--out` folder of its own, after `make
signoff`.

## Documents

- [Specification](doc/specification.rst): the plan, with pipeline,
  floorplan, clocking, power grid and budgets
- [Interface](doc/interface.rst): ports, commands, arithmetic, latency,
  strobe timing and resets, enough to verify from
- [Design review](doc/design_review.rst): faults found in the plan and their
  fixes
- [Integration notes](doc/integration.rst): notes for chip integration
- [Runs](runs/runs.rst): the runs table and a record of each run that
  decided something
