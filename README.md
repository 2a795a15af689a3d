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

Release 1.2 is the design of commit 48dbd69 and is still the released
design. Work towards release 1.3, which lowers the power of both levels
without a change of function, latency or port behavior, has laid out the
tile and the top's revision A again and signed both off by whole runs with
`--record`, but revision B could not yet be made from the new revision A
within its timing, so release 1.3 is **not declared**. Its clean `make
signoff` and its `--release` runs have not been run. The section
[Release 1.3, in progress](#release-13-in-progress) gives its figures.
Releases 1.2, 1.1 and 1.0 are still built from their own commits: check
out 48dbd69, b11ca5c or e5e648d and run `make signoff` there. Their figures
stay in the [runs table](runs/runs.rst).

Release 1.2's top comes in two revisions with the same pins, outline and supplies: revision A is release
1.1's design laid out again with 320 spare cells, and revision B adds the
ABORT command (opcode 6) to revision A's routed top as a metal-only ECO
wired from those spares. One `make signoff` of that commit, in a fresh
clone with `build/` empty, rebuilt the tile, both top revisions and their
hand-off views, ran the `signoff` command on each and ran the project's
own checks, with 0 of 10 steps failed, in 2 h 16 min at 8 threads
([excerpt](runs/excerpts/make_signoff.txt)). Its final DEFs of the tile and
of both top revisions equal those of the `--record` build of commit
b5decd1, and its views equal the committed ones. Later commits change only
the documents, run records and the project's own check cases.

The design is **not signed off**. The tile is: `signoff run --release` of
`bsc_tile` gives SIGNOFF PASS ([tile release excerpt](runs/excerpts/tile_release.txt)).
Each top revision passes every check but one goal, the die area, so its
whole run reads SIGNOFF OPEN and `--release` reads SIGNOFF FAIL on that
goal alone ([revision A](runs/excerpts/top_signoff.txt),
[revision B](runs/excerpts/revb_signoff.txt),
[release runs](runs/excerpts/top_release.txt)). Revision B's run includes
the `frozen` check against revision A's routed database: no cell added,
moved, resized or removed, 29 nets rerouted, which are exactly the nets
whose pins the ECO changed, none of them a clock net. The open items are:

| item | measured | target | cause |
|---|---|---|---|
| top die area | 2,901,471 um2 (2,693.28 x 1,077.30 um) | at most 2,800,000 um2 | two outlines within the goal overflowed at placement (10,806 and 5,691 edges); the spine and the south strip need about 210 um and 145 um beside the fixed SRAM block, and the area-recovery budget shows no lever that closes it ([outline record](runs/top_outline.rst)) |
| top utilization | 43.9% routed with the spares, 36.4% placed | 52% (41.6% placed) | the same outline |
| flat `core_clk` spread, slow corner | 0.548 ns (revision A), 0.550 ns (revision B) | at most 0.52 ns | the spares stage moved the root buffer of the decoder's beam-0 gated tree while it made room for the decoder's cluster (23 fF on the gate's output, 9 fF in release 1.1); the fix, locking every other cell while the spares are legalized, needs a new layout and was not run ([spares record](runs/top_spares.rst)) |

### Changes since release 1.1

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


## Release 1.3, in progress

The layouts below were made by the flows of commits 6ae388d (tile) and
820e426 (top, revision A) in one build and judged by whole `signoff` runs
with `--record` ([tile excerpt](runs/excerpts/tile_signoff_1_3.txt)). The
[power recovery record](runs/power_recovery.rst) gives the levers and the
trials, and the [breakdown record](runs/power_breakdown.rst) the power by
group.

| level and group, typical corner | release 1.2 | release 1.3 | target |
|---|---|---|---|
| tile, total | 11.280 mW | 10.513 mW | at most 10.15 mW (missed) |
| tile, clock tree buffers | 2.531 mW | 1.836 mW | |
| tile, flip-flop clock pins | 2.846 mW | 2.824 mW | |
| tile, registers' data and outputs | 3.416 mW | 3.413 mW | |
| tile, combinational logic | 2.461 mW | 2.414 mW | |
| block, total | 91.470 mW | 77.798 mW | at most 84.2 mW (met) |
| block, clock tree buffers and gates | 13.898 mW | 9.317 mW | |
| block, flip-flop clock pins | 7.367 mW | 6.170 mW | |
| block, registers and combinational logic | 9.415 mW | 8.744 mW | |
| block, SRAM access on `A_CLK` | 10.891 mW | 10.891 mW | stated |
| block, SRAM input pins | 4.779 mW | 0.625 mW | |
| block, four tiles at their own run's power | 45.121 mW | 42.050 mW | |

| target | required | release 1.3 layouts |
|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record run: 28 passed) |
| tile setup and hold | slack >= 0 | +0.275 ns, +0.059 ns |
| tile utilization | 58% | 57.5% (within the floorplan check's 1 point) |
| tile insertion, slow corner | 1.08 to 1.18 ns | 1.107 to 1.177 ns (rise) |
| bit-sliced registers | at least 95% within 2 um, none beyond 10 um | 100% of 774, largest 0.000 um |
| top revision A sign-off | open only on the die-area goal | SIGNOFF OPEN, 30 passed, die-area goal open |
| top setup and hold, revision A | slack >= 0 | +0.258 ns, +0.046 ns |
| flat timing, revision A | slack >= 0 | setup +0.258 ns, hold +0.040 ns, both modes and corners |
| flat `core_clk` spread, slow corner | at most 0.52 ns | 0.470 ns (0.548 ns in release 1.2) |
| flat latest arrival and level offset | at most 4.0 ns, 0.10 ns | 3.762 ns, -0.012 ns |
| static IR drop, tile plus top | at most 3% | 0.344% |
| own checks on the tile and revision A | pass | 11 of 11: xcheck, feeder idle pins, scan shift of the tile and the top, flat timing in both modes and corners, TopMetal2 spacing of both levels, IR sum; own check cases 0 unexpected |
| spares moved by their own stage | none but the spares | none of the 16,798 cells of the tree stage |
| routed ECO of revision A | about ten cells | 21 cells (missed): 16 fanout buffers for nets that the diodes after detailed routing took over 8 loads, 3 drivers sized, 1 slew buffer, 1 hold buffer |
| top utilization | 52% | 42.8% routed, 36.5% placed (pending) |
| revision A's slack at revision B's 65 registers | not below release 1.2's | setup +1.128 ns (release 1.2: +0.764 ns), hold +0.265 ns (+0.266 ns), final parasitics |
| revision B by metal-only ECO | `frozen` passed, setup >= 0 | routed with 0 violations at the seventh spare set, but -0.980 ns of setup at the decoder's `head_payload` (26 endpoints) and `frozen` failed on one Via4 of `fabric_rst_synced_n` removed with its old wire (missed, see below) |
| first code, refresh | at most 14, 280 cycles | 12, 267 (top sign-off, bench and gate simulation) |

Revision B's ECO found the same patch as in release 1.2 (9 gates, 2 moved
pins), but the decoder's cluster of spares could not be wired: revision
A's Metal2 wires cover a pin of six of its gates. The spares stage of
release 1.3 legalizes the spares among locked cells, so they sit in the
leftover sites of a dense region, where the router then ran its wires over
them. Each attempt set the shorted spares aside, and the seventh set routed
clean with gates 200 to 250 um away, which cost 0.98 ns on the `fifo_pop`
path. The fix is in revision A's route: the spares' pins must stay
reachable, and revision A must be routed again before it can be released.

## Targets

This table is release 1.2's. Every figure comes from the clean `make
signoff` of commit 48dbd69 or from the release runs on its build, unless
the row names another run. The
[runs table](runs/runs.rst) lists them. "Sign-off" is the whole
`signoff run` of that level inside `make signoff`; revision A and B are the
top's two revisions.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also with `--release` | tile sign-off and tile release run |
| tile setup, slow corner, 5% OCV | slack >= 0 | +0.014 ns | tile sign-off |
| tile hold, fast corner | slack >= 0 | +0.073 ns | tile sign-off |
| tile DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0, 0 | tile sign-off |
| tile static IR drop | at most 1% (of 3%) | 0.0935% | tile sign-off |
| tile mutants, the tile's own bench | 26 of 30, 70% of control | 29 of 30, 11 of 14 control (78.6%) | tile release run |
| tile utilization | 58% | 58.2% | floorplan check, final |
| tile die area | at most 190,000 um2 | 189,565 um2 (759.84 x 249.48 um) | tile sign-off |
| tile power, sustained workload | stated | 11.28 mW (typical corner) | tile sign-off |
| tile layers | Metal1-4 signals, grid on Metal5 | met | tile sign-off, floorplan check |
| bit-sliced registers within 2 um of site | at least 95% | 100% (774 registers), tile unchanged since release 1.0 | tile bit-slice report on the routed tile ([excerpt](runs/excerpts/tile_bitslice.txt)) |
| largest register distance from site | at most 10 um | 0.000 um | tile bit-slice report |
| top sign-off, every check | SIGNOFF PASS | A: SIGNOFF OPEN, 31 passed; B: SIGNOFF OPEN, 32 passed, `frozen` included; die-area goal open in both; `--release`: SIGNOFF FAIL on that goal alone, in both | top sign-off of each revision and its release run |
| top setup, slow corner, 5% OCV | slack >= 0 | A +0.238 ns, B +0.238 ns (+0.428 ns through the patch) | top sign-off; revision B's final stage |
| top hold, every mode and corner | slack >= 0 | A +0.031 ns, B +0.031 ns (fast) | top sign-off |
| top slew, capacitance and fanout limits | none over | none over, every corner, both revisions | top sign-off |
| top slew and capacitance on global-route parasitics | none over before detailed routing | none over at the slow corner, after three rounds | top global route stage ([record](runs/top_global_route.rst)) |
| top routed ECO | about ten cells | 29 cells: 16 fanout buffers for nets over 8 loads with their diodes, 8 hold buffers, 3 drivers sized, 1 slew buffer, 1 by the resizer (missed) | top ECO rounds ([spares record](runs/top_spares.rst)) |
| top antennas, tile pins included | none | 0, both revisions | top sign-off |
| top global-route overflow | 0 | 0 | top global route stage |
| top router violations | 0 | 0 | top route, both ECO rounds and revision B's ECO route |
| top DRC, LVS, routing, grid | clean | 0 markers, pass, pass, pass, both revisions | top sign-off |
| top static IR drop | at most 2% (of 3%) | 0.288%, both revisions | top sign-off |
| top power, sustained workload | stated | 91.47 mW for the whole block, tiles and SRAMs included (typical corner), both revisions | top sign-off |
| top die area | at most 2,800,000 um2 | 2,901,471 um2 (open) | top sign-off |
| spares in the top | about 2% of the cells, every region | 320 (1.98% of 16,143), in all six regions, counted on the routed database | final stage of revision A |
| revision B, cells added, moved, resized | 0 | 0, 0, 0 (and none removed) | revision B sign-off, `frozen` |
| revision B, nets rerouted | the nets whose pins change, no clock net | 29, the ECO's 29 touched nets, no clock net | revision B sign-off, `frozen`; ECO route check |
| revision B, layers changed | listed | wires on Metal2 to Metal4 with Via1 to Via3; Via4 to TopMetal2 frozen and unchanged | revision B sign-off, `frozen`; ECO route settings |
| revision B bench on revision B, on revision A | passes, fails | 12 of 12 runs pass; the three ABORT tests fail on revision A's RTL | revision B sign-off, bench; `tests/cases/revb_bench_on_revision_a.sh` |
| revision A bench, unchanged | passes | 12 of 12 runs | revision A sign-off, bench |
| outline | about 2.5:1 | 2.500:1, 2,693.28 x 1,077.30 um | floorplan check, final |
| top utilization | 52% | 43.9% routed, 36.4% placed (open) | floorplan check, final and placed |
| channels between tiles | at most 30 um | 18.90 um | floorplan check, final |
| pin edges | packets west, codes east, test south | met | floorplan check, final |
| first code after strobe | at most 14 cycles | 12 | top sign-off, bench |
| refresh | at most 280 cycles | 267 | top sign-off, bench |
| every code at its fixed cycle, all four tiles, final netlists | pass | pass, 12 bench runs on the final netlists, both revisions | top sign-off, gate simulation |
| mutants, top bench | 26 of 30, 70% of control | 30 of 30 and 20 of 20, both revisions | top sign-off |
| coverage | 90% lines and branches | 100%, 100%, both revisions | top sign-off |
| flat timing, both levels linked | slack >= 0 | setup +0.238 ns, hold +0.031 ns, both modes and corners, both revisions | own check |
| flat clock spread and level offset | at most 0.52 ns, 0.10 ns | 0.548 ns (open, revision A; 0.550 ns revision B), -0.012 ns (slow) | own check |
| flat latest clock arrival | at most 4.0 ns | 3.576 ns (slow) | own check |
| scan shift, every chain, final netlists | pass | pass, both revisions (8 top chains, 1,020 flip-flops in each core chain with the 20 spare flip-flops; tile chain, 778) | own check |
| no unknown control output after reset | pass | pass | own check (xcheck) |
| TopMetal2 spacing | 5 um beside lines over 5 um | 0 violations, no line over 5 um | own check |
| Liberty views against the layout | clock-tree arcs within 3 ps of the clock arrivals, every SDC port, `pg_pin` supplies | pass, 3 views of each revision and of the tile | `make tile-views`, `make views`, `make views-revb` |
| landing check time | about 20 minutes | 11 min 45 s on a clean clone, beside the clean `make signoff` | commit 48dbd69, `.ci/run` |

## What is closed

Release 1.3 so far:

- The power breakdown stage (`make power-breakdown`), run on release 1.2
  and on the new layouts, and the power budget in the
  [specification](doc/specification.rst), section Power budget.
- The block at 77.80 mW against its target of 84.2 mW, from the feeders'
  clock-gated SRAM inputs, the top's smaller tree and the tile's lighter
  leaves, with the tile signed off (SIGNOFF PASS) and revision A open only
  on the die-area goal.
- The flat `core_clk` spread back within its budget (0.470 ns), with the
  spares stage proven to move no other cell.

Release 1.2:

- The specification, the interface and the review table; the RTL of both
  levels at full size; the reference model and the self-checking benches
  of both levels, with mutants and coverage above their bars; revision B's
  RTL, model and bench as patches, its bench failing on revision A.
- `bsc_tile` at 58% from RTL to GDS and views, signed off by the `signoff`
  command with `--release`, on its own bench.
- `bsc_top` revision A from RTL to GDS with spares in every region, and
  revision B from it by a metal-only ECO judged by `frozen`, both with no
  router, antenna or design-rule violations, and timing met in every mode
  and corner by the top's runs and by flat timing across both levels (run
  records [outline](runs/top_outline.rst),
  [clock tree and flat timing](runs/top_clock_tree.rst),
  [antennas and design rules](runs/top_design_rules.rst),
  [design rules at global route](runs/top_global_route.rst),
  [spares](runs/top_spares.rst), [revision B's ECO](runs/revb_eco.rst)).
- Requirements 2 and 3 on the final layout: every code at its fixed cycle
  on the final netlists, and the bit-sliced registers on their sites.
- Hand-off views of the tile and both top revisions, with antenna figures,
  supply pins and clock-tree arcs checked against the layout, listed with
  what each rests on in the [integration notes](doc/integration.rst).

## What is open

- Revision B on release 1.3's revision A misses setup by 0.98 ns, because
  revision A's wires cover the pins of the decoder's spares and the ECO
  had to use spares 200 to 250 um away. Revision A's route must keep the
  spares' pins reachable and be run again, then revision B made again, the
  whole runs repeated with `--record`, and release 1.3 declared from a
  clean `make signoff` with its `--release` runs.
- The tile's power, 10.513 mW against 10.15 mW. Its clock leaves and power
  recovery were run, and holding idle registers was estimated at under
  0.1 mW and not run. The inner tree levels would take the tile's insertion
  out of its window, and what is left is mostly the flip-flops' own clock
  and data energy (6.24 mW) and the scan data pins (about 0.73 mW,
  estimate), whose gating would need 7% more cell area than the outline
  holds.
- The routed ECO of revision A, 21 cells against about ten: the split
  before detailed routing takes only the nets that the diodes on the global
  route push over 8 loads, while 14 nets took 3 to 9 diodes only in the
  antenna rounds after detailed routing.
- The top's die area and utilization, in the table above and in
  `signoff/pending`, as in release 1.2. The area-recovery budget in the
  [outline record](runs/top_outline.rst) shows no lever that closes either.

## RTL freeze

The RTL is frozen at commit 9f7dacc (the last change gave lane 3's row
seeds the same single adder as the other lanes). From here on an RTL change
needs a reason from a report, a review or a failing test. The sizes that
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
coverage) and those of revision B's top on its patched copy, synthesis through placement of the tile and of the top with the
early sign-off check of each, and the floorplan target check of both placed
levels. The top is placed there in `build/ci/top` against an abstract and
Liberty written from the placed tile (`make tile-abstract`), whose timing is
an estimate (ideal clock, placement wires), so that the landing check need
not route the tile. Other targets: `make tile-final` (tile to GDS and its
views for the top), `make tile-signoff` (whole sign-off of the tile),
`make top-gds` (top revision A to GDS, through two ECO rounds on the
routed database), `make views` (the hand-off views of the tile and of
revision A, listed in the integration notes), `make revb-function`
(revision B's RTL and bench, patched in `build/revb/src`, under the same
function checks), `make revb-gds` (revision B by the metal-only ECO on
revision A's routed top, to GDS), `make views-revb`, `make top-signoff`,
`make revb-signoff`, `make power-breakdown` (each level's sign-off power
by group, unit, drive strength and clock-net capacitance, from its whole
sign-off run), `make own-checks` (the project's own scripts, among them the
feeder's idle-pin check) and `make signoff`, which runs all of them.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. On a clean clone `make signoff` takes between two and
three hours at 8 threads. The release runs are `signoff run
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
