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

The design is **not signed off**, and release 1.0 is not declared. The
tile is signed off: a whole `signoff run --release` of `bsc_tile` gives
SIGNOFF PASS (29 checks, [tile release excerpt](runs/excerpts/tile_release.txt)).
The top is routed to GDS with the tiles and SRAMs merged. Its whole
`signoff run` passes 29 checks, timing, design rules, antennas, DRC and LVS
among them, and leaves the die-area goal open; it printed FAIL only for a
pending row on the electrical check that nothing failed under any more,
and the row is gone ([top sign-off excerpt](runs/excerpts/top_signoff.txt)).
`signoff run --release` of the top then gave SIGNOFF FAIL with 31 checks
passed and only the die-area goal failed, since a release admits no open
item ([top release excerpt](runs/excerpts/top_release.txt)). Each open item
is listed below and in `signoff/pending` with its figure.

## Targets

Figures are from the commit and run named beside them; the runs are in the
[runs table](runs/runs.rst). "Sign-off" means a whole `signoff run` of that
level. The top's figures come from the routed layout of commit 414afe0
(tile of commit ac82046).

| target | required | measured | commit, run |
|---|---|---|---|
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--release` | 46859b5 (layout ac82046), tile release run |
| tile setup, slow corner, 5% OCV | slack >= 0 | +0.014 ns | ac82046, tile sign-off |
| tile hold, fast corner | slack >= 0 | +0.073 ns | ac82046, tile sign-off |
| tile DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0, 0 | ac82046, tile sign-off |
| tile static IR drop | at most 1% (of 3%) | 0.094% | ac82046, tile sign-off |
| tile mutants, the tile's own bench | 26 of 30, 70% of control | 29 of 30, 11 of 14 control (78.6%) | ac82046, tile sign-off |
| tile utilization | 58% | 58.2% | ac82046, floorplan check |
| tile die area | at most 190,000 um2 | 189,565 um2 (759.84 x 249.48 um) | ac82046, tile sign-off |
| tile power, sustained workload | stated | 11.28 mW | ac82046, tile sign-off |
| tile layers | Metal1-4 signals, grid on Metal5 | met | ac82046, tile sign-off |
| bit-sliced registers within 2 um of site | at least 95% | 100% (774 registers) | ac82046, tile bit-slice report ([excerpt](runs/excerpts/tile_bitslice.txt)) |
| largest register distance from site | at most 10 um | 0.000 um | ac82046, tile bit-slice report |
| top sign-off, every check | SIGNOFF PASS | 29 passed, die-area goal open; `--release`: 31 passed, die-area goal failed | 414afe0, top sign-off and release run |
| top setup, slow corner, 5% OCV | slack >= 0 | +0.068 ns | 414afe0, top sign-off |
| top hold, every mode and corner | slack >= 0 | +0.033 ns (fast) | 414afe0, top sign-off |
| top slew and capacitance limits | none over | none over, every corner | 414afe0, top sign-off |
| top antennas | none | 0 | 414afe0, top sign-off |
| top global-route overflow | 0 | 0 | 414afe0, top global route stage |
| top router violations | 0 | 0 | 414afe0, top sign-off |
| top DRC, LVS, routing, grid | clean | 0 markers, pass, pass, pass | 414afe0, top sign-off |
| top static IR drop | at most 2% (of 3%) | 0.230% (0.323% with the tile, own check) | 414afe0, top sign-off |
| top power, sustained workload | stated | 91.34 mW | 414afe0, top sign-off |
| top die area | at most 2,800,000 um2 | 2,901,471 um2 (open) | 414afe0, top sign-off |
| outline | about 2.5:1 | 2.500:1, 2,693.28 x 1,077.30 um | 414afe0, floorplan check |
| top utilization | 52% | 44.0% routed, 36.4% placed (open) | 414afe0, floorplan check |
| channels between tiles | at most 30 um | 18.90 um | 414afe0, floorplan check |
| pin edges | packets west, codes east, test south | met | 414afe0, floorplan check |
| first code after strobe | at most 14 cycles | 12 in the bench, whose exact-cycle checks also pass on the final netlists | 414afe0, top sign-off bench and gate simulation |
| refresh | at most 280 cycles | 267 | 414afe0, top sign-off bench |
| mutants, top bench | 26 of 30, 70% of control | 30 of 30, 100% | 414afe0, top sign-off |
| coverage | 90% lines and branches | 100%, 100% | 414afe0, top sign-off |
| flat timing, both levels linked | slack >= 0 | setup +0.068 ns, hold +0.032 ns, both modes | 414afe0, own check |
| flat clock spread and level offset | at most 0.52 ns, 0.10 ns | 0.373 ns, -0.025 ns | 414afe0, own check |
| flat latest clock arrival | at most 4.0 ns | 3.457 ns at slow | 414afe0, own check |
| scan shift, every chain, final netlists | pass | pass (8 top chains, 6,688 flip-flops; tile chain) | 414afe0, own check |
| TopMetal2 spacing | 5 um beside lines over 5 um | 0 violations, no line over 5 um | 414afe0, own check |
| landing check time | about 20 minutes | 6 min 43 s on a clean clone (9 min beside a routing run) | 6a4effc, `.ci/run` |

## What is closed

- The specification, the interface and the review table; the RTL of both
  levels at full size; the reference model and the self-checking benches
  of both levels, with mutants and coverage above their bars.
- `bsc_tile` at 58% from RTL to GDS and views, signed off by the `signoff`
  command with `--release`, on its own bench.
- `bsc_top` from RTL to GDS on the outline derived from its measured needs,
  with no router, antenna or design-rule violations, and timing met in
  every mode and corner by the top's run and by flat timing across both
  levels (run record [antennas and design rules](runs/top_design_rules.rst)).
- The top's clock tree as a trunk up the spine with balanced branches, and
  the tile's views corrected, so that flat and hierarchical timing agree
  within 31 ps at every functional tile pin (measured on commit adfaf65's
  layout; run record [clock tree and flat timing](runs/top_clock_tree.rst)).
- Hand-off views of both levels by `make views`, and the
  [integration notes](doc/integration.rst).
- The landing check at 7 to 9 minutes.

## What is open

- Top die area 2,901,471 um2 against the 2,800,000 um2 goal, and top
  utilization 44.0% against 52%. Two outlines within the goal overflowed by
  10,806 and 5,691 edges at placement. The spine and the south strip need
  about 210 um and 145 um beside the fixed SRAM block, which no outline
  within the goal gives (run record [outline](runs/top_outline.rst)).
- Release 1.0: `signoff run --release` of the top fails on the die-area
  goal alone (31 checks pass, commit 02c321b on 414afe0's layout), and a
  clean `make signoff` has not been run, so the release is not declared.

## RTL freeze

The RTL is frozen at commit 9f7dacc (the last change gave lane 3's row
seeds the same single adder as the other lanes). From here on an RTL change
needs a reason from a report, a review or a failing test. The sizes that
the measured routed cell areas and the utilization targets give are:

| level | routed cell area | at its target | outline |
|---|---|---|---|
| tile | 105,228 um2 | 181,400 um2 of core at 58%, 750 x 242 um on 64 rows | 759.84 x 249.48 um built (58.2%) |
| top | 400,220 um2 own cells | 2,728,500 um2 of core at 52% beside the tile and SRAM outlines, about 2,640 x 1,055 um of die | 2,693.28 x 1,077.30 um built (2.5:1, 43.5%) |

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
coverage), synthesis through placement of the tile and of the top with the
early sign-off check of each, and the floorplan target check of both placed
levels. The top is placed there in `build/ci/top` against an abstract and
Liberty written from the placed tile (`make tile-abstract`), whose timing is
an estimate (ideal clock, placement wires), so that the landing check need
not route the tile. Other targets: `make tile-final` (tile to GDS and its
views for the top), `make tile-signoff` (whole sign-off of the tile),
`make top-gds` (top to GDS, through two ECO rounds on the routed database),
`make views` (the hand-off views of both levels, listed in the integration
notes), `make top-signoff`, `make own-checks` (the project's own scripts)
and `make signoff`, which runs all of them.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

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
