Antennas at the tile and SRAM edges (revision A laid out again)
==============================================================

The layout of commit 02c6722 passed sign-off's antenna check, which reads
the technology LEF's rules on the top's own wires and sees a tile or an
SRAM only through the gate and diffusion areas of its abstract. In the GDS,
with every metal and gate of the tiles and SRAMs, the gates behind many
tile inputs were over the kit's ratio of 200: the top's wire joins a tile
pin on Metal3, where the tile's own wire behind the pin adds to it, and
the kit's diode or driver protects a gate only from the metal layer that
joins them. This record covers the check written for that, the diodes that
fix it and the layout that carries them.

Check
-----

``flow/checks/antenna_gds.py`` runs the kit's antenna deck
(``rule_decks/antenna.drc``) on a GDS with three edits, each of which must
match once: the deck's flag of a diode anywhere on the net is dropped, and
each layer's ratio of a gate is taken as 0 where a diode joins the gate on
that layer's connectivity. It fails on any gate at or over a limit and on a
run that does not finish. On the top it takes about ten minutes (one
thread, 1.9 GB) and on the tile 80 s. ``tests/cases/antenna_gds_cases.py``
draws an inverter of the kit's library with 600 um of Metal2 on its input
and a diode that joins it on Metal2 (good) or only through Metal3 (bad).
The check passes the good case and fails the bad one::

    Ant.b_Metal2: 2 gates, worst 720.8 (antenna_case at 0.65, 0.59); ...
    FAIL antenna GDS: 2 gates over a ratio, 12 items in build/checks/cases/antenna_bad.gds

The kit's own deck reports no item on the bad case.

We rebuilt the layout of commit 02c6722 from its own commit, with the
same tile, and ran the check on it. Its routed ECO repeated the recorded
one (4 cells), so the rebuild is that layout::

    Ant.b_Metal3: 32 gates, worst 293.3 (bsc_top at 1915.26, 790.62); ... 262.5 (bsc_top at 1925.82, 821.02)
    Ant.b_Metal4: 58 gates, worst 293.3 (bsc_top at 1915.26, 790.62); ... 286.6 (bsc_top at 1940.7, 947.47)
    FAIL antenna GDS: 58 gates over a ratio, 264 items in .../build_old/top/6_final.gds

The 58 transistor gates belong to 29 cells: the input, hold or fanout
buffers behind 26 tile pins, two top cells on nets into tile pins
(``place6552`` and the scan input of ``u_refresh_ctrl/tile_col_inc[90]``),
and one multiplexer of the refresh control at 200.5 on a net of the top's
alone. Thirteen nets are over 220, among them tile 2's ``seed[93]`` (293.3
on Metal3), tile 3's ``temperature[6]`` (286.6 on Metal4) and
``cal_data[24]`` (262.5 on Metal3). No SRAM input and no gate behind a tile
output is over the limit on that layout.

Diodes
------

The antenna stage of the top (``flow/top/antenna.tcl``, before global
route) now places:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - where
     - diodes
     - placed
   * - beside every tile input, the clock included (281 a tile)
     - 1,124
     - against the tile's west edge, legalized
   * - beside every top gate that a tile output drives
     - 356
     - on the gate, legalized
   * - beside every SRAM input with a logic driver (141 a macro)
     - 1,128
     - against the macro's pin edge, legalized

A tied SRAM input (1,144) has its own tie cell 2 um from the pin and gets
none. The diodes are legalized with every other cell locked, within 80 um
across and 20 um up or down; 6 found no site within 40 x 8 um. A tile
diode lies 11.5 um from its pin at the median (42.1 um at most), an SRAM
diode 9.4 um (35.0 um). Each diode counts as a load against the kit's
fanout limit of 8, and 111 nets went over it, most of them the SRAM mask
nets, which repair had left at 8 pins a buffer. Their loads are split
behind 212 new ``sg13g2_buf_4``, each diode staying with its pin. The
route stages then repair what the wires still need, as before: the final
layout has 2,843 diodes (638 before), 1,492 of them on nets into tile pins.

The first layout with these diodes (top flow of commit 8ad92f8) still
failed the check on one net::

    Ant.b_Metal3: 2 gates, worst 224.6 (bsc_top at 1874.94, 764.32); 224.6 (bsc_top at 1874.94, 765.9)
    FAIL antenna GDS: 2 gates over a ratio, 10 items in build/top/6_final.gds

That is the input buffer behind tile 2's ``col_inc[57]``, 64 um from its
pin inside the tile. The router had joined the diode beside that pin
through a Metal4 jog, so on Metal3 the pin carried 112 um of the top's
Metal3 with no diode. The top's antenna check reads this correctly for
the top's metal (137.9 at the pin on Metal3, no diffusion joined), and the
tile's wire adds 86.7. A stage in ``low_nets`` now reads the top's check
on every net into a tile input and routes again, on Metal2 and Metal3
alone, each net whose Metal3 at a tile pin joins no diode or driver and
reads over 100 there (flow of commit acd3bb8)::

    top: 1 of 947 nets into tile inputs join no diode or driver on Metal3 at a tile pin over 100.0
    top:   diode_fanout_net_130 at u_tile\[2\]/col_inc[57] Metal3, 137.91
    eco route: 0 router violations, 0 nets over the antenna ratio, 0 antenna rounds
    eco_def: 18854 untouched nets compared, 0 changed
    top: 0 of 947 nets into tile inputs join no diode or driver on Metal3 at a tile pin over 100.0

The bound of 100 was first read from the gates at the tile's west edge.
The strict deck with its metal limit lowered to 60, run once by hand on
the tile's GDS and matched afterwards to every gate that a tile input
drives, gives the tile's own share behind an input on Metal3 as under 100
for all but four inputs and 144.7, 122.9, 100.4 and 100.3 behind
``temperature[6]``, ``temperature[5]``, ``seed[93]`` and ``cal_data[24]``
(the reset, scan enable and clock trees inside the tile stay under 90).
So the bound does not cover every pin, and a new route can leave a fault
there that only the GDS check shows. On this layout the GDS check finds
none, and a bound of 55 would take three more nets (``col_inc[20]``,
``col_inc[93]``, ``seed[86]``, at 59.5 to 86.7), none of them behind those
four inputs. A bound for each pin from the tile's own figures was not
built. That run of the deck is not part of the flow. 133 of the 947 nets
have no diode or driver joined on Metal3 at some tile pin, and routing all
of them on Metal2 and Metal3 left 258 router violations, so only those
over the bound are taken.

Two other ways were tried and dropped. A diode beside each gate that a
tile input drives, inside the tile (291 diodes), overflowed the tile's
global route by 122 edges, 90 of them on Metal3 beside the west pins,
which the tile's layer adjustments already hold at their limit. OpenROAD's
antenna check ignores ``ANTENNAPARTIALMETALAREA`` on a macro pin (30 um2
added to tile 2's ``col_inc[57]`` left its Metal3 ratio at 137.91), so the
tile's wire cannot be given to the top's repair through the abstract.

Layout
------

Revision A was laid out from an empty ``build/`` by the top flow of
commit 8ad92f8 and then from ``low_nets`` on by that of commit acd3bb8,
and its views are those of commit 5ba7455. The tile is unchanged, rebuilt
from an empty build with its whole run equal to its record (SIGNOFF PASS,
29 passed, +0.275 and +0.059 ns, 10.513 mW).

Revision B's ECO needed four mappings on this layout. The first used the
spares of the last layout, but a clock leaf of the taper table now covers
the pin of ``spare_south_2_or2_1_0`` (a router short). The second took the
next OR2 967 um from the decoder's buffer, and the third, with that one
set aside, an AND2 on ``armed`` whose new Metal3 run the ECO route could not
jump (400 and 250 against 200). The ECO's attempts now set aside a spare
whose input stays over the ratio, as they already did for a short (commit
99c37ff), and the fourth mapping routed clean: 12 spares, 2 pins moved,
31 nets, 0 router violations, 18,836 held nets unchanged.

The figures of commit 02c6722's layout are its records (commit 565ccea),
which its rebuild here repeats at the routed ECO; those of this layout come
from the whole ``--record`` runs and the own checks on this build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - commit 02c6722's layout
     - this layout
   * - antennas of the GDS (own check), revision A
     - 58 gates over 200, worst 293.3 on Metal3
     - none over, and none in revision B or the tile
   * - antenna diodes
     - 638
     - 2,843, 1,492 of them on nets into tile pins
   * - setup after the global route's repair
     - +0.021 ns
     - +0.109 ns
   * - routed ECO
     - 4 cells
     - 6 cells (1 sized, 2 drive buffers, 2 fanout buffers, 1 hold buffer)
   * - revision A's whole run
     - SIGNOFF OPEN, 30 passed
     - SIGNOFF OPEN, 30 passed, die-area goal open
   * - revision A setup, hold
     - +0.178 ns, +0.038 ns
     - +0.209 ns, +0.036 ns
   * - revision A power (typical)
     - 78.072 mW
     - 78.092 mW
   * - revision B's whole run
     - SIGNOFF OPEN, 31 passed
     - SIGNOFF OPEN, 31 passed, die-area goal open
   * - revision B setup, hold, power
     - +0.184 ns, +0.038 ns, 78.076 mW
     - +0.209 ns, +0.036 ns, 78.097 mW
   * - revision B spares and nets
     - 10 spares, 27 nets
     - 12 spares, 31 nets, ``frozen`` passed (31 nets rerouted, no cell added, moved, resized or removed)
   * - flat timing, setup and hold (A, B)
     - +0.178 and +0.184 ns, +0.041 ns
     - +0.202 ns both, +0.038 and +0.036 ns
   * - flat ``core_clk`` spread, latest arrival (A, B, slow)
     - 0.412 and 0.421 ns, 3.788 and 3.797 ns
     - 0.321 and 0.326 ns, 3.801 and 3.806 ns
   * - top utilization after routing
     - 43.2%
     - 44.8%
   * - spare access (own check)
     - 1 of 320 covered
     - 2 of 320 covered, both spare flip-flops' Q (pending)

The diodes and their buffers add about 14,200 um2 (cell area 394,761 um2, was 380,570), so the utilization
rises by 1.6 points, and about 0.02 mW. The setup margin grows at global
route and at sign-off, which we did not trace to a cause. The register of
``code_data[249]`` also drives the scan input of the next register of its
chain in lane 3's feeder, across the die, and in this layout that wire has
no repair buffer (289 fF, a 1.8 ns edge at the slow corner), so its
clock-to-output arc in the views is 1.34 ns longer. It is within every
limit of the sign-off, and it was left as it is.

Not run: the kit's deck was not run with the diode flag kept on this
layout, and no clean ``make signoff`` was run.
