Specification
=============

Design
------

Knysna-BSC generates the beam-steering weights of the terminal controller.
Each accepted refresh strobe turns the active parameter set (a row and a
column phase increment for each of four beams, a temperature and a frequency
bin), the calibration table and the two taper tables into 8,192 codes, one for
every element, polarization and beam of the 32 x 32 panel. The codes go to the
front-end link at 32 a cycle over 256 steps of ``core_clk``. The ports,
commands, arithmetic, latency and resets are fixed by
:doc:`the interface specification <interface>`, and this page describes how
the block is built to meet it.

The block has two levels. ``bsc_tile`` is one lane of the datapath, holds no
memory, and is hardened once and placed four times. ``bsc_top`` holds what the
lanes share: the packet FIFO and decoder, the refresh control, the row seeds,
the taper table, the eight calibration SRAMs with their feeders, and the
output aligner.

The four lanes work on one column and four adjacent rows. At step k lane L
takes row 4 (k >> 5) + L and column k & 31, so one group of four rows takes 32
steps and the panel takes eight groups. At step 200, for example, the lanes
work on column 8 of rows 24 to 27 (elements 776, 808, 840 and 872). A lane
only ever sees rows with R & 3 = L, so its calibration entries can be kept in
two SRAMs beside its path.

The data flows from west to east. Command words arrive on the west edge on
``fabric_clk``, cross into the core domain through the FIFO and are executed
by the decoder, which fills the shadow set, the taper table and the SRAMs. A
strobe commits the shadow set, and the refresh control then issues one step a
cycle. For every step each lane reads one 64-bit word (both polarizations of
its element) from one of its two SRAMs. The word travels on the lane bus
through the spine to the tile, together with the step's taper sum and, at a
row start, the row's four beam seeds. The tile turns it into eight codes, and
the aligner registers the 32 codes of the four tiles with the step index and
drives them out on the east edge.


Pipeline and latency
--------------------

Edge n is the ``core_clk`` edge that samples ``refresh_strobe`` high. Step 0
of an accepted strobe passes these registers:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - edge
     - place
     - register
   * - n
     - top, west edge
     - strobe input register
   * - n+1
     - top
     - commit, step 0 issued by the step counter
   * - n+2
     - top, SRAM channel
     - SRAM address and enables, beside the pins
   * - n+3
     - SRAM
     - address sampled, data valid about 6.5 ns later at the slow corner
   * - n+4
     - top, SRAM channel
     - read data captured beside the pins
   * - n+5
     - top, channel and spine
     - half select beside the pins, lane bus register in the spine
   * - n+6
     - tile, T0
     - input register (calibration word, taper sum, step control)
   * - n+7
     - tile, T1
     - four temperature products
   * - n+8
     - tile, T2
     - corrected phase offsets and gains
   * - n+9
     - tile, T3
     - eight phase sums and two attenuator codes
   * - n+10
     - tile, T4
     - residual loop and phase codes, tile output register
   * - n+11
     - top, east edge
     - output aligner, drives the ``code_`` ports

Step k follows k cycles behind step 0, so code k is driven from edge n+11+k
and sampled by the link at n+12+k. The first code arrives 12 cycles after the
strobe (the limit is 14) and the last one 267 cycles after it (the limit is
280).

The residual loop at T4 is where an extra stage could creep in. The loop
register holds only the 18-bit fraction, and the code register takes s[23:18]
plus the carry out of that same 18-bit add. The 6-bit code add therefore sits
beside the loop rather than inside it and needs no stage of its own. The
row-start select drives 96 accumulator bits and 144 residual bits, so the tile
registers a copy of it for each beam one stage early.

The latency is the same for every lane, every step and both SRAM halves,
because every path has the same registers. The macros of lanes 0 and 2 lie
at the west side of the SRAM block, about 800 um further from the spine than
those of lanes 1 and 3, and the tiles sit at four different heights, but no
lane gets an extra stage. The registers are placed where the distances differ
(capture and half select at the SRAM pins, lane bus in the spine beside each
tile), and each hop is sized to fit one cycle from the farthest position. The
testbench checks every code at its cycle.


Memories
--------

The calibration table is held in eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros behind the wrapper ``bsc_sram_512x64``, two for each lane. Half h of
lane L holds bins 2h and 2h+1. The table exactly fills them:
8 x 512 x 64 bits is 262,144 bits, the same as 1,024 elements x 2
polarizations x 4 bins x 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - layout
   * - macro
     - lane R & 3 (element bits [6:5]), half bin[1]
   * - address
     - {bin[0], k}, with k = {element[9:7], element[4:0]}
   * - word
     - {polarization 1 entry, polarization 0 entry}
   * - write mask
     - the 32-bit half of the written polarization

A refresh reads the half selected by the active bin in all four lanes, and the
idle half keeps its enables low. The BIST inputs are tied inactive and
``A_DLY`` is tied to 1. The macros have no reset.

The feeder loads a half's address register only in a cycle that reads or
writes that half, and its data and mask registers only in a cycle that writes
it. Otherwise they hold. The macro takes energy on every toggle of its
address, data and mask pins even while ``A_MEN`` is low, and without the hold
every CAL_WRITE word and every read address would reach the pins of all eight
macros (4.78 mW of the block's 91.47 mW in release 1.2, see Power budget).
Two clock gates a half do the holding, one for the address register and one
for the data and mask registers, so the idle registers draw no clock energy
either and no enable multiplexer is added to the SRAM channels, whose width
follows the feeder's cell area. During a read the data and mask pins still
show the last word written to that half, which the macro ignores because
``A_WEN`` is low.

A CAL_WRITE executed by the decoder at edge x sits in the decoder's request
register from x, in the feeder input register from x+1, and is sampled by the
SRAM at x+2. A read has the same two registers between the commit and the
SRAM (step counter at n+1, feeder input register at n+2, sampled at n+3). A
single-port macro takes one access a cycle, and the two paths are kept apart
as follows:

* A write that the refresh must see was sent ahead of the frame's ARM and has
  executed by edge n-1, so it is in the SRAM by edge n+1, two edges before
  step 0 is read.
* A write to the half being read that arrives later waits while ``busy`` is
  set. ``busy`` clears at n+266, and the last read (step 255) is sampled at
  n+258.
* A write to the other half goes to other macros and proceeds during a
  refresh.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - level
     - unit
     - content
   * - top
     - ``bsc_pkt_fifo``
     - 8 x 64 dual-clock FIFO, Gray pointers through ``bsc_sync``
   * - top
     - ``bsc_pkt_decoder``
     - head register, command decode, shadow set, table write requests, stall
   * - top
     - ``bsc_refresh_ctrl``
     - strobe register, ``armed`` and ``busy``, commit, step counter, step
       control aligned to each pipeline stage
   * - top
     - ``bsc_row_seed`` (x4)
     - one lane's four seeds, placed in the spine beside its tile, loaded with
       L x row_inc at the commit and stepped by 4 x row_inc at each row start
   * - top
     - ``bsc_taper_table``
     - 32 row and 32 column values, taper sum for each lane
   * - top
     - ``bsc_sram_feeder`` (x4)
     - a lane's two SRAM wrappers, input registers, capture and half select at
       the pins, lane bus register
   * - top
     - ``bsc_sram_512x64`` (x8)
     - wrapper of the SRAM macro
   * - top
     - ``bsc_output_aligner``
     - east output registers, ``code_index``, ``code_valid``
   * - top
     - ``bsc_reset_sync``, ``bsc_sync``
     - reset synchronizer, multi-stage synchronizer
   * - both
     - ``bsc_clock_gate``
     - clock gate (``sg13g2_slgcp_1``)
   * - tile
     - ``bsc_temp_correct``
     - four temperature products, corrected offsets and gains
   * - tile
     - ``bsc_beam_accum`` (x4)
     - phase accumulator with reseed at row start
   * - tile
     - ``bsc_phase_quant`` (x8)
     - phase sum, residual loop, phase code
   * - tile
     - ``bsc_atten_quant`` (x2)
     - attenuation sum, rounding, clamp

The tile is the hardest unit to close because of the residual loop and the
reseed fan-out. In the top the hard parts are the read path at the SRAM pins
and the spine.


Clocks, resets and scan
-----------------------

``core_clk`` (8.695 ns) enters on the south edge below the spine. Its tree
feeds the top's registers, the eight SRAM clock pins and the four tile clock
pins, and is balanced against the insertion delay in the tile's timing views.
``fabric_clk`` (20 ns) is asynchronous to it and clocks only the FIFO write
side, ``pkt_ready`` and the synchronizers on that side.

The SRAM clock pins are deliberately about 1 ns early. The macro inputs need
up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner, and
a register right beside the pins gives only about 0.3 ns with a balanced
clock. The early clock covers that hold and gives the read path about 1 ns
back, while the address and data inputs still have about 5 ns of setup in
hand.

The ``core_clk`` tree is a trunk that runs from the port straight up the
spine, with branches leaving it at the height of what they feed. The
registers are grouped by where the floorplan puts them: the south strip and
each SRAM channel, both split at the chimney, and the spine and the aligner
column, both split at the tiles' heights. Each group has a tap buffer at its
centre with a tree of its own below it, and the clock gates of a group have
a tap apart from the free registers, since the tree builder does not balance
the two. Each tile clock pin and each pair of SRAM clock pins facing each
other across a channel gets a branch with a leaf buffer beside the pins. The
aligner branches reach the column through the tile channels.

All branches are balanced at the slow corner by their number of buffers. A
tap's branch is measured by the mean arrival at its registers, a tile's
branch by its clock pin plus the insertion of the tile's own tree, and an
SRAM branch by its pins plus the 1 ns lead. The tile's insertion is read
from its Liberty view (1.08 to 1.18 ns at the slow corner and 0.47 to
0.51 ns at the fast one), and the tree aims the midpoint at the mean of the
top's registers. The short branches near the port therefore carry the
longest chains, up to 25 buffers in the spine.

The tree is held to three budgets at every corner, which flat timing checks
over every register of both levels, with the late arrival at the slow
corner and the early one at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - figure
     - budget
     - derivation
   * - spread of clock arrival
     - 0.52 ns
     - Each level closes its side of a boundary path against the mean
       arrival at its own registers, with the setup uncertainty of 0.261 ns
       as its only allowance for the clock. A path launched half the spread
       late and captured half the spread early loses the whole spread, and
       we let it take one uncertainty from each side.
   * - offset of the tiles' mean from the top's
     - 0.10 ns
     - The port budgets count from the mean arrival at the registers. Flat
       timing takes that mean over both levels, which hold about equal
       numbers of registers (3,112 and 3,040), so the port reference moves
       by half the offset. We keep that within the hold uncertainty of
       0.05 ns.
   * - latest clock arrival
     - 4.0 ns
     - The top side of a tile boundary path has 3.04 ns, and the slowest of
       them (the temperature input) took 2.59 ns from its register's clock
       on the last routed layout, which leaves 0.45 ns. The 5% derates cost
       a path 10% of the clock insertion that its two ends do not share,
       and we let them take 0.4 ns of it.

The tree was built on the stitched layout of the last routed run (commit
0430105, ``openroad -threads 3 -exit flow/top/cts.tcl``) and compared with
the stock tree that the same command builds at commit bea0488. The figures are estimates, since they
rest on placement parasitics and, for the tiles, on the insertion in their
Liberty view. Arrival is midway between early and late.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, slow corner (fast corner)
     - stock tree
     - trunk and branches
   * - top registers
     - 2.76 to 3.24 ns (1.19 to 1.43)
     - 3.24 to 3.61 ns (1.42 to 1.56)
   * - tile registers, pin plus insertion
     - 2.55 to 2.70 ns (1.07 to 1.12)
     - 3.36 to 3.50 ns (1.46 to 1.54)
   * - spread over both levels
     - 0.695 ns (0.358)
     - 0.372 ns (0.138)
   * - tiles' mean from the top's
     - -0.322 ns (-0.196)
     - +0.012 ns (+0.014)
   * - SRAM clock pins ahead of the top's mean
     - 1.12 to 1.18 ns (0.53 to 0.54)
     - 0.97 to 1.04 ns (0.39 to 0.45)
   * - clock buffers
     - 1,282
     - 1,670
   * - setup and hold after repair
     - +0.364 and +0.051 ns
     - +0.487 and +0.050 ns

On the layout of commit adfaf65, which had the stock tree, flat timing
failed all three budgets at the slow corner: the registers spread by
1.965 ns, the latest arrived at 4.644 ns, and the tiles' mean lay 0.860 ns
before the top's. The routed layout of commit 414afe0, built with this tree, reads in flat
timing (``make check-flat-func-slow`` and ``check-flat-func-fast``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow corner, late
     - fast corner, early
   * - top registers (3,040)
     - 3.083 to 3.457 ns
     - 1.204 to 1.351 ns
   * - tile registers (3,112)
     - 3.201 to 3.411 ns
     - 1.238 to 1.326 ns
   * - spread over both levels (budget 0.52 ns)
     - 0.373 ns
     - 0.147 ns
   * - tiles' mean from the top's (budget 0.10 ns)
     - -0.025 ns
     - -0.006 ns
   * - latest arrival (budget 4.0 ns)
     - 3.457 ns
     - 1.351 ns

The layout of commit a6a440c, with the same tree, read 4.200 ns for the
latest arrival at the slow corner. The tree builder's clock net repair had
buffered the port net while the taps still hung on it, and once the taps
moved to their branches three of those buffers drove nothing and loaded
``core_clk`` with 0.42 pF, which slowed the edge at the root to 0.78 ns.
The clock tree stage now removes every buffer left without a load.

Words cross between the clocks in the FIFO. The write and read pointers are
Gray coded and pass through three-stage ``bsc_sync`` synchronizers. The
entries have no reset and change only when a push writes them, so the core
half never reads a word that is changing. Each half of the FIFO sees the reset
of the other domain through a two-stage synchronizer of its own clock fed by
that domain's synchronized reset, which clears its pointer at a clock edge.
The pointer synchronizers have one stage more, so a pointer cleared by a reset
always arrives after the other half has cleared its own. The fabric half also
stops its pushes on that synchronizer. The core half stops its pops earlier,
on a third two-stage synchronizer that samples the ``fabric_rst_n`` pin
itself, because ``pkt_ready`` can still let a word in at the first fabric
edges after the pin falls, and that word must never execute. Take the worst
case, in which ``fabric_rst_n`` falls and an ARM is transferred at the next
fabric edge, both before the same core edge c. The pin's synchronizer samples
the fall at c, or at c + 1 if its first stage resolves late, and its output
falls at the next edge, c + 1 or c + 2, which blocks every pop from then on.
The ARM's write pointer is sampled at c at the earliest and is visible from c
+ 2, so the decoder never takes it. The path from the pin to the synchronizer
is bounded at 8.0 ns, under one core period. If that delay and a late
resolution both add an edge, the decoder can take the ARM at the edge at which
the synchronizer's output falls, and it discards the head at the next edge
instead of executing it. The read pointer is not cleared by the pin's
synchronizer, since a pulse too short for the fabric domain's synchronizer
would then clear one pointer and leave the other, and the core half would read
old and unwritten entries again. ``pkt_ready`` is low while either domain is
in reset.

Each reset pin goes to a ``bsc_reset_sync`` of its own domain, which
synchronizes assertion as well as release. Every register of a domain
therefore enters and leaves reset at one clock edge. This matters most for
the SRAM feeder registers. A reset that cleared them between edges could
leave a write enable at 1 with some address bits already at 0, or change a
macro input inside its hold window, and corrupt an entry that the core reset
must keep. With ``test_mode`` = 1 the synchronizer passes its pin straight
through, so that shifting a chain never asserts a reset. The synchronized
core reset also drives ``core_rst_n`` of the four tiles.

Every flip-flop is a scan flip-flop. The chains are stitched by location after
placement, one clock domain to a chain:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - chain
     - contents
   * - 0 to 3
     - tiles 0 to 3, one chain through each tile's scan ports
   * - 4 to 6
     - the top's ``core_clk`` domain
   * - 7
     - the ``fabric_clk`` domain

Each synchronizer is stitched as one segment with its stages in order, and no
chain ends on a first stage. A first stage can capture an asynchronous value,
and it must never be the flip-flop that drives ``scan_out``.

The clock gates are instantiated in the RTL through ``bsc_clock_gate`` on the
tile pipeline (each stage enabled by its step valid), the SRAM capture
registers, the shadow set, the taper entries, the FIFO entries and the
aligner. Their scan enable is ``scan_en``, so every gated clock runs during
shift.


Timing budgets
--------------

The setup uncertainty is 3% of the period (0.261 ns on ``core_clk``, 0.6 ns
on ``fabric_clk``). Each budget below is the period less that uncertainty and
the delay taken outside the path.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - path
     - derivation
     - budget
   * - SRAM data to capture register
     - 8.695 - 0.261 - 6.8 (access time at the slow corner, with margin)
     - 1.63 ns for wire and setup
   * - ``refresh_strobe`` to its register
     - 8.695 - 0.261 - 4.3 (input delay)
     - 4.13 ns
   * - ``pkt_data``, ``pkt_valid`` to the FIFO, and ``pkt_ready`` out
     - 20 - 0.6 - 9 (input or output delay)
     - 10.4 ns
   * - aligner to ``code_`` ports
     - 8.695 - 0.261 - 3.5 (output delay)
     - 4.93 ns
   * - Gray pointers between the clocks
     - ``set_max_delay`` 8.0 with ``set_false_path -hold``
     - 8.0 ns
   * - tile boundary
     - 35% of 8.695 on the top side, 65% on the tile side
     - 3.04 ns and 5.65 ns

The SRAM budget does not count the 1 ns that the early SRAM clock gives back,
and we keep that as margin. The Gray pointers are held under one core period
so that the bits of one pointer value arrive within a cycle of each other and
the receiving side sees at most one bit change at a time. Their hold check is
dropped because the clocks have no phase relation. The other paths between
the clocks (the FIFO words and the cross-domain reset synchronizers) get the
same bound. Every tile input is launched by a top
register in the spine and every tile output is captured by the aligner, which
is what keeps the top side of a boundary path within 35%.

Placed timing at the slow corner, with scan flip-flops, clock gates, 5%
derates and uncertainty included, should be within about 5% of the period
before routing starts.


Floorplan
---------

The floorplan follows the data flow from west to east: packets enter on the
west, calibration words leave the SRAM block through its channels, the lanes
compute in the tile stack, and the codes leave on the east. SRAM L,h is half
h of lane L. R0 macros have their pins on the south edge and MX macros on the
north edge.

::

                                         north
                  +-----------------------------------+-------+-----------+---+
   pkt_data       | SRAM 2,1  R0     | SRAM 3,1  R0   |       |  tile 3   |   |
   pkt_valid      |--- channel B, lanes 2 and 3 ------|       +-----------+   |
   pkt_ready      | SRAM 2,0  MX     | SRAM 3,0  MX   |       |  tile 2   | a |
   refresh_strobe | SRAM 0,1  R0     | SRAM 1,1  R0   | spine +-----------+ l |  code_data
   fabric_clk     |--- channel A, lanes 0 and 1 ------|       |  tile 1   | i |  code_index
   fabric_rst_n   | SRAM 0,0  MX     | SRAM 1,0  MX   |       +-----------+ g |  code_valid
                  | south strip: FIFO, decoder,       |       |  tile 0   | n |
                  | refresh control, taper table      |       |           |   |
                  +-----------------------------------+-------+-----------+---+
                     south: scan_en, test_mode, scan_in, scan_out,
                            core_clk and core_rst_n below the spine

The placement follows these rules:

* The SRAM block sits flush with the north and west core edges. Each pair of
  SRAM rows faces the channel between them, so the 64 data pins of a lane's
  two halves line up across it and the capture registers and half select sit
  right at the pins.
* The south strip below the SRAM block holds the FIFO, the decoder, the
  refresh control and the taper table.
* No top-level net can cross the SRAM block from north to south (Metal1 to
  Metal4 are blocked over the macros and Metal5 runs horizontally), and none
  can cross a tile. The spine between the SRAM block and the tiles is
  therefore the only vertical route. Each lane's seeds are generated in the
  spine beside its tile, which leaves about 420 vertical nets (``row_inc``,
  ``col_inc``, temperature, taper sums, feeder requests and lane buses). The
  spine is sized so that they use half of the Metal2 and Metal4 tracks. With
  two layers at a 0.48 um pitch, half use gives one net per 0.48 um, and
  420 x 0.48 um is about 200 um.
* The four tiles are stacked at the east side, tile 0 at the south, with
  plain channels between them (18.90 um as built, the limit is 30 um). The aligner column
  lies between the tiles and the east edge, so each tile's codes go straight
  east.
* The ``code_data`` pins run from south to north in bit order on the east
  edge, with ``code_index`` and ``code_valid`` beside them. The packet port,
  the strobe and the fabric clock and reset are on the west edge, and the test
  ports, ``core_clk`` and ``core_rst_n`` on the south edge.
* A ``sg13g2_antennanp`` diode is placed beside every tile input, the clock
  included, beside every top gate that a tile output drives, and beside
  every SRAM input that logic drives (see Antennas below). The channel
  mouths get soft placement blockages.

The outline is sized from the cell counts. Our count of registers and adders
gives about 9,000 cells per tile (1,000 of them flip-flops) and 10,000 in the
top (3,500 flip-flops), against the statement of work's estimates of 14,000
and 13,000, which we take to have the same flip-flop counts. We carry both
ends. A scan flip-flop is taken as 63.5 um2 and any other cell as 9 um2, so
1,000 flip-flops cover 63,500 um2, 3,500 cover 222,250 um2 and 8,000 other
cells 72,000 um2. Growth for the clock tree, repair, hold buffers and antenna
diodes is 18% in the tile and 20% in the top.

The tiles are stacked with three 20 um channels, so four tile heights and
60 um make the core height. The core width is the SRAM block (1,589 um, two
macros of 784.48 um with a 20 um gap), the spine (200 um) and one tile, and
the die has a 10 um margin around the core. The aligner column (a few tens of
um) is left out at this accuracy. One macro covers 784.48 x 191.34 =
150,100 um2, so the eight cover 1,200,800 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - our count
     - statement of work
   * - tile cell area with growth
     - (63,500 + 72,000) x 1.18 = 159,900 um2
     - (63,500 + 117,000) x 1.18 = 213,000 um2
   * - tile core at 58%
     - 276,000 um2
     - 367,000 um2
   * - top cell area with growth
     - (222,250 + 58,500) x 1.20 = 337,000 um2
     - (222,250 + 85,500) x 1.20 = 369,000 um2
   * - tile outline in the stack
     - 1,042 x 265 um
     - 1,277 x 288 um
   * - core
     - 2,830 x 1,120 um
     - 3,070 x 1,210 um
   * - die at 2.5:1
     - 2,850 x 1,140 um
     - 3,090 x 1,230 um
   * - core less tiles and SRAMs
     - 864,800 um2
     - 1,045,900 um2
   * - top utilization
     - 39%
     - 35%
   * - aspect ratio for 52%
     - about 3.0:1
     - about 3.2:1

The height also holds the SRAM column, since four macro rows take 765 um and
leave 355 um (our count) or 445 um (the estimate) for the two channels and the
south strip.

The SRAM block is 1,589 um wide whatever the logic, and the tiles must sit
beside it, so at 2.5:1 the top's utilization comes out at about 35 to 39% and
the 52% target would need an outline of about 3:1 or wider. The two targets
cannot both be met at these sizes. We hold the outline at 2.5:1, which is the
slot that chip integration gives the block, make the die as small as the
tiles, the SRAMs and the spine's tracks allow, and list the top's utilization
as pending with this arithmetic wherever it falls under 52%. The first
synthesis figures replace these estimates and are kept in the run records.

The first synthesis came in well under both ends: 5,540 cells
(83,836 um2, 778 flip-flops) a tile and 11,753 cells (254,143 um2, 3,576
flip-flops) of the top's own. That changes which dimension binds. The tile
core at 58% is only about 184,000 um2, so the height is set by the SRAM
block and the south strip under it, not by the tiles. We therefore make the
tiles as tall as that height allows and no taller, since at 2.5:1 every
extra micron of height adds 2.5 um of width that only the spine would take.

The first global route of the top then showed where the tracks run short,
and two sizes changed. The gap between the SRAM columns is a 60 um
chimney, because about 190 nets join the south strip and the two SRAM
channels (the write bus to all eight halves, the read address and step
control, and the reset, clock and scan nets). With a 20 um gap the router
left about 3,700 edges of overflow on wires sent straight across the
SRAMs. Each SRAM channel has 30% more rows than its cells need, because it
also carries both lanes' 64-bit buses past the pin fields of the east
SRAMs, where a 16-row channel overflowed by up to 5 of 23 tracks.

At RTL freeze the routed cell areas gave the outlines at the targets: the
tile at 58% (105,228 um2 of cells, 750 x 241.92 um of core) and the top at
52%, which needs a die of at most about 2,800,000 um2. The tile is built at
that size. Its core width takes the 12.4% growth measured from the scan
estimate at the floorplan to the routed tile.

The top at 52% does not route. Two outlines within 2,800,000 um2 (a
275-row core with three-row tile channels, 171.5 um and then 183.5 um of
spine and a 122.94 um south strip) overflowed by 10,806 and 5,691 edges at
placement, in the spine, in the south strip and wherever their nets spilled
over the macros. The run record of the top's outline gives the figures.
The sizes are therefore derived from what routed:

* The south strip holds its cells at 60% after the scan swap, plus a row
  of halo on each side. At 72.5% it overflowed, and at 59% it routed.
* The core is as tall as the SRAM block and the south strip, in whole
  rows. The tiles share the rows left beside their stack as channels
  (18.90 um, five rows, against the 30 um limit).
* The spine holds its 312 nets on half of the Metal2 and Metal4 tracks
  (149.8 um) and its cells at 40% (209.8 um). At 50% it overflowed, and at
  about 38% it routed.
* The die is 2.5 times its height, and the spine takes the width that the
  SRAM block, a tile and the aligner column leave.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - as built
   * - tile core (64 rows, 8 a code slot)
     - 750.24 x 241.92 um
   * - tile outline
     - 759.84 x 249.48 um (189,565 um2)
   * - SRAM block (60 um chimney, 75.60 um channels)
     - 1,628.96 x 916.56 um
   * - south strip (needs 144.51 um)
     - 145.62 um
   * - core height, 281 rows
     - 916.56 + 145.62 = 1,062.18 um
   * - tile stack, with 18.90 um channels (5 rows)
     - 4 x 249.48 + 3 x 18.90 = 1,054.62 um
   * - spine (needs 209.76 um)
     - 223.36 um
   * - aligner column
     - 61.92 um
   * - die at 2.5:1
     - 2,693.28 x 1,077.30 um (2,901,471 um2)

The die is 3.6% over the 2,800,000 um2 goal and the top's utilization
stays under 52%, so both stand pending. A spine of 210 um and a south strip
of 145 um beside the fixed SRAM block need at least about 2,887,000 um2,
whatever the aspect ratio.

After release 1.0 we budgeted five further changes of structure against
the measured needs. The budget was computed and reviewed, and none of its
levers was run. Release 1.0 routes 387,970 um2 of the top's own cells, and
at 52% they need a core of 2,705,175 um2 (746,096 um2 beside the tile and
SRAM outlines). At 275 rows (1,039.50 um), the fewest that hold the tile
stack, that core is 2,602.4 um wide, and at 276 rows 2,592.9 um. The
regions that run the full height of the core need, at 275 rows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - region
     - width at 275 rows
   * - SRAM block
     - 1,628.96 um
   * - spine with the lane bus registers, as built
     - 214.08 um
   * - spine without them
     - 167.04 um
   * - tile
     - 759.84 um
   * - aligner column
     - 63.36 um

Side by side they are 63.9 um wider than 52% allows as built, and 16.8 um
wider with the lane bus registers out of the spine. The west column is the
other limit: four macros (765.36 um), two 20-row SRAM channels and the
south strip at its need (144.51 um) stand 1,061.07 um, 21.57 um taller
than 275 rows. No lever clears both:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - lever
     - what limits it
   * - lane bus registers into the SRAM channels
     - The width stays 16.8 um over, and the registers fill the channel rows
       that the other levers would free (19 of 20 rows at 50%, 24 rows by
       the flow's rule of 30% spare rows).
   * - a lane bus over the east macros on Metal5, to narrow the channels
     - The grid's Metal5 straps close a track over a macro along its whole
       length, so the bus needs about 23 um more chimney, which the width
       cannot give.
   * - cells moved between the south strip, the spine and the channels
     - Each region holds the cells at its own density, so height taken
       from the strip returns as width or channel rows.
   * - recovered cell growth
     - The outline is set by routing, so fewer cells lower the utilization
       on the same outline.
   * - aligner cells in the tile channels
     - One placeable row is left in a three-row channel, which saves at
       most about 8 um of width.

The regions that bind are held by routing (the SRAM channels at 34% cells,
the spine at 40%, the chimney and the tile channels with none), so 52%
over the whole would need the cell regions at 58% on average. We can show
no floorplan of eight macros beside a stack of four tiles at 2.5:1 that
reaches 52% or the die-area goal, and both stay pending with release 1.0's
figures. The run record of the top's outline gives the arithmetic in its
section Area recovery after release 1.0.


Power grid
----------

The block has one supply, VDD at 1.2 V with VSS. Metal5 runs horizontally in
this kit, parallel to the Metal1 rails, so a tile's Metal5 straps lie over
its rails and join them through via stacks along the overlap. In the top,
Metal5 straps cross the SRAMs, where they join the macros' vertical Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and cover the cell regions.
TopMetal1 and TopMetal2 run over the whole block, and the tiles' Metal5 straps
are joined from TopMetal1.

Where a TopMetal2 line wider than 5 um runs beside another for more than
50 um, the two must be at least 5 um apart (the kit's rule TM2.bR). This holds
for straps and rings alike, and the grid's widths and pitches are chosen to
keep it.

The static IR-drop limit is 3% of VDD (36 mV). A cell in a tile sees the drop
of the top's grid at the tile's TopMetal1 connections plus the drop inside the
tile, so the limit is split into 1% (12 mV) for the tile and 2% (24 mV) for
the top.


Power budget
------------

Power is read at the typical corner (1.2 V, 25 C) on each level's own
workload, with the activity of the sign-off power check: the tile bench for
the tile, and for the block the top bench's window of 34 back-to-back
refreshes, in which the datapath is busy in about 93% of the cycles. The
block counts each tile at the power of the tile's own run. The targets of
release 1.3 are at most 10.15 mW a tile and 84.2 mW for the block, 10% and
8% below release 1.2. The macros' access energy is stated and not
targeted, because every access is one that the function needs.

The breakdown stage (``make power-breakdown``) splits each level's figure
into the groups below. A register's clock-pin energy is what it draws with
every other pin held, and an SRAM's access energy is what it draws with
every input but ``A_CLK`` held.

.. list-table:: Release 1.2 at the typical corner, mW (breakdown of the
   release runs of 48dbd69)
   :header-rows: 1

   * - group
     - tile
     - block
   * - clock tree buffers
     - 2.531
     - 13.725
   * - clock gates
     - 0.025
     - 0.173
   * - flip-flop clock pins
     - 2.846
     - 7.367
   * - registers, data and outputs
     - 3.416
     - 4.813
   * - combinational logic
     - 2.461
     - 4.602
   * - SRAM access on ``A_CLK``
     -
     - 10.891
   * - SRAM input pins
     -
     - 4.779
   * - four tiles
     -
     - 45.121
   * - total
     - 11.280
     - 91.470

Each lever is taken only where this breakdown shows a saving. The savings
below are estimates made before the layouts were redone. The layouts of
release 1.3 measure 10.513 mW for the tile and 77.782 mW for the block
(the run record of the power breakdown, section Release 1.3 layouts), so
the block's target is met and the tile's is missed by 0.36 mW.

.. list-table:: Levers
   :header-rows: 1

   * - lever
     - group it acts on
     - expected saving
   * - feeder holds the idle half's address, data and mask
     - SRAM input pins (4.78 mW) and the clock pins of 344 feeder registers
     - about 4.2 mW of pin power from an RTL toggle count (4.78 to 0.57 mW),
       plus most of those registers' clock energy
   * - smaller tree buffers in the tile
     - tree buffers (2.53 mW, 191 ``buf_8``), whose own inputs are a third
       of the pin load on the clock nets
     - about 0.7 mW a tile: a trial from release 1.2's tree put the 122 leaf
       buffers on ``buf_4`` and ``buf_2`` at global route and read 1.86 mW
       of clock power at sign-off. Smaller buffers on the inner levels took
       the tile's insertion out of its 1.08 to 1.18 ns window
   * - smaller and fewer trunk and tree buffers in the top
     - tree buffers (13.73 mW, 1,665 ``buf_8``), half of the pin load on
       the clock nets being the buffers' own inputs
     - about 4.1 mW: on release 1.2's netlist, balance chains of ``buf_2``
       and ``buf_4`` leaves took the top's clock group from 14.26 to
       10.15 mW at global route (estimate)
   * - shallow tile tree, insertion made up at the root (trial)
     - tree buffers (1.84 mW after the leaves, 68 inner ``buf_8``)
     - 0.65 mW a tile at sign-off (9.863 mW), but the trial's slow
       insertion, earliest register and utilization miss their limits, so
       it is not in release 1.3
   * - downsizing at global route
     - combinational logic (2.46 mW a tile, 4.60 mW in the top)
     - about 0.04 mW a tile (223 cells resized in a trial), none in the top,
       where a trial resized 937 cells for no saving and lost 0.8 ns of
       setup, so it is kept in the tile only

The levers left out:

* The SRAMs' access energy (10.89 mW) is what the reads and writes that the
  function needs cost.
* Leakage is under 0.01 mW at both levels.
* The tile's registers load every cycle of a refresh with new data (3.42 mW
  of data and outputs, the slots' valid high in 96% of the cycles, its five
  clock gates already on the stages), so holding them saves under 0.1 mW
  on this workload (estimate).
* A scan flip-flop's ``SCD`` pin takes energy whenever the register ahead
  of it in the chain toggles, because the kit's Liberty charges it
  whatever ``SCE`` is (about 0.73 mW a tile, estimated at global route).
  Holding it needs a gate at each of the tile's 778 flip-flops, about 7% of
  its cell area, which its outline at 58% cannot take.
  Gating more of the top's enable registers (the row seeds and the refresh
  control, 2.3 mW of clock pins) is left out in this release, because the
  refresh control holds the registers that revision B's patch changes.


Spare cells
-----------

The top carries spare cells, so that a late functional change can be wired
from them in metal alone. The tile carries none, so a change inside a tile
needs a new tile layout. The spares come in clusters of 16 around one spare
flip-flop:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any small function, with the others
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - two- and three-input functions in one gate
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - long wires, slew and hold repair
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, clocked by ``core_clk`` and in a core scan chain

Every input of a spare gate is tied low, at most eight to a tie cell, and
its output is open. The flip-flop has D tied low, its reset tied high, and
SCE on the nearest scan enable. The count is 2.5% of the placed cells,
which is about 2% of the routed ones, because the tree and repair add about
a quarter. That gives 20 clusters, 320 spare cells and 120 ties. The
clusters are placed by region, in proportion to each region's cells, at
equal counts of cells along the region's length:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - region
     - clusters
     - place
   * - decoder
     - 1
     - at the centre of the decoder's cells, in its box at the foot of the
       spine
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

The flip-flops go in before the chains are stitched, so that they join the
core chains and the clock tree. The gates go in after the tree, because the
tree's stage removes every buffer without a load, and they are
``dont_touch`` from then on. The flip-flops stay free, since the tree and
the hold repair must reach them. The gates and their ties are legalized
with every other cell locked, within 100 x 20 um of their cluster, and
the stage stops if any cell of the tree stage has moved, so that no tree
buffer shifts under its branch. The final stage counts the spares again on
the routed database. Their area counts in the utilization.

Spares set into the leftover sites of a dense region are easily covered by
the router, since an open output is no pin to it. On release 1.3's first
layout, revision A's Metal2 wires left no Via1 place on a pin of 82 of the
320 spares, and revision B's ECO could not use the decoder's cluster. The
route stage therefore holds one Metal2 column over each spare gate's
output (300 gates), one wire wide and as tall as the cell less 0.2 um at
each end. It lies on a track that crosses the output's Metal1, or at the
place nearest a track where none crosses it far enough inside, and it
leaves every input of the gate a Via1 place 0.41 um away. The keep-outs
stay through the antenna rounds and the routed ECO, and the final stage
takes them away. The spare access check then reads the final DEF and
fails on any spare pin without a free Via1 place. The spare flip-flops get
no keep-out, because their outputs drive the chains and the ECO mapping
does not use them.

Revision B's patch reads ``armed``, ``fabric_rst_synced_n``, the decoder's
``head_valid`` and its ``head_opcode`` bits, and a net that gains a load in
the patch is routed again below Via4. After the routed ECO rounds, a stage
of its own (``flow/top/low_nets.tcl``) therefore routes any of these nets
that the router took onto Via4 or above again on Metal2 to Metal4, by the
same held route as revision B's ECO, with every other net fixed.


Antennas
--------

The abstracts of the tile and the SRAM give the gate and diffusion area
behind each pin but none of the wire inside, and a diode or driver protects
a gate only from the metal layer that joins them. A top wire into a tile
pin therefore adds to the gates inside the tile on the pin's layer, where
the top's antenna check cannot see them, and the SRAM's own wire behind an
input takes up to 41% of the ratio. The antenna stage of the top, before
global route, places one diode beside each tile input (281 a tile) and each
top gate that a tile output drives, and one beside each SRAM input with a
logic driver (141 a macro). A tied SRAM input has its tie cell 2 um away,
whose diffusion joins it on the pin's own layer or below, and gets none.
The diodes are set against the block's edge or beside their gate and
legalized with every other cell locked. A net that the diodes take over
the fanout limit of 8 has its loads split behind new buffers, each diode
staying with the pin that it protects (212 buffers on 111 nets, most of
them the SRAM mask nets), and the stage stops if a net is still over 8.
The route stages then repair what the wires still need as before.

A diode beside a tile pin protects the gates behind the pin only where
the router joins it to the pin on Metal3 or below. The ``low_nets`` stage
therefore reads the top's antenna check for every net into a tile input,
and a net whose Metal3 at a tile pin joins no diode or driver and is over
100 of the ratio there is routed again on Metal2 and Metal3 alone, by the
same held route as revision B's ECO, and the stage stops if such a net
remains. The tile's own wire behind an input adds under 100 on Metal3 for
all but four inputs, and up to 145 behind ``temperature[6]`` (the kit's
deck on the tile's GDS, run by hand), so the bound of 100 does not cover
every pin. The GDS check below has the last word.

The GDS of each level is checked against the kit's antenna deck, changed
so that a diode or driver counts only from the layer that joins it (the
kit's deck credits a diode to every layer of its net). The check reads
every metal and gate of the tiles and SRAMs, takes about ten minutes on
the top and fails on any gate at or over a ratio.

Utilization
-----------

The floorplan targets use these definitions:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - level
     - target
     - definition
   * - tile
     - 58%
     - standard-cell area over the core area
   * - top
     - 52%
     - the top's own standard-cell area over the core area less the outlines
       of the four tiles and the eight SRAMs

Our utilization script measures both. The sign-off figure
``utilisation_pct`` counts the macros as well and is not this target. For the
outline above it reads above 80%.


Bit-sliced placement
--------------------

A placement script puts each tile's datapath registers on computed sites.
Stages T0 to T4 and the beam accumulators each form a column, west to east in
data-flow order. Within a column the rows follow the tile's ``code_data`` bit
order from south to north, so code slot j owns one eighth of the tile's height
and a stage's registers for that slot fill its rows, several flip-flops wide
where needed. The logic is placed around them.

After routing, at least 95% of these registers must lie within 2 um of their
scripted site and none may lie more than 10 um from it. A second script reads
the routed database and reports both figures.


Configuration with two beams a pass
-----------------------------------

``BEAMS_PER_PASS`` is the parameter that moves the size most. The statement of
work plans the block at about 69,000 placed cells (four tiles of 14,000 and
13,000 in the top). The design is signed off at 4 unless the first synthesis
shows the block at 2 to be nearer that size, which would happen if the tiles
at 4 came out far larger than planned.

At 2 each tile has two beam accumulators and four phase quantizers, and its
``seed``, ``col_inc`` and ``code_data`` ports shrink to 48, 48 and 44 bits. A
refresh runs two passes of 256 steps, reading the same calibration words in
each, and the last code arrives 523 cycles after the strobe against a limit of
540. The aligner places each pass in the slots of its beams, and
``code_index`` gains a bit for the pass. The first code still arrives after
12 cycles. The seed and ``col_inc``
buses carry only the pass's two beams, which frees spine tracks, and the
floorplan would be sized again from that synthesis.


Revision B
----------

Revision B adds one command, ABORT (opcode 6), which clears ``armed`` so that
the host can cancel the frame that the last ARM closed without a reset. The
interface gives its full behaviour. The change is made later as a metal-only
ECO of the routed top, so the released RTL, model and benches stay as they
are, and revision B is kept as two patches in ``eco/revision_b``: one for the
decoder, the refresh control and the top, and one for the model and the top
bench. ``make revb-sources`` applies both to a copy under ``build/revb/src``,
and ``make revb-function`` runs revision B's function checks on that copy.

Function
~~~~~~~~

An ABORT at the head of the queue leaves it while ``armed`` is set, where
every other command waits::

    abort_pop = head_valid & is_abort & armed & fabric_rst_synced_n

``abort_pop`` is ORed into ``fifo_pop`` and, in the refresh control, into the
clear of ``armed``. ``execute``, ``waiting`` and the enables of the shadow
set's clock gates keep their revision A logic, so ABORT writes nothing but
``armed``. With ``armed`` = 0 the ABORT executes and is dropped, as any
unknown word is. ``accept`` is unchanged, so a strobe accepted in the cycle in
which the ABORT leaves still commits the frame. ``armed`` clears in that
cycle either way. The logic added is one opcode compare, one AND, two ORs and
one net from the decoder to the refresh control.

Let b be the first core edge after the fabric edge that transfers the ABORT.
The pointer crosses in three stages, so with the head free the ABORT is
loaded at b + 3 and clears ``armed`` at b + 4, and a strobe sampled at b + 3
still commits the frame. The interface gives b + 4 as the earliest clear and
b + 8 as the latest, the same margin as for an ARM.

Verification
~~~~~~~~~~~~

Revision B's bench is the released top bench with three tests added, and
with opcode 6 taken out of the unknown words that the opcodes test sends.
The model learns that an ABORT right behind an ARM cancels that frame unless
a strobe takes it first. The tests are written from the interface.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - content
   * - ``abort``
     - ABORT with nothing armed, right behind an ARM between refreshes and
       during one, behind an ARM that waits for an armed frame, behind other
       words, a cancelled frame with table writes followed by a frame without
       any, and frames cancelled and sent again at the minimum period
   * - ``abort_strobe``
     - a strobe 0 to 11 cycles after the ABORT's first core edge b, and a
       strobe swept across an ARM and an ABORT sent together. After each,
       a strobe must find nothing armed
   * - ``abort_reset``
     - ABORT as the first word after a core reset, a fabric reset and both,
       right behind the first ARM after each, and in flight as each reset
       falls

A bench has at most twelve runs, so revision B's design file keeps the nine
revision A tests at their first seeds and gives the three runs that repeat
a test with another seed to the new tests. With the bench of the same commit,
every test, old and new, also passed on revision B with seeds 1 to 12. A case in ``tests/cases`` runs the three
new tests on the revision A RTL, where each must fail.

The function run (``make revb-function``) of commit 67441f0 gave these
results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 2.1 s of simulation
   * - mutants
     - 30 of 30 caught, 1 proved equivalent, 5 set aside by rule
   * - control mutants
     - 20 of 20 caught, 1 proved equivalent
   * - coverage
     - lines 340 of 340, branches 133 of 133

In ``abort_strobe`` a strobe at b to b + 3 committed the frame and one from
b + 4 on was ignored, which is the earliest bound that the interface gives.

Layout
~~~~~~

Revision B is made from revision A's routed top by a metal-only ECO: every
gate of the patch is one of revision A's spares, and no cell is added,
moved, resized or removed. No tool computes a functional patch, so the
project's own script does it in three steps.

#. Logic (``flow/eco/logic_patch.py``). Revision B's RTL is synthesized
   with revision A's settings, and its netlist is matched against revision
   A's layout netlist by random simulation, with registers, clock gates and
   macros matched by name. The registers whose next state differs are the
   head register, the FIFO read pointer and ``armed``. The script finds the
   nets of revision A whose replacement makes every register agree (the
   rectification points), builds each replacement from revision B's logic
   on nets that revision A already has, and maps it onto the spare types
   with ABC. Where the new top gate can be merged with the one gate that
   reads it into a single spare, it is, and the old gate is left in place
   with no load. The patched netlist is then simulated against revision B
   again, and the small cones are proved exhaustively.
#. Spares (``flow/top/eco_spares.tcl``). The gate that drives a moved pin
   takes the free spare of its type nearest that pin, and every other gate
   takes the one nearest the gate that it feeds, so the patch stays in one
   cluster. A patch net with loads more than 200 um away gets a spare
   ``sg13g2_buf_4`` for those loads. A patch input whose net has wiring on
   Via4 or above, which the route below could not rebuild, taps a copy of
   the signal within 150 um instead: a buffered copy, or the output of an
   existing inverter with a spare ``inv_1`` to turn it back. The spares'
   inputs leave their ties and the moved pins leave their nets.
#. Route (``flow/top/eco_route.sh``). Only the nets whose pins changed are
   routed, below Metal5, in a session where every other net is held as
   special wiring. Their wiring is spliced into revision A's DEF and checked
   net by net against it. Spares that the spare access check lists are
   set aside before the first attempt. A spare whose output the held
   wiring still covers gives a short, and ``flow/top/eco_revb.sh`` then
   sets it aside and maps the patch again.

Revision B's sign-off configuration includes the same limits and adds a
``[frozen]`` table against revision A's routed database: ports, pins, pin
order, outline, placement, base layers, the clock tree, and Via4 to
TopMetal2.

In release 1.2 the patch is nine gates and two spare buffers, seven of the
gates and one buffer in the decoder's cluster, and moves two load pins.
The route touched 29 nets on Metal2 to Metal4 and no clock net. Revision
B's whole run with ``--record`` (commit b5decd1) passed ``frozen`` with no
cell added, moved, resized or removed and 29 nets rerouted, ``equiv``
against the synthesized patched RTL, and every other check of revision A.
The record of revision B's ECO gives the spares used and the timing trials.

In release 1.3 the logic patch is the same, and its reset input taps the
decoder's inverted reset through a spare ``inv_1``, because
``fabric_rst_synced_n`` runs on Metal5 in the new revision A. The patch
takes 12 spares, nine of them in the decoder's cluster, and routes at the
first attempt. The route touched 30 nets on Metal2 to Metal4 and no clock
net. Revision B's whole run with ``--record`` passed ``frozen`` with no
cell added, moved, resized or removed and 30 nets rerouted, and setup
through the patch is +0.717 ns at the slow corner.

With the repaired packet FIFO, revision A routes the patch's inputs below
Via4, so the patch taps ``fabric_rst_synced_n`` and ``armed`` directly. It
takes 10 spares and moves the same two load pins, and the route touched 27
nets on Metal2 to Metal4 and no clock net at the first attempt. The spare
flip-flop whose output the check finds covered is set aside.
