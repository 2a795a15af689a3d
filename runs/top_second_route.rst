Top level, second route
=======================

The first route of ``bsc_top`` stopped in detailed routing with 14,772
violations and a global route that read -3.2 ns. This run record gives
what we found behind that, the changes, and the route that followed.

Causes
------

We read the congestion report, the worst paths and the placed picture of
the first route and found four causes.

- The global route had counted tracks that were never there. Metal1 was
  open to signals and every layer had an adjustment of 0.05, so the guides
  filled Metal1 (pins and rails) and Metal2 to their limits. With the
  tile's settings instead (signals on Metal2 to Metal5, 0.50 on Metal2,
  0.15 on Metal3 and Metal4, 0.10 on Metal5), the same placement gave
  3,746 edges of overflow::

      top: global route overflow in channel A: 67
      top: global route overflow in channel B: 60
      top: global route overflow in SRAM block: 3746

- Those edges lay on wires sent straight across the SRAMs, where no
  vertical track exists. About 190 nets join the south strip and the two
  SRAM channels: the write bus, which reaches all eight SRAM halves, the
  read address and step control, and the reset, clock and scan nets. The
  20 um chimney between the SRAM columns gives them about 56 tracks.
- Each SRAM channel also carries both of its lanes' 64-bit buses east past
  the pin fields of the east SRAMs. After the chimney was widened, the
  channels still overflowed there by up to 5 of the 23 tracks in a router
  cell.
- The guided groups in the spine kept the outline of their first global
  placement, which was a dense wedge against each tile's input pins, and
  most of the spine stayed empty. Lane 3's group had two extra 24-bit
  adders a beam for its first seed (3 x row_inc), on the path that missed
  by 3.2 ns.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - lane 3 starts its seeds at -row_inc through the step adder (RTL)
     - the same single adder as the other lanes, on the longest path;
       lane 3's group falls to 1,345 cells (1,112 to 1,229 in the others)
   * - guided groups spread evenly over their boxes, in columns
     - no wedges; each group keeps the order of its first placement
   * - Metal2 to Metal5 for signals, adjustments 0.50, 0.15, 0.15, 0.10,
       in the placement check and at global route
     - the guides must hold what the detailed router can build
   * - routing blockages over each SRAM on Metal2 to Metal4, except 1 um
       along its pin edge
     - the abstract draws its shapes one by one; the blockages made no
       difference to the overflow, since the router had already counted no
       track there, and are kept as the plan's rule
   * - chimney between the SRAM columns 60 um, not 20 um
     - about 190 crossing nets at half the Metal2 and 85% of the Metal4
       tracks
   * - SRAM channels 30% more rows than their cells need (75.60 um)
     - the lane buses that pass the east SRAMs' pins
   * - tile at 57% (its own record in the tile's run), 27 um narrower
     - the width goes to the spine, which is 222.40 um against the 167 um
       that its nets and cells need
   * - global route stops on more than 5 edges of overflow, and the
       repairs after it keep the router's congestion flag
     - one edge was left where a router cell straddles an SRAM's east
       edge; the incremental reroutes of antenna and timing repair stopped
       on it at once (GRT-0232)

Placement
---------

With the changes the placement check's global route, on the same layers and
adjustments as the global route stage, left one edge of overflow, in the
channel between two tiles::

    top: spine_lane0 1658.6 11.3 1841.0 253.3 holds 1112 cells in 29 columns
    top: spine_lane3 1658.6 827.8 1841.0 1069.7 holds 1345 cells in 30 columns
    top: own cells 320262 um2 over 2860696 um2 of core less 1969617 um2 of macros, utilization 35.9%
    top: global route overflow in SRAM block: 0
    top: global route overflow in aligner and tile channels: 1

The picture of the placed top now shows the spine filled evenly beside each
tile.

Global route
------------

The global route stage ends with one edge of overflow, where a router
cell straddles the east edge of lane 1's lower SRAM and counts no
horizontal track (net ``shadow_row_inc[66]``). Antenna repair and timing
repair reroute incrementally, and both stopped on that edge at once
(GRT-0232) until the router's congestion flag was kept for them. Ten wire
buffers that ``repair_design`` had put on straight lines over the macros
needed a wider reach to be legalized (DPL-0036). After repair::

    top: global route overflow 1
    top: global route overflow after repair 0

The estimate then read -1.638 ns of setup, on ``tile_temperature[0]``,
which one flip-flop drives to all four tiles, and -0.031 ns of hold.

Detailed route and ECO
----------------------

The detailed router started from 10,942 violations and reached 0 in eight
passes and 12 minutes on eight threads. Its antenna check found 70 nets,
160 diodes went in, and the next route left 8 nets, which the stage's one
round does not repair::

    [INFO DRT-0199]   Number of violations = 10942.
    [INFO DRT-0199]   Number of violations = 3115.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 0.
    top: 0 router violations, 1 antenna rounds

On the flow's own extraction (the kit's nominal rules, scaled by 1.12 and
0.88) the routed top read -1.733 ns of setup and -0.074 ns of hold. The
new ECO stage repairs the routed database on that extraction in two rounds,
each with its own extraction session, since extraction left wires that the
detailed router refused (DRT-1010 on 63 nets). Round 1 added or resized 65
cells and rerouted 81 nets. Its fanout buffers on ``cal_address[2]``, whose
sinks lie in the south strip and both SRAM channels, sat where the straight
line put them, their real wires went round through the chimney, and the
extraction then read -1.802 ns (a ``sg13g2_buf_1`` driving 0.34 pF).
Round 2 only sizes cells, on round 1's wires, and resized 4.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - database, flow's extraction
     - setup (ns)
     - hold (ns)
     - router violations
     - antenna nets (OpenROAD)
   * - routed
     - -1.733
     - -0.074
     - 0
     - 8
   * - ECO round 1
     - -1.802
     - -0.035
     - 0
     - 11
   * - ECO round 2, final
     - +0.052
     - +0.029
     - 0
     - 10

The final top's own cells cover 44.9% of the core less the macro outlines
(35.9% at placement). The routed picture is ``top_route.png``.

Sign-off
--------

A whole ``signoff run`` of the top with ``--record`` ran on this layout
(figures in ``signoff.csv``, lines in ``excerpts/top_signoff.txt``)::

    PASS  drc          3 of 3 items passed, 1788 s
    PASS  lvs          11 of 11 items passed, 432 s
    FAIL  antenna      0 of 1 items passed, 190 s
    FAIL  electrical   12 of 19 items passed, 228 s
    FAIL  slack        33 of 36 items passed, 229 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL bsc_top (not signed off): 27 passed; failed: antenna, slack, electrical

DRC ran 862 rules of the kit's deck with no marker, LVS passed with the
tile (from its own passing run) and the SRAMs as black boxes, the static IR
drop was 0.253% (0.335% with the tile's, by our own sum), and the bench,
mutants (30 of 30, 20 of 20), coverage (100% of lines and branches) and
gate simulation passed.

The slack item failed only in shift mode, in hold on the clock crossings
(-1.905 ns slow, -0.805 ns fast): the shift constraints timed them as
synchronous paths between two 40 ns clocks. They now get the functional
mode's bound and no hold check, and a timing-only run on the same layout
passes every slack item:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mode
     - slow
     - typical
     - fast
   * - func, setup
     - +0.052
     - +1.870
     - +2.561
   * - func, hold
     - +0.238
     - +0.071
     - +0.003
   * - shift, setup
     - +3.916
     - +5.664
     - +6.627
   * - shift, hold
     - +0.238
     - +0.071
     - +0.003

The fast-corner hold margin of 3 ps is thin. The electrical item lists 14
pins over the slew limit and 56 over the capacitance limit at the slow
corner, all on nets that reach both the south strip and the SRAM channels
(worst ``fanout10651/X``, 534 fF against 300 fF), and the antenna item 10
nets, which the route stage's one repair round and the ECO's reroutes
left. Both are for the next ECO round.

Our own checks on the routed top: the scan shift simulation passes on all
eight chains (6,688 scan flip-flops), the TopMetal2 check finds no line
wider than 5 um, and the IR sum is 0.335%. Flat timing with the tiles'
netlists and SPEF fails setup by 0.167 ns at a tile 3 register behind the
temperature input and hold by 0.101 ns at an SRAM capture register's scan
input. Flat, the top's registers are clocked at 3.18 to 4.64 ns at the slow
corner and the tiles' at 2.68 to 2.86 ns, a spread that the tile's own
budget does not allow for.

Open
----

- Design rules and antennas on the top, by a further ECO round. Two
  scratch sessions on ``6_final.odb`` with its extracted SPEF, without any
  rerouting, point the way. ``repair_design`` resized one cell and left 5
  slew and 55 capacitance misses, since it judges the nets on its own
  straight-line estimate. Sizing the 29 buffers named in the violation
  report to ``sg13g2_buf_8`` took the misses from 14 and 56 to 2 and 30,
  with setup and hold unchanged. The rest are on antenna diodes, whose
  drivers the report does not name, and on two gates. The ECO's third
  round is to size every driver of such a net on the extracted wires.
- Flat timing across the hierarchy, and the thin fast-corner hold margin.
- The next whole run records the figures again with the shift-mode
  constraints.
