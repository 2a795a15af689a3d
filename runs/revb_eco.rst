Revision B, metal-only ECO of the top
=====================================

Revision B adds the ABORT command (opcode 6). It is made from revision A's
routed top of release 1.2 by ``make revb-gds``, with no cell added, moved,
resized or removed. This record gives what the ECO changed, the trials on
the way and the sign-off figures.

The patch
---------

The logic script matched revision B's synthesized netlist against revision
A's layout netlist: 3,679 registers, clock gates and macros by name (the 20
spare flip-flops are revision A's only), and 10,755 of revision B's 11,989
nets to a net of revision A (366 more inverted). 65 registers change their
next state, namely the head register (56 bits), ``head_valid``, the FIFO
read pointer (7 bits) and ``armed``. Two rectification points fix them::

    absorb u_pkt_decoder/_233_ (sg13g2_nand2_1): depth from u_pkt_decoder/_077_ 1 as sg13g2_o21ai_1, 2 in series
    point u_pkt_decoder/_077_: 64 points fixed, 1 load pins moved, 8 new gates
    point u_refresh_ctrl/_272_: 1 points fixed, 1 load pins moved, 1 new gates
    verify: 14759 common points simulated with 4096 fresh vectors, 0 differ
    verify: 9 changed points proved exhaustively, 56 left to simulation

Seven gates build ``abort_pop`` from the head's opcode and valid bits,
``armed`` and the synchronized fabric reset. At the first point the OR of
``abort_pop`` into the not-waiting net is merged with the NAND2 that read
it into one ``sg13g2_o21ai_1``, which drives ``u_pkt_decoder/_234_/A``, so
the ``fifo_pop`` path keeps its number of gates. The NAND2 stays in place
with its output net left without a load. At the second point an OR2 feeds
the clear of ``armed``. The 56 points that the script left to simulation
are proved by sign-off's ``equiv`` check against the synthesized patched
RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - gate
     - type
     - spare
     - place (um)
   * - eco_gate8
     - sg13g2_o21ai_1
     - spare_decoder_0_o21ai_1_0
     - 1452.96, 79.38
   * - eco_gate2
     - sg13g2_nor2_1
     - spare_decoder_0_nor2_1_1
     - 1449.60, 83.16
   * - eco_gate4
     - sg13g2_nand2_1
     - spare_decoder_0_nand2_1_1
     - 1443.36, 79.38
   * - eco_gate1
     - sg13g2_nand2_1
     - spare_decoder_0_nand2_1_0
     - 1446.72, 68.04
   * - eco_gate3
     - sg13g2_and2_1
     - spare_decoder_0_and2_1_0
     - 1451.52, 75.60
   * - eco_gate6
     - sg13g2_nor2_1
     - spare_decoder_0_nor2_1_0
     - 1448.64, 68.04
   * - eco_gate5
     - sg13g2_inv_1
     - spare_decoder_0_inv_1_0
     - 1440.48, 79.38
   * - eco_gate7
     - sg13g2_and2_1
     - spare_south_5_and2_1_0
     - 1494.24, 79.38
   * - eco_buffer_0
     - sg13g2_buf_4
     - spare_decoder_0_buf_4_0
     - 1459.20, 79.38
   * - eco_gate9
     - sg13g2_or2_1
     - spare_south_2_or2_1_0
     - 858.72, 79.38
   * - eco_buffer_1
     - sg13g2_buf_4
     - spare_south_2_buf_4_0
     - 867.36, 75.60

Ten of the eleven spares come from the decoder's cluster and the two
clusters nearest ``armed``. The decoder's cluster has one AND2, so the
second AND2 comes from the next cluster east, 45 um away. ``eco_buffer_0``
drives only the far load of ``abort_pop``, the OR2 beside ``armed`` about
600 um west, and ``eco_buffer_1`` that OR2's output to the register.

Route
-----

The first mapping put the inverter on ``spare_decoder_0_inv_1_1``, whose
output pin revision A's wiring had covered, and the held route reported a
short there. That spare was set aside and the second attempt routed::

    revb: set aside spare_decoder_0_inv_1_1
    eco route: 29 nets to route
    eco route: 0 router violations, 0 nets over the antenna ratio, 0 antenna rounds
    eco_def: 18055 untouched nets compared, 0 changed
    eco_def: 29 touched nets checked, 0 not fully joined

The 29 touched nets are the 11 new patch nets, 11 nets of revision A that
the patch reads or whose pins moved (``armed``, ``fabric_rst_synced_n``,
three opcode bits, ``head_valid`` and five internal nets), and the 7 tie
nets that the spares' inputs left. They route on Metal2
to Metal4 only, so Via4 to TopMetal2 stay as in revision A. No antenna
jumper was needed and no diode was added. The stock incremental route of a
sample ECO moved 207 untouched nets, 170 of them clock nets (see the record
of the held ECO route), which is why every other net is held.

Trials
------

The patch's timing was judged on the final stage's extraction of a trial
layout (the first revision A with spares) before the stage was fixed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - mapping
     - setup through the patch
     - cause
   * - each gate at the spare nearest the centre of its pins
     - -2.456 ns
     - the gates were spread over 400 um between the decoder and ``armed``,
       with _1 drivers on 0.11 to 0.15 pF
   * - backwards from the moved pins, one cluster, OR2 in series
     - +0.019 ns
     - the OR2 added a gate to the ``fifo_pop`` path (+0.382 ns in
       revision A)
   * - the OR2 merged into the NAND2 after it (o21ai)
     - +0.103 ns
     - the buffer for the far load sat in front of the near one
   * - the buffer on the far load only
     - +0.439 ns
     - none left on that path

Sign-off
--------

Revision B's whole run with ``--record`` (``signoff/bsc_top_revb.toml``)
is given in the runs table and in the README. Its ``frozen`` check reads
the ECO's own figures against revision A's routed database.
