Top level, outline at the utilization target
============================================

The limits give the top a die-area goal of 2,800,000 um2, the outline at
which the routed cell area at RTL freeze (400,220 um2 of the top's own
cells) fills 52% of the core less the tile and SRAM outlines. The routed top
of commit adfaf65 was 2,702.88 x 1,081.08 um (2,922,030 um2, 44.9%). This
record gives the three outlines that we placed and routed globally, with
the tile at 58% (759.84 x 249.48 um), and why the third is kept.

Each attempt ran the floorplan and placement stages of the flow with the
placement check's global route (signals on Metal2 to Metal5, adjustments
0.50, 0.15, 0.15 and 0.10, 30 congestion iterations). Attempts 1 and 3 ran
through make at 8 threads, attempt 2 from a scratch copy of the same
scripts at 4 threads.

Attempt 1: the outline at 52%
-----------------------------

The core takes 275 rows (1,039.50 um): the stack of four 64-row tiles with
three-row channels (1,031.94 um) and one free row north and south of it. The
width is the blocks side by side: the SRAM block (1,628.96 um), the spine at
the 171.4 um that its 312 nets and its cells at 50% need, a tile and the
aligner column (63.36 um). That gave a 2,642.88 x 1,054.62 um die
(2,787,234 um2), a south strip 122.94 um high and a 171.52 um spine::

    top: south strip cells 136254 um2 at 72.5% of the strip
    top: own cells 323134 um2 over 2727315 um2 of core less 1959079 um2 of macros, utilization 42.1%
    Total           674407        368788           54.68%             9 /  8 / 10806
    top: global route overflow in spine: 786
    top: global route overflow in south strip: 300
    top: global route overflow in SRAM block: 5957
    top: global route overflow in tiles: 3451

Placed setup was +0.063 ns, so timing was not the limit. Of the 9,887
overflowed edges in the report, 8,768 have no capacity at all: they lie over
the SRAMs and tiles, where the router put wires that found no room in the
spine and the south strip. Over the tiles the nets were those of the spine
(``shadow_row_inc``, ``taper_sum``, ``tile_col_inc``, ``seed_row_inc``),
and over the south row of SRAMs those of the FIFO, the decoder and the
taper table. Both regions are short of tracks. The spine's own cells (the
row seeds and lane bus registers, 4,830 cells) take the same Metal2 to
Metal4 tracks as the 312 nets that pass through it, and the south strip
held its cells at 72.5% where the previous outline held them at 59%.

Attempt 2: the widest core within the goal
------------------------------------------

Same height, with the core as wide as the goal allows (2,635.68 um, die
2,654.88 x 1,054.62 um, 2,799,890 um2), which gives the spine 12 um more
(183.52 um). The south strip is unchanged::

    top: own cells 322557 um2 over 2739789 um2 of core less 1959079 um2 of macros, utilization 41.3%
    Total           683885        345465           50.52%             7 /  7 / 5691
    top: global route overflow in spine: 547
    top: global route overflow in south strip: 252
    top: global route overflow in SRAM block: 2868
    top: global route overflow in tiles: 1866

Twelve micrometres of spine halved the overflow, and the south strip and
the spine still spill over the macros.

What the goal leaves
--------------------

The previous outline shows what each region needs. Its spine (222.4 um,
the cells at about 38%) and its south strip (149.40 um, cells at 59%)
routed with one overflowed edge. A spine of at least 210 um (the cells at
40%) and a south strip of about 145 um (cells at 60%) need a die of at
least (916.56 + 145 + 15.12) x (1,628.96 + 210 + 759.84 + 63.36 + 19.2) =
1,076.7 x 2,681.4 um, about 2,887,000 um2, beyond the 2,800,000 um2 goal.
The SRAM block's 1,628.96 x 916.56 um is fixed by the macros, the 60 um
chimney and the channels, and neither the height nor the width can give
the other what it needs. The goal is therefore listed pending.

Attempt 3: the outline from the measured needs
----------------------------------------------

The floorplan script now derives both sizes from these measurements. The
south strip holds its cells at 60% after the scan swap, the core takes the
SRAM block and the strip in whole rows, and the tiles share the remaining
rows as channels. The spine is sized for its nets and for its cells at 40%,
and the die is 2.5 times its height, with the spine taking the rest.

That gives a die of 2,693.28 x 1,077.30 um (2,901,471 um2), a 145.62 um
south strip, five-row (18.90 um) tile channels and a 223.36 um spine::

    top: die 2693.28 x 1077.30 um (2.50:1), core 2674.08 x 1062.18 um
    top: south strip 145.62 um high, needs 144.51 um
    top: spine 223.36 um, needs 209.76 um (312 nets 149.8 um, cells 209.4 um)
    top: own cells 320477 um2 over 2840354 um2 of core less 1959079 um2 of macros, utilization 36.4%
    Total           771148        293448           38.05%             1 /  1 / 13

The first placement left 13 edges of overflow, most of them in the 11 um
strip under tile 0 where the test ports stood. With the derated tile views
(see the clock tree record) the next placement read 268 edges and the
global route stage stopped at 115, 34 of them in that strip, so the test
ports moved below the spine and the aligner column (commit 397f1ce). The
placement after that read 2 edges, global route 0, and the detailed route
finished with no violations.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - attempt 1
     - attempt 2
     - attempt 3
   * - die (um2)
     - 2,787,234
     - 2,799,890
     - 2,901,471
   * - placed utilization
     - 42.1%
     - 41.3%
     - 36.4%
   * - placement global route overflow
     - 10,806
     - 5,691
     - 2
   * - routed utilization
     - not routed
     - not routed
     - 43.5%

Attempt 3 is kept. Its die is 3.6% over the goal and its routed utilization
8.5 points under 52%, and both stand pending with these figures. What
limits them is the SRAM block's fixed size beside the tracks that the
spine and the south strip need.

What was not tried
------------------

Moving the lane bus registers (256 flip-flops and their gates, about 19,500
um2 with growth) from the spine into the east ends of the SRAM channels
would leave the spine its row seeds only and narrow its need from 209.8 um
to about 163 um, set by the cells at 40%. A die within the goal at that
width (2,633.3 um) may then be at most 1,063.3 um high, a 277-row core,
which leaves the south strip 130.5 um and its cells at about 67%. That lies
between the 60% that routed and the 72.5% that overflowed by some 300 edges
in attempt 1, and the east SRAM column's pin field would hold the bus
registers at about 57%. Every other region is fixed by the macros or by
routing already measured, so this was judged too narrow to run, and no
layout rests on it.
