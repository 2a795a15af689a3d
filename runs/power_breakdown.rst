Power breakdown
===============

The breakdown stage (``make power-breakdown``, ``flow/power/breakdown.tcl``
and ``breakdown.py``) splits the sign-off power figure of a routed level
into groups, units, drive strengths and clock-net capacitance. It reads the
sign-off run's own database, typical parasitics, port loads, activity and
macro views, takes the power of every instance exactly as the power check
does, and then holds every register pin but the clock, and every SRAM input
but ``A_CLK``, at its duty with no toggle. What a register then draws is
its clock pin's energy, and what an SRAM draws is its access energy. The
clocks are read only after that, to mark the cells whose outputs carry a
clock. The stage fails when the sum of its instances misses the sign-off
figure by more than 0.1%, or when a pin has no activity from the run.

Release 1.2
-----------

Run on the release runs of the clean build of 48dbd69 (tile and revision
A), with the stage as committed in the commit that adds this record. The
sum of the instances equals the sign-off figure to 0.1 uW at both levels.
The top counts each tile at the power of the tile's own run, 11.280 mW, as
sign-off does ([excerpts](excerpts/power_1_2_tile.txt),
[top](excerpts/power_1_2_top.txt)).

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - group
     - line
     - tile
     - top
   * - clock network
     - tree buffers
     - 2.531
     - 13.725
   * -
     - clock gates
     - 0.025
     - 0.173
   * -
     - flip-flop clock pins
     - 2.846
     - 7.367
   * - registers
     - data and outputs
     - 3.416
     - 4.813
   * - combinational
     -
     - 2.461
     - 4.602
   * - macros
     - SRAM access (``A_CLK``)
     -
     - 10.891
   * -
     - SRAM input pins
     -
     - 4.779
   * -
     - four tiles
     -
     - 45.121
   * - total
     -
     - 11.280
     - 91.470

The tile's tree is 191 ``sg13g2_buf_8`` over 778 flip-flops, with 2,180 fF
of wire and 3,945 fF of pins on its nets. The top's is 1,665 ``buf_8`` and 8
``buf_16``, with 24.6 pF of wire and 26.2 pF of pins, about half of the
pins being the buffers' own inputs. The SRAM input pins draw 4.8 mW, a
third of what the eight macros draw, although only a read or a write needs
them: the feeders load every half's address, data and mask each cycle.
Leakage is under 0.01 mW at both levels.

Release 1.3 layouts
-------------------

Run on this build's whole sign-off runs with ``--record``: the tile of
commit 6ae388d, and revision A and B of commit d8b8a22, whose revision A
is routed with the spare keep-outs and without the antenna diodes that its
final wires do not need (the tile's figures also come out of
``make power-tile``; the top's breakdowns were run by hand with the same
two commands, because their whole runs were made by the ``--record`` runs
and not by ``make top-signoff``). Every sum equals its sign-off figure to
0.1 uW ([tile](excerpts/power_1_3_tile.txt), [revision A](excerpts/power_1_3_top.txt),
[revision B](excerpts/power_1_3_revb.txt)). Revision B draws 77.786 mW,
4 uW more than revision A, in its 12 wired spares and 30 rerouted nets.
The earlier routes of revision A read 77.798 mW (before the keep-outs) and
77.789 mW (with them, commit 6886bb8).

.. list-table:: Power at the typical corner, mW, release 1.2 against 1.3
   :header-rows: 1

   * - group
     - line
     - tile 1.2
     - tile 1.3
     - block 1.2
     - block 1.3
   * - clock network
     - tree buffers
     - 2.531
     - 1.836
     - 13.725
     - 9.099
   * -
     - clock gates
     - 0.025
     - 0.026
     - 0.173
     - 0.217
   * -
     - flip-flop clock pins
     - 2.846
     - 2.824
     - 7.367
     - 6.170
   * - registers
     - data and outputs
     - 3.416
     - 3.413
     - 4.813
     - 4.560
   * - combinational
     -
     - 2.461
     - 2.414
     - 4.602
     - 4.170
   * - macros
     - SRAM access (``A_CLK``)
     -
     -
     - 10.891
     - 10.891
   * -
     - SRAM input pins
     -
     -
     - 4.779
     - 0.625
   * -
     - four tiles
     -
     -
     - 45.121
     - 42.050
   * - total
     -
     - 11.280
     - 10.513
     - 91.470
     - 77.782

The SRAMs' access energy is the same to the microwatt, as it must be with
the same reads and writes. The top's clock nets went from 1,665 ``buf_8``
to 596 ``buf_8``, 776 ``buf_4`` and 390 ``buf_2``, with 21.0 pF of pins in
place of 26.2 pF. The feeders' 344 address, data and mask registers now
sit behind their gates and account for most of the 1.20 mW less in the
top's flip-flop clock pins.
