Integration notes
=================

Block
-----

``bsc_top`` is delivered as one hard block. It holds four ``bsc_tile``
instances and eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAM macros, runs on
one 1.2 V supply and has no pads. Command words come in on the west edge on
``fabric_clk``, and the weight codes leave on the east edge on ``core_clk``,
so that they can run straight into the front-end link partition placed
beside it.

This page describes release 1.2, whose top comes in two revisions.
Revision A is the design of release 1.1 laid out again with spare cells,
and revision B adds the ABORT command to revision A's routed top by a
metal-only change (see the specification, sections Spare cells and Revision
B). Both revisions have the same pins, outline and supplies, so a chip can
take either without a change to its floorplan or grid. A chip whose host is
to use ABORT takes revision B, and any other chip takes revision A. The
views of revision A are in ``build/views/bsc_top/``, and those of revision B
in ``build/views/bsc_top_revb/``, with their LEF and Liberty views committed
under ``views/bsc_top/`` and ``views/bsc_top_revb/``. The tile is that of
release 1.1.

Where the text names no newer run, the figures in the sections that follow
still come from release 1.1's build, the clean ``make signoff`` of commit
b11ca5c, which rebuilds the tile's layout of release 1.0 and the top's
layout of commit 2e14852 exactly, and ``make views`` on that build. Release
1.2's views print their own figures into ``build/views/bsc_top/views.txt``
and ``build/views/bsc_top_revb/views.txt``, the Liberty files give the arcs
and pin capacitances, and the abstract gives single pins inside a group.


Outline and pins
----------------

The outline is 2,693.28 x 1,077.30 um (2.5:1) with its origin at the
south-west corner. It is derived from the spine's and the south strip's needs
(see the specification, section Floorplan). The abstract covers the whole
outline with obstructions on every layer from Metal1 to TopMetal2, so the
chip reaches the block at its pins only and routes nothing across it. Inside,
the signals use Metal1 to Metal5 and the power grid TopMetal1 and TopMetal2.

Every signal pin is 0.20 um wide and 1.00 um deep, on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 44

   * - edge
     - layer
     - ports
     - position along the edge (pin centre)
   * - west
     - Metal3
     - ``fabric_clk``, ``fabric_rst_n``
     - y = 9.66 and 11.76 um
   * - west
     - Metal3
     - ``pkt_data[63:0]``
     - y = 13.86 um (bit 0) to 144.90 um (bit 63)
   * - west
     - Metal3
     - ``pkt_valid``, ``pkt_ready``, ``refresh_strobe``
     - y = 147.00, 149.10 and 151.20 um
   * - east
     - Metal3
     - ``code_data[351:0]``
     - y = 16.38 um (bit 0) to 1,060.92 um (bit 351) in bit order, one group
       of 88 bits for each tile with 28.98 um between the groups
   * - east
     - Metal3
     - ``code_index[7:0]``, ``code_valid``
     - y = 530.88 to 544.32 um and 546.00 um, in the gap between
       ``code_data[175]`` and ``code_data[176]``
   * - south
     - Metal2
     - ``scan_out[7:4]``
     - x = 1,730.88 um (bit 7) to 1,745.28 um (bit 4), below the spine
   * - south
     - Metal2
     - ``core_clk``, ``core_rst_n``
     - x = 1,750.08 and 1,770.24 um, below the spine
   * - south
     - Metal2
     - ``scan_en``, ``test_mode``
     - x = 1,775.04 and 1,779.84 um
   * - south
     - Metal2
     - ``scan_in[7:0]``
     - x = 1,784.64 um (bit 0) to 1,818.24 um (bit 7)
   * - south
     - Metal2
     - ``scan_out[3:0]``
     - x = 2,626.56 um (bit 0) to 2,640.96 um (bit 3), below the aligner
       column

The north edge has no pins. The scan pins are 4.80 um apart. ``scan_out`` of
chains 0 to 3 leaves below the aligner column, where those chains end, and
every other test pin sits below the spine beside ``core_clk`` and
``core_rst_n``. ``make views`` prints one span for all of ``scan_out``, so
its two halves are read from the abstract.

Note that the clock pins are marked ``USE SIGNAL`` in the abstract, so the
tools that build the chip's clock tree must be told that ``core_clk`` and
``fabric_clk`` are clock sinks.

Every signal pin of the abstract carries its antenna figures, so the chip's
antenna check can judge a chip wire that ends on the block. An input pin
gives the gate area that its net reaches inside (``ANTENNAGATEAREA``, the sum
of the kit's figures for the cell inputs on the net), and an output pin the
diffusion area of its driver (``ANTENNADIFFAREA``). Both are in um2 and are
given on the pin's own layer. An input whose net also has a diode inside
would carry that diode's diffusion area as well, though no pin of release
1.1 has one. For example, ``core_clk`` gives 1.4508 um2 (one
``sg13g2_buf_16``), ``test_mode`` 0.1807 um2 (its port buffer, one
``sg13g2_buf_1``) and ``code_data[0]`` 0.7086 um2 (one ``sg13g2_buf_1``).
The largest gate area is 1.4508 um2, at ``core_clk`` and at ``fabric_clk``
(two ``sg13g2_buf_8``). The abstract gives no metal area for the wires
inside the block, so the figures cover the gates and drivers alone.

The tile's abstract carries the same figures. The top is built against it,
so the top's antenna check reads them at the tile inputs. Neither abstract
gives the wire behind a pin, and the tile's own wire behind an input adds
up to 145 of the ratio on Metal3 (behind ``temperature[6]``). The top therefore places a diode beside
every tile input and SRAM input and beside every gate that a tile output
drives (2,843 diodes in all, 1,492 of them on nets into tile pins), and the
GDS is checked with the wire of the tiles and SRAMs included (section Fill
and density). The chip must treat the block's own abstract the same way: a
chip wire into a block input adds to the gates behind it on the pin's
layer, which the figures above do not cover, so each such net needs a
diode beside the pin that joins it on the pin's layer or below.

The slow Liberty view gives each port group at most the pin capacitance
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - largest pin capacitance, slow corner
   * - ``pkt_data``
     - 5.1 fF (``pkt_data[63]``)
   * - ``pkt_valid``
     - 4.4 fF
   * - ``pkt_ready``
     - 2.6 fF
   * - ``refresh_strobe``
     - 4.7 fF
   * - ``code_data``
     - 9.1 fF (``code_data[149]``)
   * - ``code_index``
     - 4.5 fF (``code_index[2]``)
   * - ``code_valid``
     - 1.3 fF
   * - ``scan_in``
     - 3.8 fF (``scan_in[5]``)
   * - ``scan_out``
     - 1.4 fF (``scan_out[0]``)
   * - ``scan_en``
     - 9.2 fF
   * - ``test_mode``
     - 3.3 fF
   * - ``core_clk``
     - 20.4 fF
   * - ``fabric_clk``
     - 105.4 fF
   * - ``core_rst_n``
     - 3.8 fF
   * - ``fabric_rst_n``
     - 3.2 fF

``test_mode`` read 283.4 fF in release 1.0, because its pin drove the wire
to both reset synchronizers directly. It now drives one port buffer over
1.1 fF of wire (slow corner extraction).


Power
-----

The block has one supply, VDD at 1.2 V with VSS. Its pins are the TopMetal2
straps of its grid, which run east to west across the block and stop 9.6 um
short of the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 14 24 24

   * - net
     - layer
     - straps
     - width
     - first strap (lower edge)
     - pitch and extent
   * - VDD
     - TopMetal2
     - 14
     - 4.00 um
     - y = 56.96 um
     - 75.60 um, x = 9.60 to 2,683.68 um
   * - VSS
     - TopMetal2
     - 14
     - 4.00 um
     - y = 19.16 um
     - 75.60 um, x = 9.60 to 2,683.68 um

Below the pins, TopMetal1 straps of 2.2 um run north to south at a 75.6 um
pitch and land on Metal5, which feeds the rows, the SRAMs
and the tiles' own Metal5 straps. There is no ring.

The chip's grid must join every one of the 28 pins with a TopMetal2 strap of
its own net, at the same height, either over the whole length of the pin or
across the 9.6 um between the block's west or east edge and the pin's end.
The block's drop below was computed with each pin held at the supply over its
whole length, so a chip that feeds each pin from one end only adds the drop
along the pin to its own share. A joint strap wider than 5 um that runs
beside another TopMetal2 line for more than 50 um must keep 5 um of space to
it (the kit's rule TM2.bR). The block's own straps are 4 um wide and stay
under that rule.

The static IR-drop limit is 3% of VDD (36 mV) from the chip's supply to any
cell. The block's share is the sum of the tile's and the top's drops, as
``flow/checks/ir_sum.py`` adds them from the whole sign-off runs of the two
levels. The drops below are estimates, since the sign-off power rests on
one workload at the typical corner (91.39 mW for the whole block, SRAMs and
tiles included, of which 11.28 mW is each tile's).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - net
     - tile
     - top
     - block
     - left to the chip
   * - VDD
     - 0.080%
     - 0.249%
     - 0.329%
     - 2.671% (32.1 mV)
   * - VSS
     - 0.093%
     - 0.230%
     - 0.324%
     - 2.676% (32.1 mV)


Fill and density
----------------

The block carries no metal fill. The flow fills the rows with plain filler
cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) and draws nothing on the
kit's filler layers, and the merged GDS of the top (``bsc_top.gds`` of the
views) has no shape on them, the tiles and the SRAMs included.

The kit's density rules (``rule_decks/density.drc``: the global and
800 x 800 um window densities of Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2) are therefore left to the chip and must be run on
it after its fill. The sign-off checked no density on either level. Note
that the abstract blocks every layer over the whole outline, so a fill step
that reads only the abstract leaves the block's area empty. The fill over
the block must be drawn on the merged layout, with the block's own shapes
as keep-outs.

The sign-off's DRC on IHP runs the kit's main deck, ``ihp-sg13g2.drc``,
and the additional rules of ``rule_decks/sg13g2_maximal.drc``, which the
kit keeps outside its main set as not yet verified. A release run of a
design with over 10,000 cells leaves the additional rules out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - main deck
     - additional rules
     - density
   * - tile, whole sign-off
     - clean
     - clean
     - not run
   * - tile, release run
     - clean
     - clean
     - not run
   * - top, whole sign-off
     - clean
     - clean
     - not run
   * - top, release run
     - clean
     - not run
     - not run

Both whole runs ran 862 KLayout rules with no marker. Inside the top's run
the tiles and the SRAMs are black boxes, the tile being checked in its own
run and the SRAM being the kit's. The sign-off's antenna check reads the
technology LEF's rules on the top's own wires. The project's own check runs
the kit's KLayout antenna deck (``rule_decks/antenna.drc``) on the GDS of
the tile and of both top revisions, with every metal and gate of the tiles
and SRAMs, and counts a diode or driver only from the layer that joins it,
which is stricter than the kit's deck. It finds no gate at or over a ratio
on any of the three. The chip's own runs of the density deck, the
additional rules and any other optional deck that it requires cover the
block as well.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - period
     - source and use
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - the chip's core clock, shared with the frame timer that drives
       ``refresh_strobe`` and with the link partition that samples the codes
   * - ``fabric_clk``
     - 20 ns (50 MHz)
     - the clock of the packet fabric from the tracking processor, with no
       phase relation to ``core_clk``

Both clocks enter undivided. The write side of the packet FIFO and
``pkt_ready`` are the only logic on ``fabric_clk``. Everything else, the tiles
included, runs on ``core_clk``.

Each clock has its own tree inside the block. The ``core_clk`` tree is a
trunk from the pin straight up the spine, with branches to the groups of
registers, the tile clock pins and the SRAM clock pins, balanced at the slow
corner (see the specification, section Clocks, resets and scan). The
insertion delay below runs from the clock pin to the clock pins of the top's
own registers (3,062 on ``core_clk`` and 536 on ``fabric_clk``), and the
Liberty views carry it in every arc. Their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs give the whole range, which for ``core_clk``
includes the eight SRAM clock pins and the registers inside the tiles. The
SRAM clock pins are built to run about 1 ns ahead of the registers beside
them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 20 20 18

   * - clock
     - corner
     - transition at the pin (at most)
     - insertion at the registers, mean
     - insertion at the registers, range
     - Liberty clock tree path
   * - ``core_clk``
     - slow
     - 0.056 ns
     - 3.459 ns
     - 3.289 to 3.595 ns
     - 2.372 to 3.628 ns
   * - ``core_clk``
     - typical
     - 0.036 ns
     - 2.174 ns
     - 2.038 to 2.266 ns
     - 1.494 to 2.343 ns
   * - ``core_clk``
     - fast
     - 0.024 ns
     - 1.452 ns
     - 1.355 to 1.529 ns
     - 1.005 to 1.567 ns
   * - ``fabric_clk``
     - slow
     - 0.181 ns
     - 1.121 ns
     - 1.088 to 1.156 ns
     - 1.052 to 1.156 ns
   * - ``fabric_clk``
     - typical
     - 0.109 ns
     - 0.702 ns
     - 0.678 to 0.722 ns
     - 0.667 to 0.722 ns
   * - ``fabric_clk``
     - fast
     - 0.064 ns
     - 0.459 ns
     - 0.449 to 0.469 ns
     - 0.435 to 0.469 ns

The transition is what an ``sg13g2_buf_4`` gives at each clock pin, which is
the driver that the block was signed off with. The Liberty arcs were written
at that transition with the driver's own delay left out, so the chip times
its clock buffer into the pin itself. The chip must give each clock pin an
edge at least this sharp. The Liberty clock tree path is the earliest of the
minimum arcs to the latest of the maximum arcs, over rise and fall.

Each arc is the latency to the earliest or latest sink, and a sink inside a
tile counts with the tile's own clock-tree arc. For example, the rising
maximum arc of ``core_clk`` at the typical corner is 2.269 ns, 3 ps after
the latest of the top's own registers (2.266 ns). ``write_timing_model`` alone
stops at the tile's clock pin, so the views write the clock-tree arcs again
from the sinks.

At the typical corner the pin capacitance is 21.0 fF on ``core_clk`` and
96.9 fF on ``fabric_clk``, and at the fast corner 21.6 and 81.2 fF (the slow
figures are in section Outline and pins). In the final database the
``core_clk`` pin drives a single ``sg13g2_buf_16``, the root of the trunk,
over 4.2 fF of wire, and the ``fabric_clk`` pin drives two ``sg13g2_buf_8``
over 89.1 fF of wire (slow corner extraction). That load is why the same
driver gives ``fabric_clk`` the slower edge.

The port budgets count from the mean insertion at the block's registers. The
chip's tree should therefore reach each clock pin earlier than the chip's own
registers on the block's ports by that mean, as if the pin were a sink with
the insertion delay of the table. Any skew left between those registers and
the block's mean comes out of the chip's side of the budgets below, and the
setup and hold arcs of the Liberty views count it when the chip is timed with
propagated clocks.


Port budgets
------------

An input delay is the time that the chip's launch and wire take from the
clock edge, and an output delay is the time left to the chip for its wire and
setup. Every minimum delay is 0 ns, so each side meets its own hold from the
clock edge. The setup uncertainty is 3% of each period and the hold
uncertainty 50 ps.

Functional mode (``func``), with ``scan_en`` and ``test_mode`` held at 0:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - budget
     - driver and load
   * - ``pkt_data``, ``pkt_valid``
     - ``fabric_clk``
     - 9.0 ns input delay
     - ``sg13g2_buf_4``
   * - ``pkt_ready``
     - ``fabric_clk``
     - 9.0 ns output delay
     - 30 fF
   * - ``refresh_strobe``
     - ``core_clk``
     - 4.3 ns input delay
     - ``sg13g2_buf_4``
   * - ``code_data``, ``code_index``, ``code_valid``
     - ``core_clk``
     - 3.5 ns output delay
     - 20 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 4.35 ns (50%), in and out
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 10 ns (50%), in and out
     - ``sg13g2_buf_4``, 20 fF
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - asynchronous, no budget (the block bounds its own path to the
       reset synchronizers at 8.0 ns)
     - ``sg13g2_buf_4``

Shift mode (``shift``), with ``scan_en``, ``test_mode``, ``core_rst_n`` and
``fabric_rst_n`` held at 1:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - budget
     - driver and load
   * - ``pkt_data``, ``pkt_valid``, ``pkt_ready``, ``scan_in[7]``,
       ``scan_out[7]``
     - ``fabric_clk`` at 40 ns
     - 20 ns (50%), in and out
     - ``sg13g2_buf_4``, 20 fF (``pkt_ready`` 30 fF)
   * - ``refresh_strobe``, ``code_data``, ``code_index``, ``code_valid``,
       ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk`` at 40 ns
     - 20 ns (50%), in and out
     - ``sg13g2_buf_4``, 20 fF

``pkt_ready`` and every core output come straight from a register. The
Liberty views are those of the functional mode. ``scan_en`` and
``test_mode`` have no arcs in them, since the mode holds them constant.

A few of the Liberty arcs, as the chip's timer will read them (setup and hold
of an input at the clock pin, clock-to-output at the budget's load, the worse
of rise and fall):

.. list-table::
   :header-rows: 1
   :widths: 30 24 15 15 16

   * - port
     - arc
     - slow
     - typical
     - fast
   * - ``refresh_strobe``
     - setup / hold
     - -2.214 / 2.383
     - -1.438 / 1.532
     - -1.029 / 1.082
   * - ``pkt_data[0]``
     - setup / hold
     - -0.210 / 0.557
     - -0.163 / 0.374
     - -0.119 / 0.262
   * - ``pkt_valid``
     - setup / hold
     - 3.076 / -0.444
     - 1.744 / -0.221
     - 0.897 / -0.085
   * - ``code_data[0]``
     - clock-to-output, 20 fF
     - 3.554
     - 2.254
     - 1.523
   * - ``code_valid``
     - clock-to-output, 20 fF
     - 3.680
     - 2.347
     - 1.605
   * - ``pkt_ready``
     - clock-to-output, 30 fF
     - 2.232
     - 1.359
     - 0.851

All values are in ns. The negative setup times, the long hold of
``refresh_strobe`` and the long clock-to-output times are the insertion delay
at work. Each timing session of ``make views`` also reads the arrival at
``code_data[0]``, ``code_valid`` and ``pkt_ready`` at the budget's load,
without derates and with the clocks propagated over the extracted
parasitics. The Liberty arcs lie 2 to 15 ps below the latest of these
arrivals (15 ps for ``pkt_ready`` at the slow corner, at most 5 ps at the
fast corner). The arcs carry no on-chip variation, so the chip's own derates
apply to them as to any cell.


Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous to both
clocks. Each goes to a synchronizer of its own domain, so its domain enters
and leaves reset at a clock edge. ``fabric_rst_n`` also goes to a
``core_clk`` synchronizer in the packet FIFO, which stops the core side's
reads before a word transferred after the fall can execute.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - minimum reset pulse
     - 200 ns with both clocks running, for each reset (10 fabric cycles,
       more than 23 core cycles)
   * - core domain out of reset
     - at the second ``core_clk`` edge after ``core_rst_n`` rises
   * - fabric domain out of reset
     - at the second ``fabric_clk`` edge after ``fabric_rst_n`` rises
   * - ``pkt_ready`` after the last reset rises
     - within 12 fabric cycles

A cold start goes as follows:

#. Hold ``scan_en`` and ``test_mode`` at 0, and both resets low.
#. Start both clocks and keep the resets low for at least 200 ns.
#. Release the resets in any order.
#. Wait for ``pkt_ready``, then send the table writes, the frame and its ARM.
#. Strobe. A strobe before the ARM has been taken is ignored.

The effect of each reset on its own, and what the host must resend, is given
in the interface specification, section Resets.


Latency
-------

Let n be the ``core_clk`` edge that samples ``refresh_strobe`` high. Code k
(k = 0 to 255) is driven from edge n + 11 + k and sampled by the link at
n + 12 + k.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - cycles
     - limit
   * - strobe to first code sampled
     - 12
     - 14
   * - strobe to last code sampled
     - 267
     - 280
   * - shortest strobe period
     - 266
     - none

The whole sign-off bench of the top measured 12 and 267, and the same bench
checks every code of all four tiles at its cycle on the final netlists (12
runs in the gate simulation, all passed). The rules for when a strobe is
accepted are given in the interface specification, section Strobe timing.


Test
----

Every flip-flop is a scan flip-flop, and the chains are stitched by location,
one clock domain to a chain. Chains 0 to 3 run through tiles 0 to 3 and hold
no register of the top. Each tile has one chain through all of its 778
flip-flops. Chains 4 to 6 share the top's 3,040 core registers and chain 7
holds its 536 fabric registers. The top's chains are those that its scan
stage stitched (``build/top/scan_chains.tsv``). The project's scan shift
check (``flow/checks/scan_shift``) traced them again in the final netlists
and passed a pattern through each chain in the number of shifts of the
table. The tile's figure is the flip-flop count that ``make views`` gives
for its database.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - chain
     - clock
     - flip-flops
     - contents
   * - 0 to 3
     - ``core_clk``
     - 778 each
     - tile 0 to tile 3
   * - 4
     - ``core_clk``
     - 1,014
     - the top's core domain
   * - 5
     - ``core_clk``
     - 1,013
     - the top's core domain
   * - 6
     - ``core_clk``
     - 1,013
     - the top's core domain
   * - 7
     - ``fabric_clk``
     - 536
     - the fabric domain

To shift, hold ``test_mode``, ``scan_en``, ``core_rst_n`` and ``fabric_rst_n``
at 1 and run both clocks at 25 MHz (40 ns) or slower. ``scan_in[k]`` is
sampled and ``scan_out[k]`` changes at the rising edge of the chain's clock.
With ``test_mode`` = 1 the reset synchronizers pass their pins through, so no
register is reset while the chains shift. A full load or unload of the
longest chain takes 1,014 cycles (40.6 us at 25 MHz). Each chain starts and
ends in its own domain, so the two clocks need no phase relation.

Only the shift mode is timed for test. A capture pulse with ``test_mode`` = 1
and ``scan_en`` = 0 is covered by neither mode's constraints.


Spare cells
-----------

The top of release 1.2 carries 320 spare cells in 20 clusters, so that a
later change of its logic can be made in metal alone. Each cluster is built
around one spare flip-flop and holds these cells:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - cell
     - per cluster
     - in the top
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 40 each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 20 each
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - 20 each
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 20
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - 100 and 20

The clusters are shared out by region in proportion to the region's cells,
at equal counts of cells along its length:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - region
     - clusters
     - place
   * - decoder
     - 1
     - at 1,428 x 77 um, inside the decoder's box at the foot of the spine
   * - refresh control
     - 1
     - at the centre of the refresh control's cells
   * - south strip
     - 6
     - along the strip, west to east
   * - SRAM channels
     - 3
     - along channels A and B
   * - spine
     - 8
     - along the spine, south to north
   * - aligner column
     - 1
     - beside the aligner's cells

Every input of a spare gate is tied low, at most eight inputs to a tie cell,
and every output is left open. The gates are ``dont_touch``, so no repair
step of the flow sizes, moves or removes them. The flip-flop has D tied low,
its reset tied high and SCE on the nearest scan enable. It is left free of
``dont_touch``, because the clock tree and the hold repair must reach it.
It is clocked by ``core_clk`` and sits in a core scan chain. Chains 4 to 6
hold 8, 6 and 6 spare flip-flops and 1,020 flip-flops each
(``build/top/scan_chains.tsv`` of release 1.2's main build at commit
a4128a6). The spares take 4,246 um2,
which raises the top's routed utilization from 43.3% to 43.9%. The netlist
names each spare after its cluster, for example
``spare_decoder_0_nand2_1_0``.

A later change uses the spares through a metal-only ECO of the routed top,
as revision B does (see the run record Revision B, metal-only ECO of the
top). The patch logic is mapped onto the spare types, and each gate takes
the nearest free spare, so that the patch stays beside the logic that it
changes. The inputs of those spares leave their ties, and the moved load
pins leave their old nets. Only the nets whose pins changed are routed, in
a session where every other net is held, and the result is judged by the
sign-off's ``frozen`` check against the routed database that it was made
from. Revision B used 11 spares, 8 of them from the decoder's cluster and 3
from two clusters of the south strip, and leaves 309 unused.

The tile has no spares, so a change inside a tile needs a new tile layout.
Release 1.1's masks have no spares either and cannot take revision B.


Hand-off views
--------------

``make views`` builds every view of both levels from their final databases.
``make views-top`` and ``make views-tile`` build one level. Neither restarts
a stage of the flow: the final databases come from ``make top-gds`` and
``make tile-final``, and ``make signoff`` runs ``make views`` after them.

Views of ``bsc_top``, in ``build/views/bsc_top/``:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - view
     - file
     - rests on
   * - GDS
     - ``bsc_top.gds``
     - the routed top with the tiles' GDS, the kit's SRAM GDS and the kit's
       cells merged. The kit's SRAM stream names its bit-cell kit cells
       without drawing them, and the merge leaves them empty.
   * - LEF
     - ``bsc_top.lef``
     - the outline, pins and supply pins of the routed database, with
       obstructions over the whole outline on every layer and the antenna
       figures of each signal pin
   * - Liberty
     - ``bsc_top_slow.lib``, ``bsc_top_typ.lib``, ``bsc_top_fast.lib``
     - the functional mode at each corner in a session of its own, with the
       extracted parasitics, the kit's cell and SRAM views of that corner
       and the tile's timing views. The SDC's driving cells and port loads
       are left out, so that the chip's own drivers and loads count instead.
       The SRAM's fast view is characterized at -55 C beside the cells'
       -40 C. ``VDD`` and ``VSS`` are ``pg_pin`` groups, and the
       ``voltage_map`` gives ``VDD`` at 1.08, 1.20 and 1.32 V. Arcs through
       the tiles (``scan_in`` and
       ``scan_out`` of chains 0 to 3) rest on the tile's abstract Liberty and
       are estimates.
   * - netlist
     - ``bsc_top.v``
     - the final database without fill, with ``bsc_tile`` and the SRAM as
       instances
   * - SPEF
     - ``bsc_top_slow.spef``, ``bsc_top_typ.spef``, ``bsc_top_fast.spef``
     - OpenROAD's extraction with the platform's rules, which are nominal.
       The slow and fast corners take 1.12 and 0.88 times the capacitance,
       as sign-off does.
   * - SDC
     - ``bsc_top_func.sdc``, ``bsc_top_shift.sdc``
     - each mode's constraints read at all three corners with the parasitics,
       so that every port budget names its reference register in the layout

Views of ``bsc_tile``, in ``build/views/bsc_tile/``, needed for a flat run or
for LVS of the chip: ``bsc_tile.gds``, ``bsc_tile.lef``,
``bsc_tile_CORNER.lib`` and ``bsc_tile_CORNER.spef`` for the three corners,
``bsc_tile.v``, and ``bsc_tile_func.sdc`` and ``bsc_tile_shift.sdc``. The
abstract (759.84 x 249.48 um) and the Liberty views are the ones that the top
was built with. The timing model was written with a 0.08 ns edge at the
tile's clock pin, which is what a leaf buffer of the top's tree gives, and
without the SDC's 20 fF output load. Every setup and hold arc of the tile is
a table over the input slew from 0.02 to 3 ns, measured with the tile's 5%
derates in force. For example, ``temperature[2]`` needs 3.697 ns of setup
(rising) at a 0.02 ns edge and 4.301 ns at 3 ns at the slow corner.

Every Liberty view of both levels is checked when it is made (``make
tile-views`` and ``make views``). ``flow/common/clock_sinks.tcl`` times the
routed level at that corner alone, with its extracted parasitics, the view's
clock pin transition and no derates, as the model is written. It lists every
register clock pin with its earliest and latest arrival, the SRAM and tile
clock pins included. ``flow/common/check_views.py`` then adds each tile's own
clock-tree arcs and fails the view where:

* a clock-tree arc (minimum or maximum, rise or fall) differs by more than
  3 ps from the earliest or latest sink,
* a maximum arc lies below its minimum,
* a port of the netlist, or a port that either mode's SDC names, has no pin,
* a supply port is not a ``pg_pin`` of the ``voltage_map``, or
* a file cannot be parsed.

Revision B's views are the same files, built by ``make views-revb`` from
its own database into ``build/views/bsc_top_revb/``.

The top's LEF and Liberty views are also committed under ``views/bsc_top/``
and ``views/bsc_top_revb/``, each marked as generated on its first line. The
top's sign-off holds them equal to the ones that ``make views`` builds
(``[[rebuilt]]``), and revision B's sign-off does the same for its own, so
after a new layout they must be copied from ``build/views/bsc_top/`` or
``build/views/bsc_top_revb/`` and committed again.

The bit-sliced placement of each tile's datapath registers is part of the
hand-off too. ``flow/tile/bitslice.tcl`` computes the sites and places the
registers during the tile's placement, and writes them to
``build/tile/bitslice_sites.tsv``. ``flow/tile/bitslice_report.tcl`` reads
the routed database against those sites (``make tile-final-bitslice``, into
``build/tile/reports/6_final_bitslice.rpt``). On the tile's layout, the
same in releases 1.0 and 1.1, all 774 registers lie on their sites
(0.000 um at most, against 95% within 2 um and none beyond 10 um).


Changes in the layout with diodes at the tile and SRAM edges
------------------------------------------------------------

The layout of commit 02c6722 broke the kit's antenna ratio in the GDS on
nets into tile inputs (up to 293 against 200 on Metal3), because the top's
antenna check does not see the wire behind a pin of an abstract. Revision
A is laid out again with a diode beside every tile input, every gate that a
tile output drives and every SRAM input with a logic driver (top flow of
commit acd3bb8), and revision B is made again on it by the same
metal-only ECO. The RTL, the tile, the ports, the latency, the outline,
the pins and the supply straps are unchanged.

.. list-table:: View changes against the layout of commit 02c6722 (views of commit 6508236)
   :header-rows: 1
   :widths: 12 16 72

   * - view
     - level
     - change and reason
   * - all
     - tile
     - Unchanged, the same layout.
   * - LEF
     - top, both revisions
     - Same outline, obstructions and pins. The gate areas of
       ``scan_in[2]`` and ``scan_in[6]`` are 0.1807 um2 (were 0.2132).
   * - Liberty
     - top, revision A
     - 1,752 of 1,790 tables of the slow view move. The ``core_clk``
       clock-tree arcs at the slow corner run from 2.372 to 3.595 ns. The
       register of ``code_data[249]`` also drives the scan input of the
       next register of its chain, in lane 3's feeder across the die, and
       that wire is no longer buffered, so its clock-to-output arc is up to
       1.34 ns longer (slow corner). The other ``code_data`` arcs move by
       up to 0.43 ns, and the setup arcs of ``scan_in[2]`` and
       ``scan_in[3]`` by up to 0.74 ns.
   * - Liberty
     - top, revision B
     - Equal to revision A's in outline and pins; its ``core_clk`` maximum
       clock-tree arc at the slow corner is 3.600 ns (3.595 ns in revision
       A).

The power at the typical corner is 78.09 mW for revision A and 78.10 mW
for revision B (78.07 and 78.08 mW before the diodes), with the tiles at
10.51 mW each as before. The diodes add 2,205 cells and the fanout
buffers 212, so the top's routed utilization is 44.8%.

Changes in the layout with the repaired packet FIFO
---------------------------------------------------

Release 1.3's packet FIFO cleared its words with the fabric reset while the
core side still read them (see the specification, section Clocks, resets
and scan). The repair changes the FIFO's RTL, so revision A of the top is
laid out again, by the flow of commit faa9ecf, and revision B is made again
on it by the same metal-only ECO. The tile is unchanged. Ports, latency,
outline, pins and supply straps are as in release 1.3. ``fabric_rst_n``
now also reaches a ``core_clk`` synchronizer, so the Liberty views carry a
setup arc from it to ``core_clk`` beside the one to ``fabric_clk``. Both
come from the block's own 8.0 ns bound on its reset inputs, and the chip
drives the pin as an asynchronous reset as before.

.. list-table:: View changes against release 1.3 (commit 1e231bd)
   :header-rows: 1
   :widths: 12 16 72

   * - view
     - level
     - change and reason
   * - all
     - tile
     - Unchanged, the same layout.
   * - LEF
     - top, both revisions
     - Same outline, obstructions and pins. The gate areas of nine inputs
       differ with their new port buffers.
   * - Liberty
     - top, revision A
     - The new setup arcs of ``fabric_rst_n`` to ``core_clk``. 1,396 of
       1,788 tables of the slow view move. The ``core_clk`` clock-tree
       arcs at the slow corner run from 2.334 to 3.614 ns. The register
       that ends scan chain 6 and drives the wire to ``scan_out[6]`` is now
       ``code_data[6]``'s, whose clock-to-output arc is 0.97 ns longer,
       while ``code_data[12]``'s is 1.45 ns shorter (slow corner). Input
       setup arcs move by up to 0.70 ns (``pkt_data[59]``).
   * - Liberty
     - top, revision B
     - Equal to revision A's but for the ``core_clk`` maximum clock-tree
       arcs, 8.6 ps (rise) and 7.3 ps (fall) longer at the slow corner.

The power at the typical corner is 78.07 mW for revision A and 78.08 mW for
revision B (77.78 mW in release 1.3), with the tiles at 10.51 mW each as
before.

Changes in the layouts of release 1.3
-------------------------------------

The layouts of release 1.3 draw less power with the same function, ports,
latency, outline, pins and supply straps as release 1.2. The tile's
layout was made by the flow of commit 6ae388d, and the top's revision A
and revision B by that of commit d8b8a22, which routes revision A with a
Metal2 column held over each spare gate's output and takes off the
antenna diodes that its final wires do not need. All three were signed
off by whole runs with ``--record`` on that build. Release 1.3 was first
declared at commit 0b2988b with the top of commit 6886bb8, whose routed
ECO was 17 cells. The views of that top and of this one differ as the last
table of this section gives.

.. list-table:: Power at the typical corner, on each level's own workload
   :header-rows: 1

   * - level
     - release 1.2
     - release 1.3
   * - ``bsc_tile``
     - 11.28 mW
     - 10.51 mW
   * - ``bsc_top``, tiles and SRAMs included
     - 91.47 mW
     - 77.78 mW
   * - of which the SRAMs' access energy on ``A_CLK``
     - 10.89 mW
     - 10.89 mW
   * - of which the SRAMs' input pins
     - 4.78 mW
     - 0.63 mW

The static drop of the block at that power is 0.334% on VDD and 0.341% on
VSS (tile 0.079% and 0.089%, top 0.255% and 0.251%), against 3%.

.. list-table:: View changes against release 1.2
   :header-rows: 1
   :widths: 12 16 72

   * - view
     - level
     - change and reason
   * - LEF
     - tile
     - Same outline, obstructions and pins. Five antenna figures differ,
       because the tile's routes changed with its resized clock leaves.
   * - Liberty
     - tile
     - The clock-tree arcs move by up to 14 ps (slow corner, rise 1.107 to
       1.177 ns). Input setup arcs move by up to 0.40 ns (``col_inc``
       later, ``core_rst_n`` 1.39 ns earlier with its larger reset tree
       buffers) and clock-to-output arcs by up to 68 ps, all within the
       port budgets of the specification.
   * - LEF
     - top, revision A
     - Same outline, obstructions and pins. Three antenna figures of pins
       differ with the new routes.
   * - Liberty
     - top, revision A
     - The ``core_clk`` clock-tree arcs at the slow corner run from 2.369 to
       3.556 ns (2.151 to 3.384 ns in release 1.2), because the tree
       balances its branches with ``buf_2`` chains and the feeders' gated
       registers with delay buffers. Input setup and hold arcs move by up
       to 0.65 ns at the slow corner. ``code_data[12]``'s clock-to-output
       arc is 1.62 ns longer (5.12 ns at the slow corner), because its
       register now ends the chain of ``scan_out[6]`` and drives the 930 um
       wire to that pin as well.
   * - LEF
     - top, revision B
     - Equal to revision A's.
   * - Liberty
     - top, revision B
     - Equal to revision A's but for ``scan_out[7]``'s clock-to-output arc
       on ``fabric_clk``, 0.149 ns longer at the slow corner, and a few
       input and clock-tree arcs that move by under 1 ps.

.. list-table:: View changes against the first declaration of release 1.3 (commit 0b2988b)
   :header-rows: 1
   :widths: 12 16 72

   * - view
     - level
     - change and reason
   * - all
     - tile
     - Unchanged, the same layout.
   * - LEF
     - top, both revisions
     - Equal.
   * - Liberty
     - top, both revisions
     - The new routes after the antenna rounds move 927 of 1,788 tables
       of the slow view, ``scan_in[2]``'s setup and hold arcs by up to
       20 ps and every other arc by at most 6 ps. The ``core_clk``
       clock-tree arcs move by under 1 ps.

Changes since release 1.1
-------------------------

The tile of release 1.2 is that of release 1.1. Revision A of the top is a
new layout with the spares, and revision B is revision A's routed top with
11 spares wired in by a metal-only ECO. In every level and revision the
outline, the obstructions, the supply straps and every pin shape and the
order of the pins are unchanged. The table compares each view file of
release 1.1's clean build (commit b11ca5c) with the same file of release
1.2's main build (commit a4128a6), and revision B with revision A. The
instances are counted in the netlists, which have no fill.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - view
     - level
     - change and reason
   * - GDS
     - top, revision A
     - New layout, with 18,214 instances (17,704 in release 1.1). 440 of
       them are the spares and their ties, 777 are antenna diodes (699),
       and the tree and repair cells of the new layout account for the
       rest, 8 fewer than before. The GDS has the same 228 structures,
       and the tiles inside are unchanged.
   * - GDS
     - top, revision B
     - Revision A's layout with the ECO's wiring on Metal2 to Metal4 for the
       29 nets that it touched, with the same 228 structures.
   * - GDS
     - tile
     - Unchanged apart from the date stamps of the library and its
       structures.
   * - LEF
     - top, revision A
     - Unchanged apart from the gate areas of four scan inputs, whose port
       buffers the new layout's repair sized differently: ``scan_in[1]``
       and ``scan_in[2]`` 0.1807 um2 (0.2132), ``scan_in[3]`` 0.2132 um2
       (0.3146) and ``scan_in[5]`` 0.1807 um2 (0.3146, an ``sg13g2_buf_4``
       where there is now an ``sg13g2_buf_1``).
   * - LEF
     - top, revision B
     - The same as revision A apart from the first line, which names the
       database that it was written from.
   * - LEF
     - tile
     - Unchanged.
   * - Liberty
     - top, revision A
     - Every arc and pin capacitance is read from the new layout. The
       ``core_clk`` tree reaches 3,060 registers of the top (3,040), the 20
       spare flip-flops included, and its clock-tree arcs move by at most
       26 ps (tables below). 259 of the 450 pin capacitances of the slow
       view change by more than 1%, most of them on ``code_data`` and
       ``code_index``. The views give them to 0.1 fF, so a 1 fF pin
       counts as changed with one step.
   * - Liberty
     - top, revision B
     - No pin capacitance changes. Every arc lies within 1.5 ps of revision
       A's except those of ``scan_in[7]`` (below).
   * - Liberty
     - tile
     - Unchanged.
   * - netlist
     - top, revision A
     - New layout, as the GDS.
   * - netlist
     - top, revision B
     - The same 18,214 instances, by name and type, as revision A. 13 of
       them connect differently: the 11 spares of the patch and the two
       moved load pins, ``u_pkt_decoder/_234_/A`` and
       ``u_refresh_ctrl/_537_/A``.
   * - netlist
     - tile
     - Unchanged.
   * - SPEF
     - top, revision A
     - Extracted from the new layout, 18,065 nets (17,933).
   * - SPEF
     - top, revision B
     - Extracted from revision B's routed database, 18,075 nets.
   * - SPEF
     - tile
     - Unchanged apart from the ``*DATE`` line.
   * - SDC
     - top, both revisions
     - The same constraints. Only the reference register of the
       ``core_clk`` budgets differs, since each budget is written against
       the register whose insertion lies nearest the mean:
       ``u_taper_table/col_pick[5]$_DFF_PN0_/CLK`` in revision A and
       ``u_taper_table/col_pick[0]$_DFF_PN0_/CLK`` in revision B, where
       release 1.1 had ``g_lane[0].u_row_seed/g_beam[0].value[7]$_DFFE_PN0P_/CLK``.
       ``fabric_clk`` keeps ``u_fabric_reset_sync/meta_n$_DFF_P_/CLK``.
   * - SDC
     - tile
     - Unchanged.

The Liberty clock tree path (the earliest minimum arc to the latest maximum
arc, over rise and fall) in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - clock
     - corner
     - release 1.1
     - revision A
     - revision B
   * - ``core_clk``
     - slow
     - 2.150 to 3.465
     - 2.151 to 3.491
     - 2.151 to 3.492
   * - ``core_clk``
     - typical
     - 1.380 to 2.243
     - 1.377 to 2.217
     - 1.377 to 2.217
   * - ``core_clk``
     - fast
     - 0.934 to 1.509
     - 0.930 to 1.503
     - 0.930 to 1.503
   * - ``fabric_clk``
     - slow
     - 0.972 to 1.191
     - 0.973 to 1.188
     - 0.973 to 1.188
   * - ``fabric_clk``
     - typical
     - 0.611 to 0.753
     - 0.612 to 0.748
     - 0.612 to 0.748
   * - ``fabric_clk``
     - fast
     - 0.394 to 0.491
     - 0.396 to 0.487
     - 0.396 to 0.487

For example, the rising maximum arc of ``core_clk`` at the typical corner is
2.118 ns in revision A and 2.119 ns in revision B, where release 1.1 gave
2.095 ns. A few port arcs at the slow corner, read as in section Port
budgets (worse of rise and fall, in ns):

.. list-table::
   :header-rows: 1
   :widths: 20 28 17 17 18

   * - port
     - arc
     - release 1.1
     - revision A
     - revision B
   * - ``refresh_strobe``
     - setup / hold
     - -2.214 / 2.383
     - -2.124 / 2.296
     - -2.125 / 2.298
   * - ``pkt_data[0]``
     - setup / hold
     - -0.210 / 0.557
     - -0.220 / 0.552
     - -0.220 / 0.552
   * - ``pkt_valid``
     - setup / hold
     - 3.076 / -0.444
     - 2.912 / -0.400
     - 2.912 / -0.400
   * - ``scan_in[7]``
     - setup / hold
     - 0.532 / -0.292
     - 0.528 / -0.290
     - 0.370 / -0.159
   * - ``code_data[0]``
     - clock-to-output, 20 fF
     - 3.554
     - 3.574
     - 3.574
   * - ``code_valid``
     - clock-to-output, 20 fF
     - 3.680
     - 3.589
     - 3.589
   * - ``pkt_ready``
     - clock-to-output, 30 fF
     - 2.232
     - 2.407
     - 2.407

The ``scan_in[7]`` arcs of revision B are up to 158 ps earlier than revision
A's at the slow corner (91 ps typical, 46 ps fast). In revision A the net
from its port buffer couples 46.7 fF to ``fabric_rst_synced_n`` at the slow
corner. That net gained a load in the patch and was routed again, and in
revision B the coupling is gone, so the net reads 127.3 fF instead of
155.3 fF.

The largest pin capacitance of each port group at the slow corner, where it
changed by more than 1% (revision B has the same figures as revision A):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - release 1.1
     - revision A
   * - ``code_data``
     - 8.7 fF (``code_data[162]``)
     - 9.7 fF (``code_data[164]``)
   * - ``code_index``
     - 3.1 fF (``code_index[2]``)
     - 5.8 fF (``code_index[4]``)
   * - ``pkt_data``
     - 5.8 fF (``pkt_data[61]``)
     - 5.1 fF (``pkt_data[61]``)
   * - ``scan_in``
     - 6.0 fF (``scan_in[3]``)
     - 4.7 fF (``scan_in[3]``)
   * - ``scan_out``
     - 1.4 fF (``scan_out[4]``)
     - 1.5 fF (``scan_out[1]``)
   * - ``fabric_clk``
     - 88.0 fF
     - 91.0 fF
   * - ``code_valid``
     - 1.1 fF
     - 1.7 fF
   * - ``pkt_valid``
     - 4.2 fF
     - 4.1 fF
   * - ``pkt_ready``
     - 3.4 fF
     - 3.5 fF
   * - ``refresh_strobe``
     - 4.8 fF
     - 4.7 fF
   * - ``core_rst_n``
     - 3.3 fF
     - 3.4 fF
   * - ``test_mode``
     - 3.3 fF
     - 3.2 fF

``core_clk`` (18.6 fF), ``fabric_rst_n`` and ``scan_en`` changed by less
than 1%.


Changes in release 1.1
----------------------

The tile's layout is that of release 1.0, and its GDS, netlist and SPEF are
the same files apart from their date stamps. The top has a new layout, made
by the flow of commit 2e14852. Its global route stage closes slew and
capacitance before detailed routing, with wire RC fitted to the extraction,
so the two routed ECO rounds changed five cells in all, where those of
release 1.0 repaired 109 nets. ``test_mode`` has a port buffer, and the
antenna diodes are placed only where the top's antenna repair needs them.
The outline, the pins and the supply straps of both levels are unchanged.
The table compares each view file of ``make views`` in the release 1.0
build with the same file of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - view
     - level
     - change and reason
   * - GDS
     - top
     - New layout, with 17,704 instances before fill (18,716 in release 1.0),
       699 antenna diodes (1,859), 332 of them on nets into tile pins
       (1,490), and a ``sg13g2_buf_1`` port buffer on ``test_mode``. The
       tiles inside are unchanged.
   * - GDS
     - tile
     - Unchanged.
   * - LEF
     - both
     - Antenna figures on every signal pin, ``ANTENNAGATEAREA`` on inputs and
       ``ANTENNADIFFAREA`` on outputs, so that an antenna check can judge a
       wire that ends on the block. Nothing else changed.
   * - Liberty
     - both
     - ``VDD`` and ``VSS`` are ``pg_pin`` groups of a ``voltage_map``
       instead of plain input pins, so that the chip's tools read them as
       supplies and not as signal inputs. The tile's arcs are unchanged.
   * - Liberty
     - top
     - Every arc is read from the new layout. The typical view's maximum
       clock-tree arcs of ``core_clk`` now include the tile's internal
       latency: the rising arc is 2.095 ns, where release 1.0 gave 1.316 ns,
       the latency to a tile's clock pin alone, below its own minimum arc of
       1.357 ns. The pin capacitance of ``test_mode`` falls with its new
       port buffer (section Outline and pins).
   * - netlist
     - top
     - New layout, as the GDS.
   * - netlist
     - tile
     - Unchanged.
   * - SPEF
     - top
     - Extracted from the new layout.
   * - SPEF
     - tile
     - Unchanged apart from the ``*DATE`` line.
   * - SDC
     - top
     - The same constraints. Only the reference register of the port budgets
       differs, since each budget is written against the register whose
       insertion lies nearest the mean in the layout:
       ``g_lane[0].u_row_seed/g_beam[0].value[7]$_DFFE_PN0P_/CLK`` for
       ``core_clk`` (``g_lane[1].u_sram_feeder/g_half[1].entry[21]$_DFF_PN0_/CLK``
       before) and ``u_fabric_reset_sync/meta_n$_DFF_P_/CLK`` for
       ``fabric_clk`` (``u_pkt_fifo/g_entry[0].word[57]$_DFF_PN0_/CLK``
       before), in both modes.
   * - SDC
     - tile
     - Unchanged.


Open items
----------

The items below stand open in release 1.2, each with its figure. None of
them changes the ports or the views, and revision B keeps revision A's
outline.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - item
     - figure
     - effect on the hand-off
   * - die area
     - 2,901,471 um2 (2,693.28 x 1,077.30 um) against the goal of
       2,800,000 um2
     - the slot for the block must take the larger outline
   * - top utilization
     - 43.9% after routing with the spares (36.4% placed) against 52%,
       which the SRAM block's size and the tracks of the spine and the south
       strip keep out of reach within the goal
     - none
   * - spread of the late ``core_clk`` arrival at the slow corner, flat
     - 0.548 ns in revision A and 0.550 ns in revision B against the
       budget of 0.52 ns (0.418 ns in release 1.1). The decoder's beam-0
       clock gate drives a longer wire to the root of its tree, because the
       spares stage moved that buffer while it made room for the decoder's
       cluster.
     - none on timing, which passes flat and at each level, but a chip that
       budgets the block's clock spread must allow 0.55 ns

The utilization is the floorplan check's, the top's own cells over the core
less the tile and SRAM outlines. The routed figure is the check's on the
final database, and it agrees with the ``utilization`` line of
``build/top/reports/6_final.rpt`` in release 1.2's main build (commit
a4128a6). The placed figure is that of ``build/top/reports/3_place.rpt``,
the same as in releases 1.0 and 1.1, because the spares go in after
placement.

In the whole sign-off runs of both revisions of release 1.2 (``--record``,
commit b5decd1) timing, design rules, antennas, DRC and LVS pass, and each
run is open on the die-area goal alone. Setup is +0.238 ns at the slow
corner and hold +0.031 ns at the fast corner in both. Flat timing across
both levels passes setup and hold in both modes at the slow and fast
corners, with the spread above listed as pending.


Host
----

The tracking processor drives the packet port and the frame timer drives
``refresh_strobe``. They must keep these rules, which the interface
specification gives in full:

* Each frame is sent as its SET_BEAM, SET_TEMP, CAL_WRITE and TAPER_WRITE
  commands followed by ARM. Nothing passes an ARM, so the next frame can be
  sent at once (section Command execution).
* A strobe is certain to be accepted only at or after the bound of section
  Strobe timing, and an earlier one may be ignored. The frame timer sees the
  outcome on ``code_valid`` 12 cycles after the strobe and repeats an ignored
  strobe.
* After a fabric reset the host resends every word sent after the ARM of the
  last frame whose refresh the frame timer saw start by the time
  ``fabric_rst_n`` rose. The resend leaves out every ARM that the host has
  cancelled, by an ABORT right behind it (with that ABORT) or, in revision A,
  by this fabric reset. After a core reset the host resends the whole setup,
  with the table writes for every entry that it cannot be sure was written
  (section Resets).
* In revision B the host can cancel the commit of the frame that the last
  ARM closed by sending ABORT right behind that ARM. ABORT clears ``armed``
  only, so the frame's table writes stay in the tables (section Revision B).
