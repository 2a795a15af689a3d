Integration notes
=================

Block
-----

``bsc_top`` is delivered as one hard block with four ``bsc_tile`` instances
and eight SRAM macros inside. Its floorplan outline is 2,702.88 x
1,081.08 um (2.5:1), set by the SRAM block and the tile stack. The LEF of the
release will be the binding outline.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - ports
   * - west
     - ``pkt_data``, ``pkt_valid``, ``pkt_ready``, ``refresh_strobe``,
       ``fabric_clk``, ``fabric_rst_n``
   * - east
     - ``code_data`` in bit order from south to north, with ``code_index``
       and ``code_valid`` beside it
   * - south
     - ``core_clk`` and ``core_rst_n`` (below the spine), ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - none

The codes leave on the east edge so that they can run straight into the
front-end link partition placed beside it.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - period
     - source and use
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - the chip's core clock, shared with the frame timer that drives
       ``refresh_strobe`` and with the link partition that samples the codes
   * - ``fabric_clk``
     - 20 ns (50 MHz)
     - the clock of the packet fabric from the tracking processor, with no
       phase relation to ``core_clk``

Both clocks enter undivided. The write side of the packet FIFO and
``pkt_ready`` are the only logic on ``fabric_clk``, and everything else, the
tiles included, runs on ``core_clk``.

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released at any time. The block synchronizes both edges of each reset
internally. Each must be held low for at least 200 ns with both clocks
running. The effect of each reset, and what the host must do afterwards, is
given in the interface specification, section Resets.


Port budgets
------------

The block is timed with the following budgets for its neighbours. An input
delay is the time that the neighbour's launch and wire take from the clock
edge, and an output delay is the time left to the neighbour for its wire and
setup. The minimum delays are 0 ns, so each side meets its own hold from the
clock edge. The budgets count from the mean arrival of the clock at the
block's port registers, which the Liberty views give.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - budget
     - driver and load
   * - ``pkt_data``, ``pkt_valid``
     - ``fabric_clk``
     - 9.0 ns input delay
     - ``sg13g2_buf_4``
   * - ``pkt_ready``
     - ``fabric_clk``
     - 9.0 ns output delay
     - 30 fF
   * - ``refresh_strobe``
     - ``core_clk``
     - 4.3 ns input delay
     - ``sg13g2_buf_4``
   * - ``code_data``, ``code_index``, ``code_valid``
     - ``core_clk``
     - 3.5 ns output delay
     - 20 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 50% of the period, in and out
     - ``sg13g2_buf_4``, 20 fF
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - into the reset synchronizers only
     - ``sg13g2_buf_4``

The setup uncertainty is 3% of each period and the hold uncertainty 50 ps.
``pkt_ready`` and every core output come straight from a register.


Test
----

The test ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. In functional operation ``scan_en`` and ``test_mode`` are
held at 0. The block is timed in two modes:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - settings
   * - func
     - ``core_clk`` 8.695 ns, ``fabric_clk`` 20 ns, ``scan_en`` = 0,
       ``test_mode`` = 0
   * - shift
     - both clocks at 40 ns (25 MHz), ``scan_en`` = 1, ``test_mode`` = 1,
       ``core_rst_n`` and ``fabric_rst_n`` held high

With ``test_mode`` = 1 the reset pins bypass their synchronizers. There are
eight chains. Chains 0 to 6 are clocked by ``core_clk`` (0 to 3 through the
tiles) and chain 7 by ``fabric_clk``. The chain lengths are known once the
chains have been stitched after placement.


Power
-----

The block has one supply, VDD at 1.2 V with VSS. Its grid ends on TopMetal2
and TopMetal1, which cover the whole block, and the chip grid joins it there.
Below them the top and the tiles have their straps on Metal5, and the tiles
are joined from TopMetal1. Signals inside the block use Metal1 to Metal5. The
joint on TopMetal2 must keep the kit's
rule TM2.bR for wide lines that run side by side.

The block's static IR drop is held to 3% of VDD from its power pins (1% in the
tiles and 2% in the top), and the drop of the chip grid up to those pins adds
to it.


Hand-off views
--------------

The hand-off views are listed below. The tile's are built today by
``make tile-views`` into ``build/tile/views/`` (abstract, Liberty at the three
corners, netlist, SPEF and SDC), with its GDS in ``build/tile/6_final.gds``.
The routed top's GDS (with the tiles and SRAMs merged), netlist and SPEF at
the three corners are built by ``make top-gds`` into ``build/top/``
(``6_final.gds``, ``6_final.v``, ``6_final_CORNER.spef``). The top's own
abstract and Liberty views are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - layout of ``bsc_top`` with its tiles
   * - LEF
     - abstract with the outline, pins and blockages
   * - Liberty
     - timing views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - netlist
     - gate-level Verilog of ``bsc_top`` and ``bsc_tile``
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - one constraint file for each mode (func, shift)

Note that the kit's fast view of the SRAM macro is characterized at -55 C,
not -40 C.


Host
----

The tracking processor drives the packet port and must keep three rules,
which the interface specification gives in full:

* Each frame is sent as its SET_BEAM, SET_TEMP, CAL_WRITE and TAPER_WRITE
  commands followed by ARM. Nothing passes an ARM, so the next frame can be
  sent at once (section Command execution).
* A strobe is certain to be accepted only at or after the bound of section
  Strobe timing, and an earlier one may be ignored. The outcome is visible on
  ``code_valid`` 12 cycles after the strobe, and an ignored strobe is simply
  repeated.
* After a fabric reset the host resends every word sent after the ARM of the
  last frame whose refresh it saw start, and after a core reset it resends
  the whole setup, with the table writes for every entry that it cannot be
  sure was written (section Resets).
