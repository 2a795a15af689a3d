Power recovery (release 1.3 layouts)
====================================

Release 1.2 was never worked for power. Its breakdown (see the record of
the power breakdown) put 22% of the tile and 15% of the block in clock
tree buffers, almost all ``sg13g2_buf_8``, and 4.78 mW of the block in SRAM
input pins that only an access needs. This record covers the levers that
were tried, what was kept, and the two items of release 1.2 that the new
layout fixes. Trial figures at global route are estimates: typical
Liberty, global-route parasitics and release 1.2's activity, which has no
entry for a new cell.

Feeder inputs
-------------

Each half of a feeder now holds its address, data and mask registers while
the half is idle. The first version loaded them through enable
multiplexers. Synthesis then gave the feeders about 6,100 um2 more, the
floorplan widened each SRAM channel from 75.60 to 83.16 um and the die
grew to 2,731.20 x 1,092.42 um. The version kept uses two clock gates a
half (address, and data with mask), so the channels stay at 75.60 um
(42,127 um2 each) and the die at 2,693.28 x 1,077.30 um. An RTL count of
pin toggles on the top bench gives 0.57 mW of SRAM input-pin power in
place of 4.73 mW (estimate).

The new gates sit on the channels' gate taps beside the capture gates, and
the builder gave the address registers behind them a shallower tree: at
the tree stage they arrived 0.34 to 0.44 ns ahead of the capture
registers and the slow-corner spread over both levels was 0.509 ns
against the budget of 0.52. The tree stage now puts delay buffers in
front of a gate whose registers are 0.2 ns or more early against the
latest gate on its tap.

.. list-table:: Tree stage with the new feeder (slow corner)
   :header-rows: 1

   * - tree
     - gates chained
     - spread
     - latest arrival
     - own cells at global route
   * - no chains
     - 0
     - 0.509 ns
     - 3.406 ns
     - 25.50 mW
   * - every early gate
     - 81
     - 0.206 ns
     - 3.447 ns
     - not read
   * - gates 0.2 ns or more early (kept)
     - 16
     - 0.281 ns
     - 3.483 ns
     - 25.76 mW

Top clock tree
--------------

On release 1.2's netlist the branch balance moved from extra ``buf_8``
stages to chains of ``buf_2`` ahead of the leaf, and the 750 tree buffers
that drive only register clock pins went to ``buf_4``. Repeaters every
300 um left two trunk nets at 1.0 to 1.3 pF after global route, so the
trunk keeps its 150 um step. A tree all on ``buf_4`` took the slow spread
to 0.487 ns and the SRAM input hold at the fast corner to 0.024 ns before
repair, and was dropped.

.. list-table:: Release 1.2's netlist, top's own cells at the typical corner
   :header-rows: 1

   * - figure
     - release 1.2
     - new tree
   * - clock group at global route
     - 14.26 mW
     - 10.15 mW
   * - own cells at global route
     - 30.57 mW
     - 26.46 mW
   * - spread at the tree, slow / fast
     - 0.453 / 0.150 ns
     - 0.279 / 0.130 ns
   * - core_clk setup at global route, endpoints within 0.1 / 0.3 ns
     - +0.090 ns, 1 / 6
     - +0.170 ns, 0 / 4
   * - revision B's 65 registers, setup / hold
     - 1.421 / 0.274 ns
     - 1.086 / 0.277 ns

Tile clock tree and sizing
--------------------------

The tile's tree builder keeps ``buf_8`` everywhere, because a smaller
buffer on an inner level moved the insertion of the timing views by 0.1
to 0.3 ns, out of the 1.08 to 1.18 ns window to which the top balances.
The global-route stage instead sizes the 122 leaf buffers that drive only
clock pins: a leaf of up to six pins with an edge under 48 ps becomes
``buf_2`` (56 of them), every other leaf ``buf_4``, and the branch to the
late gates ``u_gate_t3`` and ``u_gate_t4`` gets ``buf_16``. The scan
enable and reset trees are sized up where an edge is over 0.4 ns, since
one ``buf_1`` on 204 fF cost 0.1 ns of setup on ``scan_en`` between global
route and sign-off. Power recovery then runs on the fitted wire RC with
0.1 ns of setup margin and 15% on slew and capacitance.

.. list-table:: Tile trials from release 1.2's tree, 4 threads, sign-off timing and power
   :header-rows: 1

   * - figure
     - release 1.2
     - leaves on buf_4
     - light leaves on buf_2 (kept)
   * - power
     - 11.28 mW
     - 10.64 mW
     - 10.51 mW
   * - clock
     - 2.56 mW
     - 1.98 mW
     - 1.86 mW
   * - setup, slow
     - +0.014 ns
     - +0.221 ns
     - +0.275 ns
   * - hold, fast
     - +0.073 ns
     - +0.062 ns
     - +0.059 ns
   * - insertion of the views, slow
     - 1.093 to 1.182 ns
     - 1.120 to 1.175 ns
     - 1.107 to 1.177 ns
   * - earliest register against the mean, slow
     - -0.043 ns
     - -0.027 ns
     - -0.039 ns
   * - endpoints within 0.1 / 0.3 ns
     - 26 / 97
     - 0 / 3
     - 0 / 2

Every leaf on ``buf_2`` gave 10.50 mW but took the slow insertion to
1.195 ns. Power recovery alone gave 0.04 mW (223 cells resized). In the
top a recovery trial resized 937 cells, gave 30.58 against 30.57 mW and
read -0.800 ns of setup after its design-rule round, so the top does not
downsize.

Shallow tile tree (trial)
-------------------------

The tile's tree was rebuilt on ``buf_4`` at the least depth, in a clone
of the flow that was not landed (4 threads). The builder runs without repeaters, and each
gate's root then drives groups of at most eight leaves, so that every
register sits three buffers below its gate. The builder's inner levels,
its trunk buffers and its balance buffer ahead of ``u_gate_t0`` and
``u_gate_t1`` are removed. One ``buf_2`` beside the trunk buffer makes up
the insertion. At global route a leaf of up to six pins on at most 35 fF
goes on ``buf_2``. The tree has 153 buffers (63 ``buf_2``, 89 ``buf_4``,
one ``buf_8``) in place of 191. Both layouts were judged by whole sign-off
runs, this one without ``--record``.

.. list-table:: Release 1.3 tile against the shallow tree
   :header-rows: 1

   * - figure
     - release 1.3
     - shallow tree
   * - power at global route (estimate)
     - 10.731 mW
     - 10.089 mW
   * - power, sign-off
     - 10.513 mW
     - 9.863 mW
   * - tree buffers / flip-flop clock pins
     - 1.836 / 2.824 mW
     - 1.247 / 2.823 mW
   * - combinational
     - 2.414 mW
     - 2.357 mW
   * - setup, slow / hold, fast
     - +0.275 / +0.059 ns
     - +0.287 / +0.057 ns
   * - insertion of the views, slow
     - 1.107 to 1.177 ns
     - 1.059 to 1.161 ns
   * - insertion of the views, fast
     - 0.474 to 0.511 ns
     - 0.433 to 0.490 ns
   * - earliest register against the mean, slow
     - -0.039 ns
     - -0.045 ns
   * - utilization, final
     - 57.5%
     - 56.5%

The estimate at global route read the slow insertion 0.13 ns later than
the views did, against 0.07 ns for the release's tree, so the window was
missed on the routed tile. The earliest registers are those of
``u_gate_t0`` (1.059 ns). The tree does not yet meet its limits: the slow
insertion and the earliest register are outside them, and the final utilization
fails the floorplan check (target 58% within 1 point), because the smaller
tree takes 1,770 um2 less. Its fast insertion, 0.433 to 0.490 ns, also
falls below the 0.47 to 0.51 ns that the specification gives the top.
Sign-off passed every check but ``record``, whose power figure differs
from the recorded one.

With the group buffers of ``u_gate_t0`` and ``u_gate_t1`` swapped to
``buf_2`` on the routed tile and timed on its extracted wires, the slow
insertion read 1.081 to 1.161 ns and the earliest register -0.031 ns. That
swap was not routed or signed off.

This third lever is the only one that reaches the tile's target, but the
tile cannot take it in this release. Besides the swap, it needs the tile's
width derived again at 58% and the top laid out again on the narrower
tile (the die stays, and the spine takes the width), then revision B and
both sign-offs again. The tile's power therefore stays pending at
10.513 mW, with 9.863 mW as the best figure of a trial.

Spares and fanout
-----------------

The spares stage now legalizes the spare gates and ties with every other
cell locked, within 100 x 20 um, and stops if any cell of the tree stage
has moved, turned or gone (the case ``spares_moved_cell.sh`` shifts one
cell by a site and sees the stage stop). The route stage repairs antennas
on the global route in a session of its own, with 20% margin on the
ratios, and splits every net that its diodes take over 8 loads into
groups of at most 7 behind ``buf_4`` before detailed routing.

A trial of both on release 1.2's tree (4 threads) split 8 nets before
detailed routing, and the routed ECO's first round still split 12 nets
(14 buffers) and sized one driver. Those nets had no diode on the global
route and took 3 to 9 diodes in the antenna rounds after detailed
routing, so a margin before routing does not reach them.

The layouts
-----------

The tile was laid out again by the flow of commit 6ae388d and the top's
revision A by that of commit 820e426, in one build at 8 threads. Both were
judged by whole runs with ``--record``. The route with spare keep-outs
(section Spare keep-outs) later replaced this revision A, and was itself
replaced by the route that also takes off the diodes that the final wires
do not need (section Diodes that the final wires do not need). That last
revision A reads 77.782 mW, setup +0.307 ns, hold +0.048 ns, a flat spread
of 0.457 ns and 42.8% routed utilization (commit d8b8a22).

.. list-table:: Release 1.2 against the new layouts
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 layouts
   * - tile power
     - 11.280 mW
     - 10.513 mW
   * - tile setup / hold
     - +0.014 / +0.073 ns
     - +0.275 / +0.059 ns
   * - tile utilization
     - 58.2%
     - 57.5%
   * - block power
     - 91.470 mW
     - 77.798 mW
   * - top setup / hold (sign-off)
     - +0.238 / +0.031 ns
     - +0.258 / +0.046 ns
   * - flat spread, slow corner
     - 0.548 ns
     - 0.470 ns
   * - spread at the tree stage, slow corner
     - 0.453 ns
     - 0.331 ns
   * - routed ECO of revision A
     - 29 cells
     - 21 cells
   * - top utilization, routed
     - 43.9%
     - 42.8%

The spares stage moved none of the 16,798 cells of the tree stage, and its
farthest gate sits 64.7 um from its flip-flop. The route stage split 3 nets
before detailed routing, and 14 nets were still over 8 loads after its
antenna rounds. The routed ECO then added 16 fanout buffers, sized 3
drivers and added 1 slew and 1 hold buffer::

    top: eco round 1, by class: sized 3, other 1, eco_fanout 15, hold 1
    top: eco round 2, by class: eco_fanout 1

Revision B on the new revision A
--------------------------------

Revision A itself leaves revision B more room than before: at the 65
registers whose logic the patch changes, read on the final databases with
their extracted parasitics, setup is +1.128 ns (release 1.2: +0.764 ns)
and hold +0.265 ns (+0.266 ns). The logic patch came out as in release 1.2
(9 gates, 2 moved pins, one gate bypassed). The first routing attempt, on the decoder's cluster,
left 8 shorts on Metal2, each between a wire of revision A and the access
to a spare's pin. The stage sets such spares aside and maps again; it was
raised from four attempts to eight, and the seventh routed clean with 14
spares and 37 touched nets (18,190 untouched nets unchanged). Those spares
lie 200 to 250 um from the decoder, and the final stage read::

    revb: slow setup, -0.980 ns to u_pkt_decoder/head_payload[28]$_DFFE_PN0P_/D

A whole sign-off run of that revision B (without ``--record``) failed
``slack`` on the same path (26 of 9,505 endpoints) and ``frozen`` on one
change above Metal4: the ECO took out the old wire of the touched net
``fabric_rst_synced_n`` with a Via4 that joined it to Metal5::

    fail layer/Via4: 1 changes: fabric_rst_synced_n (Via4_YX gone from 784.8 23.52)

Its function checks, ``rtl``, ``power`` and ``ir`` errored, because the
patched sources had been moved out of the build folder by hand before the
run, and its views were not committed, so ``rebuilt`` failed too. It was
not run again.

In release 1.2 the spares were legalized with every cell movable, which
cleared room around each cluster. Legalized among locked cells, they take
the free sites of a dense region and revision A's router runs over their
pins. A script that reads revision A's DEF (``flow/top/eco_pin_access.py``)
finds a covered pin on 97 of the 320 spares, six of them in the decoder's
cluster. It is not yet part of the flow. The fix is in revision A: its
route must leave the spares' pins reachable, and revision A and B must be
made again before release 1.3.

A first try at that fix, in a clone of this build and not in the flow,
put a Metal2 keep-out over each of the 320 open spare outputs (the pin's
box widened by 0.2 um) for the detailed route and took it away after the
antenna rounds. The detailed route did not converge: 656 violations after
its sixth iteration, where revision A's own route had 21, so it was
stopped after an hour and nothing was measured. Its violation report at
the fifth iteration shows why: 316 of its 319 shorts and 315 of its 368
spacing violations lie between a keep-out and the tie net of the same
spare's inputs, because the widened box also covered the inputs' only
Via1 places.

Spare keep-outs
---------------

Revision A's route now holds one Metal2 column over each of the 300 spare
gates' outputs (``flow/top/spare_keepouts.tcl``, flip-flops and ties
aside). The column is one wire wide and runs over the cell's height less
0.2 um at each end, on the track that crosses the output's Metal1 shape,
or where no track crosses it far enough inside at the place nearest a
track. That is the case for all 40 ``nor2_1`` gates, whose only output
shapes that a track crosses lie beside an input. It must leave every input of the same gate one
Via1 place at least 0.41 um away, a pad and a spacing clear. The route
stage adds the keep-outs after the global route, they stay through the
antenna rounds and both routed ECO rounds, and the final stage takes them
away again and stops unless it finds exactly one a gate.

The top was routed again from the same global route by the flow of
commit 6886bb8 at 8 threads::

    top: 300 spare outputs hold a Metal2 track (40 of them off the track grid)
    top: 9 nets over 8 loads with their diodes after routing
    top: 0 router violations, 4 antenna rounds
    top: eco round 1, by class: sized 5, other 1, eco_drive 1, eco_fanout 10
    top: 300 spare keep-outs taken away

The detailed route reached 0 violations after 10 iterations, against 16
for the route without keep-outs, and its four antenna rounds left no
violation.
The spare access check (``make check-spare-access``, the same script with
``--check``) reads the final DEF and finds a covered pin on none of the 320
spares. On release 1.3's first route it finds 82. Its first version
counted only Via1 places on a track, and it then listed 12 ``nor2_1``
gates of the new route whose keep-out sits off the track. The router's pin
access takes such places too, so the check now counts the place nearest a
track on a shape that no track crosses far enough inside. Its case
(``tests/cases/spare_access_covered.sh``) adds a net whose Metal2 wires run
along every track over one spare gate, and the check fails and names it.

.. list-table:: Revision A's route, without and with the keep-outs
   :header-rows: 1

   * - figure
     - first route of release 1.3
     - route with keep-outs
   * - detailed route, iterations to 0 violations
     - 16
     - 10
   * - nets over 8 loads after the antenna rounds
     - 14
     - 9
   * - routed ECO
     - 21 cells
     - 17 cells
   * - spares with a covered pin
     - 82 of 320
     - 0 of 320

The routed ECO still misses its target of about ten cells. Its first
round gave 10 fanout buffers for nets that the later antenna rounds took
over 8 loads, sized 5 drivers, and added one drive buffer and one buffer
of the resizer's own.

Diodes that the final wires do not need
---------------------------------------

The nine nets that the route with keep-outs left over 8 loads were mostly
not nets at the limit. Five of them had 4 to 6 loads before detailed
routing and gained 4 to 12 diodes in the four antenna rounds (a feeder's
``entry[5]`` net went from 4 loads to 16), and the other four were at 8
and gained one diode each. With the rounds' diodes taken off, the final
wires of 8 of the 9 nets were clear of violations. A round routes its nets
again, and the new wires often no longer have the violation for which the
round before had placed its diodes.

The route stage (``flow/top/route.tcl``) now takes those diodes off again
before the routed ECO. On each net over 8 loads it disconnects the diodes
of the rounds one at a time and leaves a diode off when ``check_antennas``
finds the net clear without it, until the net is back at 8 loads. The nets
that it changed are routed again, and at most two more rounds repair what
the new wires leave. Tried on a copy of the routed database of the route
with keep-outs, it took 24 of the 40 diodes of the rounds off 8 nets.
After the reroute, one more round put a diode back on ``seed_row_inc[12]``
and one on a neighbouring net, so 2 nets stayed over 8: that one and
``net8164``, whose single diode is needed.

Two faults of the tools came up on the way. ``repair_antennas`` numbers its
diodes from the first free ``ANTENNA_`` name that it finds in its session
and counts on from there, so after a removal its second diode takes a name
that exists and the tool stops on a null instance (``Signal 11`` in
``setDiodeLoc``, in a session opened on the cleaned database). The
detailed router keeps instances by name from one run to the next, so a
diode renamed before its run stopped the first route of the new stage
(``DRT-0297``, commit e1d3141). The names are now closed up once the
session's last detailed route has run.

The top was routed again by the flow of commit d8b8a22 at 8 threads, from
the same global route::

    top: 24 diodes of the rounds not needed on 8 nets over 8 loads
    top: 2 nets over 8 loads with their diodes after routing
    top: 0 router violations, 5 antenna rounds

The ECO's first round then changed 9 cells, the second none::

    top: eco round 1, 7 nets over a design rule, 5 drivers sized up, 2 buffered
    top: eco round 1, 2 buffers for fanout with diodes
    top: eco round 1, 9 cells added or resized
    top: eco round 1, by class: sized 5, eco_fanout 2, eco_drive 1, other 1

The cell classed as other is the second drive buffer, which
``insert_buffer`` named ``u_pkt_fifo/eco_drive_1_09291`` inside the FIFO's
hierarchy. The round's own antenna repair added 2 diodes, which the count
leaves out as it did before.

.. list-table:: Revision A's routed ECO
   :header-rows: 1

   * - figure
     - route with keep-outs (commit 6886bb8)
     - with the rounds' surplus diodes taken off (commit d8b8a22)
   * - diodes of the rounds taken off again
     - none
     - 24 on 8 nets
   * - nets over 8 loads after the antenna rounds
     - 9
     - 2
   * - routed ECO, cells
     - 17
     - 9
   * - fanout buffers
     - 10
     - 2
   * - drivers sized
     - 5
     - 5
   * - drive buffers
     - 2
     - 2

The design-rule repairs are those of the route before: four ``buf_2``
drivers of SRAM data inputs whose extracted slew was up to 5% over the
macro's limit and a ``buf_8`` whose net's slew at two of its diodes was 2%
over were sized to ``buf_16``, and a FIFO net and a decoder register's
output at 0.308 and 0.302 pF against 0.300 pF took a drive buffer each.

Revision A's whole run with ``--record`` reads SIGNOFF OPEN, 30 passed,
with the die-area goal open as before. Setup is +0.307 ns against +0.360
ns, its worst path now running from the decoder's ``request_element[1]``
to the enable of a taper-table column clock gate
(``u_taper_table/g_entry[11].u_col_gate``), hold +0.048 ns as before,
77.782 mW, and the flat spread 0.457 ns. The spare access check finds no
covered spare pin. The clean ``make signoff`` of release 1.3 made the same
layout (final DEF equal).

Frozen layers
-------------

In both routes of release 1.3, the reset ``fabric_rst_synced_n`` runs
677 um on Metal5 from the FIFO to the decoder, with a Via4 at each end.
The patch reads that reset, and the ECO route, which stays on Metal2 to
Metal4, had removed both Via4 with the net's old wire. The mapping
(``flow/top/eco_spares.tcl``) now taps a patch input whose net has
wiring on Via4 or above from a copy of the signal that stays below Via4,
within 150 um of the gate: a buffered copy if there is one, or else the
output of an existing inverter, with a free spare ``inv_1`` beside the
gate to turn it back. Here the reset input of the patch's ``and2`` takes
``u_pkt_decoder/_075_``, the decoder's inverted reset, 44 um away, through
``spare_decoder_0_inv_1_1``. The mapping also reports any touched net that
still has wiring on those layers.

Revision B
----------

Revision B was made on the new revision A by the flow of commit 6886bb8.
The logic patch is the one of release 1.2 (9 gates, 2 moved pins, one gate
bypassed). The first attempt routed clean::

    eco: 12 spares used, 2 pins moved, 30 nets touched
    eco route: 0 router violations, 0 nets over the antenna ratio, 0 antenna rounds
    eco_def: 18189 untouched nets compared, 0 changed
    eco_def: 30 touched nets checked, 0 not fully joined
    revb: slow setup, 0.718 ns to u_pkt_decoder/head_payload[28]$_DFFE_PN0P_/D
    revb: fast hold, 0.538 ns to u_refresh_ctrl/armed$_DFFE_PN0P_/D

Nine of the twelve spares come from the decoder's cluster. The other three
are the ``and2`` beside the refresh control's ``armed`` cone
(``spare_south_5``) and the ``or2`` with its ``buf_4`` in ``spare_south_2``,
as in release 1.2. Setup through the patch is +0.718 ns against release
1.2's +0.428 ns.

On revision A of commit d8b8a22, routed without the surplus diodes,
revision B was made again by the same scripts. It took the same 12 spares
and the same reset tap, routed clean at the first attempt with 30 nets
touched and 18,181 untouched nets unchanged, and reads +0.717 ns of setup
through the patch and +0.538 ns of hold at ``armed``. Its whole run with
``--record`` passed ``frozen``: no cell added, removed, resized or moved,
30 nets rerouted, Via4 to TopMetal2 unchanged.
