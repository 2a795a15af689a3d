Top level, spare cells (revision A of release 1.2)
===================================================

Release 1.1's top had no spare cells, so any change after its masks was a
new layout. Revision A of release 1.2 is the same design with spares, laid
out again by the flow of the commit that this record belongs to. Revision
B is then made from these spares as a metal-only change (see the record
of the revision B ECO).

What went in
------------

The stitch stage puts one spare ``sg13g2_sdfrbpq_1`` per cluster at the
cluster's site before the chains are ordered, so the 20 spare flip-flops
sit in the core chains and hang on ``core_clk``. After the clock tree the
spares stage puts 15 gates and their ties beside each flip-flop and holds
them with ``dont_touch``. The final stage counts them again on the routed
database::

    spares: region     tie sdfrbpq_1 inv_1 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 buf_2 buf_4 dlygate4sd3_1
    spares: decoder      6         1     2       2      2      1     1       1       1      1      1     1     1             1
    spares: refresh      6         1     2       2      2      1     1       1       1      1      1     1     1             1
    spares: south       36         6    12      12     12      6     6       6       6      6      6     6     6             6
    spares: channel     18         3     6       6      6      3     3       3       3      3      3     3     3             3
    spares: spine       48         8    16      16     16      8     8       8       8      8      8     8     8             8
    spares: aligner      6         1     2       2      2      1     1       1       1      1      1     1     1             1
    spares: 320 spare cells (4246 um2) and 120 ties, 1.98% of 16143 cells without ties and diodes

Every spare placed at the spares stage is still there after routing and
both ECO rounds. The decoder's cluster sits at 1,428 x 77 um inside the
decoder's box, and the refresh control's at the centre of its cells.

Two faults came out of the first layout with spares
---------------------------------------------------

The first run (the flow of e325d6f) routed clean, but its reports showed
two new kinds of fanout violation.

The south-east strip's tap group grew from 180 to 185 sinks with its five
spare flip-flops. The tree builder then made 24 leaf clusters, padded its
H-tree to 32 leaves and left out the buffers of the middle levels, so two
of its buffers drove 16 others::

    clkbuf_1_0_0_clock_trunk_net_7/X          8     16     -8 (VIOLATED)
    clkbuf_1_1_0_clock_trunk_net_7/X          8     16     -8 (VIOLATED)

The tree stage now clones every tree buffer with more than 8 loads beside
itself, on the same input, and shares the loads out by position, so that
every sink keeps its number of stages (``cts: 2 tree buffers cloned for
fanout``).

The route stage's antenna repair puts diodes on long nets, and each diode
counts as a load. Nets that repair had left at 8 loads went over, and
repair_design in the routed ECO split them without their diodes, so the
new buffers kept them (``fanout8168/X 8 14``, the aligner's valid). The
ECO now cuts every net over 8 loads, diodes included, by position into as
few groups as keep each driver at 8, and moves all groups but the nearest
behind a new ``sg13g2_buf_4`` (``top: eco round 1, 15 buffers for fanout
with diodes``).

The whole sign-off run of that first layout (with ``--record``, not kept)
passed every check but one, DRC included, and failed ``electrical`` on one
pin, 0.1 fF over its limit after fill::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_sram_feeder/_182_/X 300.1 fF (at most 300)

The ECO had passed that net at 299.9 fF. Its extraction now reads the slow
corner at 2% more capacitance than sign-off does, so that a net repaired
to its limit keeps a margin (round 1 then found 3 nets over, and round 2
one more).

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (2e14852)
     - revision A, release 1.2
   * - spare cells, ties
     - none
     - 320 (4,246 um2), 120
   * - routed utilization (floorplan check)
     - 43.3%
     - 43.9%
   * - antenna diodes, at tile pins
     - 699, 332
     - 777, 346
   * - global route: pins over a design rule before repair, rounds
     - 530, 2
     - 533, 3
   * - setup at global route, slow corner
     - -0.122 ns
     - +0.100 ns
   * - routed ECO, cells added or sized
     - 5
     - 29 (16 fanout buffers, 8 hold buffers, 3 drivers sized, 1 slew
       buffer, 1 more from the resizer's own repair)
   * - final stage estimate, setup and hold
     - +0.126 ns, +0.031 ns
     - +0.238 ns, +0.031 ns

The spares cost 0.6 points of utilization and no timing. The routed ECO
took 29 cells, above the ten or so that release 1.1's closure aimed at,
because 16 of them split nets that the route stage's diodes had taken over
8 loads. The cause sits before detailed routing, where repair leaves nets
at exactly the limit with no room for diodes; a fanout margin at the
global route stage would move those buffers there, and was not run.
