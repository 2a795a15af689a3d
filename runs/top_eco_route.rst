Top level, metal-only ECO route
===============================

A metal-only ECO on ``bsc_top`` rewires spare cells that already stand in
the routed layout. Only the nets whose pins change may get new wires, and
every other wire must stay as it is, since the top's clock tree is
balanced by hand and had 0.032 ns of hold margin at sign-off. This record
gives the held ECO route that we wrote for that, what it did on a sample
change, and what the stock incremental route did on the same change.

How the held route works
------------------------

``flow/top/eco_route.sh ODB DEF NETS FOLDER`` takes the routed top after
the connection changes (its .odb and DEF) and the list of touched nets,
and writes ``eco_route.odb`` and ``eco_route.def`` into ``FOLDER``. Every
OpenROAD session runs on 4 threads. The steps are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - step
     - what it does
   * - hold
     - ``eco_def.py hold`` writes a scratch DEF in which every untouched
       net is a special net whose wiring is its exact shapes, and the
       touched nets have no wiring
   * - route
     - ``eco_route.tcl`` reads that DEF, routes the touched nets (global
       route, jumper-only antenna repair, ``detailed_route``) and writes
       the routed scratch DEF
   * - splice
     - ``eco_def.py splice`` puts the touched nets' new wiring into the
       input DEF
   * - apply
     - ``eco_route_apply.tcl`` reads the input .odb, replaces the touched
       nets' wires with those of the spliced DEF, runs ``check_antennas``
       on the whole top and writes the outputs
   * - check
     - ``eco_def.py check`` compares the output DEF with the input net by
       net (connections, every segment, via and patch), and compares the
       cells, their places, the top's pins, the power nets and the
       blockages; it traces each touched net from pin to pin, and measures
       the touched nets' metal against the clock nets' rule spacing
       (0.42 um on Metal2 to Metal5)

Any difference, open pin, router violation or antenna violation fails
the stage. Fill cells stay as they are.

Two things in the router needed care. It reads a special wire as a centre
line with half its width added at both ends, so shapes given at their
true size came out 0.1 um longer. With them, a first run left three
Metal2 spacing violations against held wires that were really 0.28 um
away, and spent 28 minutes in stubborn-tile rounds on them. The hold step
now shortens each path by that much. The clock nets also lose their
non-default rule once they are special, and the router then kept only
0.21 um from them: the check found 40 touched shapes between 0.215 and
0.33 um from a clock net. Each ruled shape of a held net now carries a
margin of the rule's spacing less the layer's own, and the check found
none after that.

Sample change
-------------

The release database has no spare cells yet, so
``tests/cases/eco_route_sample.tcl`` makes a stand-in from the release
1.1 top (``6_final.odb``): in each cell of a 4 x 4 grid over the die, the
input pin nearest the centre moves to another net with a pin about 35 um
away, and one input on a tie cell's net moves too. The database was the
release 1.1 top of the main build (17,941 nets), which that build has
since replaced with a newer top (18,081 nets). That gave 15 moved pins
and 30 touched nets, none of them a clock net. The tie cell's net is
left with its driver alone and gets no wire.

Results
-------

Both variants ran on the same sample at 4 threads, with another 8-thread
OpenROAD run on the machine at the same time (load about 8.5), so the
times are generous.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - variant
     - untouched nets changed
     - router violations
     - antenna violations
     - wall time
   * - held route, b640aa2
     - 0 of 17,911
     - 0
     - 0
     - 89 s, all five steps
   * - plain incremental route
     - 207 of 17,911, 170 of them clock nets
     - 0
     - 0
     - 305 s, one session

The plain variant is ``flow/top/eco_route_plain.tcl``:
``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
touched net, ``global_route -end_incremental`` and ``detailed_route`` on
the whole database. Its moved nets differ from the input in 2,943
statements (1,666 segments, 1,098 vias, 179 patches); the first clock
trunk in the list, ``clknet_0_clock_trunk_net_10``, lost a Metal3 segment
and two vias and gained a Metal2 segment in their place. The tie cell's
lone pin stopped its router with DRT-0222 until the pin was taken off the
net for the route. Two runs of the held route wrote the same DEF byte for
byte. The held route's check read::

    eco_def: COMPONENTS, 115669 entries compared
    eco_def: 17911 untouched nets compared, 0 changed
    eco_def: 30 touched nets checked, 0 not fully joined
    eco_def: 0 touched shapes closer to a net with a non-default rule than its spacing
    eco_def: pass

``tests/cases/eco_route_moved_wire.sh`` moves one Metal2 segment of an
untouched net by one track. Run on the newer top's DEF, the check fails
on it::

    eco_def: net aligner_index\[0\]: wiring changed
    eco_def: FAIL, 1 differences

Antennas
--------

With 35 um moves no touched net came near the antenna ratio. A second
sample with 5 pins moved 400 um (``SAMPLE_GRID=2``,
``SAMPLE_REACH="300 400 500"``) tried the repair. On the guides,
``repair_antennas -jumper_only`` put in 2 jumpers for 2 nets. After
detailed routing one net was still over, with a Metal3 ratio of 484.87
against 200 at ``place6017/A``. On routed wires ``repair_antennas
-jumper_only`` reports that violation but places no jumper, so the stage
failed there, as it must. A ratio margin of 50% on the repair before
routing gave the same 2 jumpers and the same violation. No diode was
placed in either sample.

Not done
--------

- A long new connection that stays over the antenna ratio after routing
  has no repair yet. A jumper on the routed wire, or a second global
  route of that net with a ratio margin, is still to be tried.
- Timing was not run: the sample changes the logic, so its slack means
  nothing. A real ECO still needs the final report and sign-off on the
  patched database.
- No GDS was streamed from the output DEF. The flow's layer map finds its
  LEFs relative to the DEF, so the DEF must sit in the build folder of the
  top before the GDS step reads it.
- The held route was not tried with a real spare cell, nor with a
  touched net that reaches a tile or SRAM pin, nor on the .odb route from
  which the sign-off tool's notes report a crash.
- Held shapes whose short side is odd are given to the router 1 nm wider.
