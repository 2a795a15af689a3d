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

Release 1.1 is the design of commit b11ca5c. One `make signoff` of that
commit, in a fresh clone with `build/` empty, rebuilt both levels from RTL
to GDS and hand-off views, ran the `signoff` command on each level and ran
the project's own checks, with 0 of 7 steps failed, in 1 h 38 min at 8
threads ([excerpt](runs/excerpts/make_signoff.txt)). Later commits change only the
documents and run records.

The design is **not signed off**. The tile is: `signoff run --release` of
`bsc_tile` gives SIGNOFF PASS with 29 checks
([tile release excerpt](runs/excerpts/tile_release.txt)). The top passes
31 checks, among them timing in every mode and corner, design rules,
antennas (now with the tile's pins), DRC, LVS, IR drop, the bench on the
final netlists and the mutants, and misses one goal, the die area. Its
whole run therefore reads SIGNOFF OPEN
([top sign-off excerpt](runs/excerpts/top_signoff.txt)), and
`signoff run --release`, which admits no open item, reads SIGNOFF FAIL
on that goal alone ([top release excerpt](runs/excerpts/top_release.txt)). The open items are:

| item | measured | target | cause |
|---|---|---|---|
| top die area | 2,901,471 um2 (2,693.28 x 1,077.30 um) | at most 2,800,000 um2 | two outlines within the goal overflowed at placement (10,806 and 5,691 edges); the spine and the south strip need about 210 um and 145 um beside the fixed SRAM block, and the area-recovery budget shows no lever that closes it ([outline record](runs/top_outline.rst)) |
| top utilization | 43.3% routed, 36.4% placed | 52% (41.6% placed) | the same outline |

### Changes since release 1.0

- Hand-off views: both LEF abstracts carry antenna figures on every signal
  pin, both levels' Liberty has `VDD` and `VSS` as `pg_pin` groups with a
  `voltage_map`, and the top's typical view has correct `core_clk`
  clock-tree arcs (the maximum had left out the tile's internal latency).
  `make tile-views` and `make views` check every Liberty view against the
  layout's own clock arrivals, the SDC's ports and the supplies.
- `test_mode` has a port buffer (3.3 fF at the pin, 283 fF before).
- The top meets its slew and capacitance limits on global-route
  parasitics, in rounds of repair, with wire RC fitted to the extraction.
  The routed ECO rounds changed 5 cells, against 109 nets repaired in
  release 1.0, and setup at sign-off is +0.126 ns (+0.068 ns before). The
  top puts antenna diodes only where its repair needs them (699, of them
  332 at tile pins, against 1,859 and 1,490). Causes, the trials that were
  dropped and the figures are in the [global route record](runs/top_global_route.rst).
- Records: the area-recovery budget in the [outline record](runs/top_outline.rst),
  the specification and the review table, and the fill and DRC decks left
  to the chip in the [integration notes](doc/integration.rst).

Release 1.0 is still built from its own commit: check out e5e648d and run
`make signoff` there. Its figures stay in the [runs table](runs/runs.rst).

## Targets

Every figure comes from the clean `make signoff` of commit b11ca5c or from
the two release runs on its build, unless the row names another run. The
[runs table](runs/runs.rst) lists them. "Sign-off" is the whole
`signoff run` of that level inside `make signoff`.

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
| bit-sliced registers within 2 um of site | at least 95% | 100% (774 registers) | tile bit-slice report on the routed tile ([excerpt](runs/excerpts/tile_bitslice.txt)) |
| largest register distance from site | at most 10 um | 0.000 um | tile bit-slice report |
| top sign-off, every check | SIGNOFF PASS | SIGNOFF OPEN, 31 passed, die-area goal open; `--release`: SIGNOFF FAIL on that goal | top sign-off and top release run |
| top setup, slow corner, 5% OCV | slack >= 0 | +0.126 ns | top sign-off |
| top hold, every mode and corner | slack >= 0 | +0.032 ns (fast) | top sign-off |
| top slew and capacitance limits | none over | none over, every corner | top sign-off |
| top slew and capacitance on global-route parasitics | none over before detailed routing | none over at the slow corner, after two rounds | top global route stage ([record](runs/top_global_route.rst)) |
| top routed ECO | about ten cells, almost no buffers | 5 cells: 2 fanout buffers, 1 hold buffer, 2 drivers sized | top ECO rounds |
| top antennas, tile pins included | none | 0 | top sign-off |
| top global-route overflow | 0 | 0 | top global route stage |
| top router violations | 0 | 0 | top route and both ECO rounds |
| top DRC, LVS, routing, grid | clean | 0 markers, pass, pass, pass | top sign-off |
| top static IR drop | at most 2% (of 3%) | 0.249% | top sign-off |
| block static IR drop, tile and top added | at most 3% | 0.342% | own check |
| top power, sustained workload | stated | 91.39 mW for the whole block, tiles and SRAMs included (typical corner) | top sign-off |
| top die area | at most 2,800,000 um2 | 2,901,471 um2 (open) | top sign-off |
| outline | about 2.5:1 | 2.500:1, 2,693.28 x 1,077.30 um | floorplan check, final |
| top utilization | 52% | 43.3% routed, 36.4% placed (open) | floorplan check, final and placed |
| channels between tiles | at most 30 um | 18.90 um | floorplan check, final |
| pin edges | packets west, codes east, test south | met | floorplan check, final |
| first code after strobe | at most 14 cycles | 12 | top sign-off, bench |
| refresh | at most 280 cycles | 267 | top sign-off, bench |
| every code at its fixed cycle, all four tiles, final netlists | pass | pass, 12 bench runs on the final netlists | top sign-off, gate simulation |
| mutants, top bench | 26 of 30, 70% of control | 30 of 30, 100% | top sign-off |
| coverage | 90% lines and branches | 100%, 100% | top sign-off |
| flat timing, both levels linked | slack >= 0 | setup +0.126 ns, hold +0.031 ns, both modes | own check |
| flat clock spread and level offset | at most 0.52 ns, 0.10 ns | 0.418 ns, -0.018 ns (slow) | own check |
| flat latest clock arrival | at most 4.0 ns | 3.461 ns (slow) | own check |
| scan shift, every chain, final netlists | pass | pass (8 top chains, 6,688 flip-flops; tile chain, 778) | own check |
| no unknown control output after reset | pass | pass | own check (xcheck) |
| TopMetal2 spacing | 5 um beside lines over 5 um | 0 violations, no line over 5 um | own check |
| Liberty views against the layout | clock-tree arcs within 3 ps of the clock arrivals, every SDC port, `pg_pin` supplies | pass, 3 views of each level | `make tile-views`, `make views` |
| landing check time | about 20 minutes | 7 min 14 s on a clean clone, beside a sign-off run | commit f0170b6, `.ci/run` |

## What is closed

- The specification, the interface and the review table; the RTL of both
  levels at full size; the reference model and the self-checking benches
  of both levels, with mutants and coverage above their bars.
- `bsc_tile` at 58% from RTL to GDS and views, signed off by the `signoff`
  command with `--release`, on its own bench.
- `bsc_top` from RTL to GDS on the outline derived from its measured needs,
  with no router, antenna or design-rule violations, and timing met in
  every mode and corner by the top's run and by flat timing across both
  levels (run records [outline](runs/top_outline.rst),
  [clock tree and flat timing](runs/top_clock_tree.rst),
  [antennas and design rules](runs/top_design_rules.rst),
  [design rules at global route](runs/top_global_route.rst)).
- Requirements 2 and 3 on the final layout: every code at its fixed cycle
  on the final netlists, and the bit-sliced registers on their sites.
- Hand-off views of both levels by `make views`, with antenna figures,
  supply pins and clock-tree arcs checked against the layout, listed with
  what each rests on in the [integration notes](doc/integration.rst).
- The landing check at 7 to 9 minutes.

## What is open

- The top's die area and utilization, in the table above and in
  `signoff/pending`. Three outlines were placed and routed globally, and
  the arithmetic of the record shows no outline within the goal that gives
  the spine and the south strip the tracks that they need beside the SRAM
  block. The area-recovery budget in the [outline record](runs/top_outline.rst),
  computed and reviewed but not run, shows no lever that closes either item.

## RTL freeze

The RTL is frozen at commit 9f7dacc (the last change gave lane 3's row
seeds the same single adder as the other lanes). From here on an RTL change
needs a reason from a report, a review or a failing test. The sizes that
the measured routed cell areas and the utilization targets give are:

| level | routed cell area | at its target | outline |
|---|---|---|---|
| tile | 105,228 um2 | 181,400 um2 of core at 58%, 750 x 242 um on 64 rows | 759.84 x 249.48 um built (58.2%) |
| top | 400,220 um2 own cells | 2,728,500 um2 of core at 52% beside the tile and SRAM outlines, about 2,640 x 1,055 um of die | 2,693.28 x 1,077.30 um built (2.5:1, 43.3% in release 1.1) |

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
`make top-gds` (top to GDS, through two ECO rounds on the routed database),
`make views` (the hand-off views of both levels, listed in the integration
notes), `make revb-function` (revision B's RTL and bench, patched in
`build/revb/src`, under the same function checks), `make top-signoff`, `make own-checks` (the project's own scripts)
and `make signoff`, which runs all of them.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. On a clean clone `make signoff` takes about an hour and a
half at 8 threads. The release runs are `signoff run signoff/bsc_tile.toml
--release` and the same for `bsc_top`, each with an `--out` folder of its
own, after `make signoff`.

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
