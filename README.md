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

The design is **not signed off**. The tile is: a whole `signoff run` of
`bsc_tile` gave SIGNOFF PASS (27 checks, commit bd5fd3d, excerpt in the
[tile sign-off excerpt](runs/excerpts/tile_signoff.txt)). The top is routed
to GDS with the tiles and SRAMs merged, and its first whole `signoff run`
(commit adfaf65, run record [second route](runs/top_second_route.rst),
excerpt in the [top sign-off excerpt](runs/excerpts/top_signoff.txt))
failed on the items listed under *What is open*.

## Targets

Figures are from the commit and run named beside them; runs are described
in the [runs table](runs/runs.rst). "Sign-off" means a whole `signoff run`
of that level; the top's timing figures after commit 06ad6d4 come from a
timing-only run on the same layout.

| target | required | measured | commit, run |
|---|---|---|---|
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks) | ac82046, tile sign-off |
| tile setup, slow corner, 5% OCV | slack >= 0 | +0.014 ns | ac82046, tile sign-off |
| tile hold, fast corner | slack >= 0 | +0.073 ns | ac82046, tile sign-off |
| tile DRC, LVS, antennas, routing | clean | 0 markers, LVS pass, 0, 0 | ac82046, tile sign-off |
| tile static IR drop | at most 1% (of 3%) | 0.094% | ac82046, tile sign-off |
| tile mutants, the tile's own bench | 26 of 30, 70% of control | 29 of 30, 11 of 14 control (78.6%) | ac82046, tile sign-off |
| tile utilization | 58% | 58.2% | ac82046, floorplan check |
| tile die area | at most 190,000 um2 | 189,565 um2 (759.84 x 249.48 um) | ac82046, tile sign-off |
| tile layers | Metal1-4 signals, grid on Metal5 | met | ac82046, tile sign-off |
| bit-sliced registers within 2 um of site | at least 95% | 100% (774 registers) | ac82046, tile bit-slice report (runs/excerpts/tile_bitslice.txt) |
| largest register distance from site | at most 10 um | 0.000 um | ac82046, tile bit-slice report |
| top sign-off, every check | SIGNOFF PASS | FAIL: 27 passed; antenna, electrical, slack failed | adfaf65, top sign-off |
| top setup, slow corner, 5% OCV | slack >= 0 | +0.052 ns | 06ad6d4, top timing run |
| top hold, every mode and corner | slack >= 0 | +0.003 ns (fast) | 06ad6d4, top timing run |
| top slew and capacitance limits | none over | 14 pins over slew, 56 over capacitance (open) | 06ad6d4, top timing run |
| top antennas | none | 10 nets (open) | adfaf65, top sign-off |
| top global-route overflow | 0 | 0 after repair (1 edge before) | adfaf65, top_second_route |
| top router violations | 0 | 0 | adfaf65, top_second_route |
| top DRC, LVS, routing, grid | clean | 0 markers (862 rules), pass, pass, pass | adfaf65, top sign-off |
| top static IR drop | at most 2% (of 3%) | 0.253% (0.335% with the tile, own check) | adfaf65, top sign-off |
| outline | about 2.5:1 | 2.500:1, 2702.88 x 1081.08 um | adfaf65, floorplan check |
| top utilization | 52% | 44.9% routed (pending) | adfaf65, floorplan check |
| channels between tiles | at most 30 um | 22.68 um | adfaf65, floorplan check |
| pin edges | packets west, codes east, test south | met | adfaf65, floorplan check |
| first code after strobe | at most 14 cycles | 12 | adfaf65, top sign-off bench |
| refresh | at most 280 cycles | 267 | adfaf65, top sign-off bench |
| mutants, top bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | adfaf65, top sign-off |
| coverage | 90% lines and branches | 100%, 100% | adfaf65, top sign-off |
| flat timing, both levels linked | slack >= 0 | setup -0.167 ns, hold -0.101 ns (open) | 06ad6d4, own check |
| scan shift, every chain, final netlists | pass | pass (8 top chains, tile chain) | adfaf65, own check |
| TopMetal2 spacing | 5 um beside lines over 5 um | 0 violations, no line over 5 um | adfaf65, own check |

## What is closed

- The specification, the interface and the review table; the RTL of both
  levels at full size; the reference model and the self-checking bench
  (twelve runs, all passing, with mutants and coverage above their bars).
- `bsc_tile` from RTL to GDS and views, signed off by the `signoff` command
  at 57.2% utilization.
- `bsc_top` from RTL to a routed database and GDS with the tiles and SRAMs
  merged, with no router violations, and a whole sign-off run.
- Both levels placed on their designed floorplans, with the floorplan
  targets held by `flow/common/check_floorplan.tcl` in every landing check.
- RTL freeze, at commit 9f7dacc.

## What is open

Each item stands in `signoff/pending` with its figure.

- Top design rules: 14 pins over the slew limit and 56 over the
  capacitance limit at the slow corner, on nets whose sinks lie both in the
  south strip and in the SRAM channels. Their buffers were placed on a
  straight line that the wires cannot follow round the SRAMs. The next
  ECO round repairs design rules on the extracted wires.
- Top antennas: 10 nets that the route stage's one antenna round leaves.
- Flat timing across the hierarchy: setup -0.167 ns into tile 3 behind its
  temperature input (flat, the top's registers are clocked 0.3 to 2.0 ns
  later than the tiles' at the slow corner) and hold -0.101 ns at an SRAM
  capture register's scan input, neither of which the top's own run with
  the tile's Liberty sees.
- The whole run of the top also failed hold in shift mode on the clock
  crossings (-1.905 ns), which the shift constraints timed as synchronous.
  They are bounded as in the functional mode since commit 06ad6d4, and a
  timing-only run on the same layout passes slack in every mode and corner;
  the next whole run records the figures again.
- Top utilization 44.9% against 52%, which the SRAM block's size keeps
  out of reach at 2.5:1 (the arithmetic is in the specification).

## RTL freeze

The RTL is frozen at commit 9f7dacc (the last change gave lane 3's row
seeds the same single adder as the other lanes). From here on an RTL change
needs a reason from a report, a review or a failing test. The sizes that
the measured routed cell areas and the utilization targets give are:

| level | routed cell area | at its target | outline |
|---|---|---|---|
| tile | 105,228 um2 | 181,400 um2 of core at 58%, 750 x 242 um on 64 rows | 770.40 x 249.48 um built (57.2%) |
| top | 400,220 um2 own cells | 769,700 um2 beside 1,969,600 um2 of macros at 52%, 2,570 x 1,066 um | 2,702.88 x 1,081.08 um built (2.5:1, 44.9%) |

At the stack's height a 52% top would be 2,570 um wide, narrower than the
2,628 um that the SRAM block, the spine, a tile and the aligner need side by
side, so the top's outline is set by its macros and not by the target.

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
