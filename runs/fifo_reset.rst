Packet FIFO fabric reset (revision A laid out again)
====================================================

Release 1.3's packet FIFO cleared its eight entry words with the fabric
domain's synchronized reset, while the core half went on reading them until
its own two-stage copy of that reset fell, two core edges later. A decoder
that was draining the FIFO then loaded its head registers from words that
were being cleared, and since a clear only turns ones into zeros, the
mixed word was a real command with fields that the host never sent (a
TAPER_WRITE could run as a CAL_WRITE or a SET_BEAM). Separately, a word
transferred at the first fabric edges after ``fabric_rst_n`` fell, while
``pkt_ready`` was still high, could cross and execute before the core half
stopped, which the interface says is lost. This record covers the repair,
the check written for it and the layouts that carry it.

Repair
------

The entries lose their reset and change only at a push. Removing the
clear alone does not lose the words of that window, so the core half now
stops its pops on a two-stage synchronizer of the ``fabric_rst_n`` pin
itself (commit d761bc5). The first version also cleared the read pointer on
that synchronizer. Worked through by concrete cases, that version failed on
``fabric_rst_n`` pulses far below the 200 ns minimum: a pulse that the
fabric domain's synchronizer missed, or caught late, cleared the read
pointer while the write pointer stayed, and the core half took old words
again. The read pointer now clears only on a second synchronizer, of the
fabric domain's synchronized reset, which also clears the write pointer,
and the pops stop on either. The SDC drops nothing that it timed before:
the words keep their clocked bound to ``core_clk``, which is now their
only arc, and the pin's new path is under the reset inputs' 8.0 ns bound.

Check
-----

``flow/checks/fabric_reset`` simulates ``bsc_top``'s RTL in Icarus over
three seeds (about 35 s, in CI and in ``make own-checks``). Its drains
check that every word the decoder takes is a whole word that the host sent,
in order; its window runs send an ARM, SET_BEAM or CAL_WRITE at the first
three fabric edges after the fall over the phases of the two clocks, with
and without the core synchronizer resolving one edge late, and check that
none executes (``arm_execute``, ``execute`` and ``code_valid``); its short
pulses (1 to 190 ns) check that no word is taken twice or out of order::

    PASS fabric reset: drain 64 trials (1033 words checked, ...), window, ARM 432 (288 sent, 144 vacuous),
    ARM late 432 (288 sent, 144 vacuous), ..., short 64 drain, 192 idle, 16 fabric-alone drain and
    16 fabric-alone idle trials (3250 words checked, ...)

Four bad inputs fail it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - first failing line
   * - release 1.3's FIFO
     - ``decoder took 0000000000000000 at 1253.437 ns, expected word 12 1f03944a51de7c40``
   * - that FIFO with only the clear removed
     - ``arm_execute is 1 at 14851.531 ns, ARM transferred at fabric edge 1 after the fall``
   * - read pointer cleared on the pin's synchronizer
     - ``decoder took word 16 4b09ab5474717174 again``, after a 26 ns pulse
   * - the clear synchronizer stuck at 1 in the pop enable
     - ``decoder took word 16 1918df5cbfa12b51 again``, after a 7 ns pulse that only the fabric
       half saw, with the cleared write pointer one core edge late

The last case is the one mutant of the sign-off run that the locked top
bench leaves alive (survivor 10). The check does not model path delays
inside the block, and the fabric domain's synchronizer always resolves on
time in it. A word sent at the third fabric edge after the fall never
reaches the block there, because ``pkt_ready`` is low by then, so those
trials count as vacuous.

First layout
------------

The top was laid out from an empty build by the flow of commit d761bc5.
Revision A's whole run read SIGNOFF OPEN (30 passed, die-area goal open),
but revision B's failed ``frozen``::

    FAIL  frozen       11 of 13 items passed, 143 s
            fail layer/Via4: 1 changes: armed (Via4_YX gone from 766.56 55.86)

The ECO reads ``armed``, and its mapping had warned: ``armed has wiring on
Via4 or above and no copy below it within 150 um; frozen will fail``. In
this layout the ``armed`` register sits at x = 752 um and one of its loads
in the decoder at x = 1,488 um, and the router had taken part of that run
on Metal5. A touched net is routed again on Metal2 to Metal4, so its Via4
was lost.

Two ways of keeping the net off Metal5 in revision A's own route did not
work on the routed database: the incremental global route keeps the layer
range of its first run and gave ``armed`` a Metal5 guide again, and with
its Metal5 guides moved to Metal3 the full detailed route still put it on
Metal5. A new stage (``low_nets``) now routes the inputs of revision B's
ABORT decode again by the held route of revision B's ECO, with every other
net fixed. Placed between the route and the routed ECO (commit 2dbcf95),
it did its work::

    top: 2 of 7 nets that revision B reads run on Via4 or above
    eco route: 0 router violations, 0 nets over the antenna ratio, 0 antenna rounds
    eco_def: 18713 untouched nets compared, 0 changed
    eco route: done in 119 s

but the ECO rounds' detailed routes follow the first global route's guides
and put ``armed`` back on Metal5, which revision B's mapping reported again.
The stage now runs after the second ECO round, just before the final stage.

The spare access check also failed on this layout, on the Q output of one
spare flip-flop (``spare_spine_4_dff``), which its own scan net reaches and
other nets' Metal2 covers on every track. The route keeps a track clear
over the output of every spare gate, but not over the spare flip-flops,
which the mapping does not use. This stays pending.

Second layout
-------------

With the stage after the second ECO round (flow of commit faa9ecf), the
route and both ECO rounds repeat the first layout's, and the stage routes
``armed`` and ``fabric_rst_synced_n`` again below Via4 (110 s, 18,715 nets
unchanged). Revision B's mapping then taps both nets directly and routes at
the first attempt::

    eco: 10 spares used, 2 pins moved, 27 nets touched
    eco route: 0 router violations, 0 nets over the antenna ratio, 0 antenna rounds
    eco_def: 18700 untouched nets compared, 0 changed
    revb: slow setup, 1.530 ns to u_pkt_decoder/head_payload[33]$_DFFE_PN0P_/D
    revb: fast hold, 0.532 ns to u_refresh_ctrl/armed$_DFFE_PN0P_/D

and revision B's whole run passes ``frozen``::

    PASS  frozen       13 of 13 items passed, 226 s

with the run's figures ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0 and ``nets_rerouted`` at 27.

.. list-table:: Whole runs with ``--record`` (setup at the slow corner, hold at the fast)
   :header-rows: 1

   * - figure
     - release 1.3
     - first layout (d761bc5)
     - second layout (faa9ecf)
   * - revision A verdict
     - OPEN, 30 passed
     - OPEN, 30 passed
     - OPEN, 30 passed
   * - revision A setup, hold
     - +0.307, +0.048 ns
     - +0.219, +0.038 ns
     - +0.178, +0.038 ns
   * - revision A power
     - 77.782 mW
     - 78.071 mW
     - 78.072 mW
   * - revision B verdict
     - OPEN, 31 passed
     - FAIL, 30 passed (``frozen``)
     - OPEN, 31 passed
   * - revision B setup, hold
     - +0.303, +0.048 ns
     - +0.188, +0.038 ns
     - +0.184, +0.038 ns
   * - revision B spares, nets rerouted
     - 12, 30
     - 11, 28
     - 10, 27
   * - routed ECO of revision A
     - 9 cells
     - 4 cells
     - 4 cells
   * - flat spread, latest arrival (slow, A)
     - 0.457, 3.759 ns
     - 0.411, 3.786 ns
     - 0.412, 3.788 ns
   * - spares with a covered pin
     - 0 of 320
     - 1 of 320
     - 1 of 320

The worst setup path of revision A is now a taper-table path,
``u_refresh_ctrl/taper_step[7]`` to ``u_taper_table/g_lane[1].row_pick[4]``
(+0.178 ns), which the repair does not touch, in a placement that differs
from release 1.3's. Revision B's latest clock arrival is 9 ps later than
revision A's (3.797 against 3.788 ns in the flat check), and its Liberty
``max_clock_tree_path`` arc of ``core_clk`` moves by the same, with no clock
net rerouted. Not run on this state: a clean ``make signoff`` and the
release runs.
