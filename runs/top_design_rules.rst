Top level, antennas and design rules
====================================

The whole run of the top on commit adfaf65's layout failed on 10 nets over
the antenna ratio (worst ``read_address[3]`` on Metal2, 345 against 200)
and on 14 pins over the slew limit and 56 over the capacitance limit at the
slow corner. This record gives the cause and fix of each class.

Antennas
--------

The route stage ran one round of ``repair_antennas`` and detailed route,
and the global route stage's timing repair rerouted nets after that stage's
own antenna repair, so the detailed router started with about 35 nets over
the ratio. Each ECO round's reroute then added a few more that nothing
repaired. The route stage now puts jumpers and diodes in on the global
route before detailed routing, then repairs in rounds until
``check_antennas`` finds none (at most four), and each ECO round does the
same after its own detailed route (commit 25075d1). On the layout of commit
a6a440c the rounds read::

    route stage, on the global route:   Found 39 antenna violations.
                                        Found 9 antenna violations.
                                        Found 0 antenna violations.
    route stage, after detailed route:  Found 40 antenna violations.
    top: 0 router violations, 1 antenna rounds
    top: eco round 1, 2 antenna rounds
    top: eco round 2, 1 antenna rounds

and the whole run's antenna check passed. It notes that the tile's inputs
are not checked, since the tile's abstract has no ``ANTENNAGATEAREA``; a
``sg13g2_antennanp`` stands beside each of them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - adfaf65
     - a6a440c
   * - nets over the antenna ratio, whole run
     - 10
     - 0

Design rules
------------

The nets over their limits are long nets into the tiles and the SRAM
channels: the taper sums and ``tile_col_inc`` up the spine, the write bus
(``cal_entry``) into both channels, the SRAM data inputs, and the core
reset. ``repair_design`` runs on global-route parasitics at the global
route stage and on extracted parasitics in the first ECO round, but it
judges each net that it buffers on a straight-line estimate of the new
wires, and those nets must go round the SRAMs and up the spine. On the
layout of commit a6a440c the whole run read::

    fail slew/func/slow_1p08V_125C: 14 pins over; worst tile_antenna_1095/A 2.901 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 46 pins over; worst u_taper_table/taper_sum[22]$_DFF_PN0_/Q 754.5 fF (at most 600)

A scripted tree for the nets that cross the SRAM block through the chimney
was tried on a copy of the placed top. It took the crossing nets' largest
load from 571 fF to 338 fF at global route, but the whole design came out
worse (setup -4.10 ns against -1.64 ns after repair at global route, and
229 nets over the antenna ratio against 35), with a clock net into channel
A routed about 3,000 um where its half-perimeter is 604 um. The cause was
not found, and the tree is not part of the flow.

The ECO rounds now fix the nets on the extracted wires themselves (commit
414afe0). Each round reads ``report_check_types`` at the slow corner and
gives every net over a limit a stronger driver: a buffer driver becomes
``sg13g2_buf_16``, and any other driver gets a ``sg13g2_buf_16`` beside it
that takes over the net's loads, so that the one new wire is a short one.
On a copy of commit a6a440c's first ECO round, a second round with this
fix alone read::

    top: eco round 2, 52 nets over a design rule, 24 drivers sized up, 28 buffered
    top: eco round 2, 0 router violations

and the extracted layout then had no pin over the slew limit and 9 over
the capacitance limit (worst ``u_refresh_ctrl/active_bin[0]`` Q, 334 fF
against 300 fF), with setup +0.23 ns at the slow corner.

With the fix in both rounds, the rebuilt top (commit 414afe0, the same
placement) read::

    top: eco round 1, 98 nets over a design rule, 25 drivers sized up, 73 buffered
    top: eco round 2, 11 nets over a design rule, 5 drivers sized up, 6 buffered
    top: eco round 2, 0 antenna rounds
    top: eco round 2, 0 router violations

and the whole run's electrical check passed at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, slow corner
     - adfaf65
     - a6a440c
     - 414afe0
   * - pins over the slew limit
     - 14
     - 14
     - 0
   * - pins over the capacitance limit
     - 56
     - 46
     - 0
   * - setup slack after extraction
     - +0.052 ns
     - +0.185 ns
     - +0.068 ns

Setup came out 117 ps lower than on a6a440c's layout, with the worst path
now at the decoder's head register (``u_pkt_decoder/head_payload[27]``).
The clock tree changed between the two as well, and which change cost the
margin was not read. Setup still passes in every mode and corner.

The whole run of the top on that layout printed FAIL on the electrical
check only for its pending row, which nothing failed under any more. With
the row removed, a run of the two classes on its own output folder
(``signoff run signoff/bsc_top.toml --only electrical,antenna,goals``)
passed both checks (excerpt in ``runs/excerpts/top_classes.txt``); its
goals check could not run without the figures of the other checks, as a
partial run cannot.
