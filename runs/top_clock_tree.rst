Top level, clock tree and flat timing
=====================================

On the layout of commit adfaf65 the top's own timing run, with the tile as
a macro timed by its Liberty views, read setup +0.052 ns and hold +0.003 ns,
while flat timing across both levels read setup -0.167 ns and hold
-0.101 ns. The hierarchical sign-off rests on the two agreeing. This record
gives why they disagreed, what changed in the tile's views and in the top's
clock tree, and the figures after.

Why the runs disagreed
----------------------

We took the same paths in both runs, one corner loaded a session as the
signoff command does, and found three causes.

- The tile's setup and hold arcs were single numbers without the derates
  or the real input slew. Flat, the failing path entered
  ``u_tile[3]/temperature[2]`` at 6.112 ns with a 0.492 ns edge and took
  4.509 ns inside the tile, against an internal clock of 1.048 ns and
  0.444 ns of setup, an effective setup of 3.905 ns. The view carried::

      setup_rising rise_constraint(scalar) values("3.48624")

  which is the same figure with the 5% derates taken out (4.311 / 1.05 -
  1.010 / 0.95 + 0.444) and timed from an ideal edge. ``write_timing_model``
  sets the derates aside and times every input from a zero slew, and the
  top never derates a check arc, so about 0.26 ns of derate and 0.2 ns of
  slew were lost. The top's run read +0.252 ns on that path where flat read
  -0.167 ns.
- The clock-to-output tables carried the tile SDC's 20 fF output load.
  ``views.tcl`` reported timing before it wrote the model, and after that
  update the model kept the load inside every table, so the top added its
  real load on top of it (``code_data[25]`` read 1.7535 ns at 1 fF against
  1.663 ns). The top read setup 0.09 ns worse than flat at the slow corner
  and hold 0.05 ns better at the fast one.
- The hold miss at ``capture[2]/SCD`` is a scan input path (``scan_in[4]``)
  that both runs time alike. Only the reference of its input delay moved,
  from 1.395 ns in the top's run to 1.186 ns flat, because the port
  budgets count from the mean arrival at the registers and, flat, that mean
  took in the tiles' registers, which the stock tree clocked well ahead of
  the top's (2.68 to 2.86 ns against 3.18 to 4.64 ns at the slow corner).

The boundary nets' parasitics were linked alike in both runs (the wire into
``fanout149`` and its driver's 0.077 pF load read the same).

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - change
     - reason
   * - the tile's views measure every input's setup and hold again with
       the derates in force, at six input slews from 0.02 to 3 ns, and
       write them as tables over the model's numbers
     - the top looks the check up at the pin's real slew, derated as flat
       timing does; the script stops if a margin is missing or under the
       model's
   * - the timing model is written before any other timing update, and the
       tile's clock pin gets a 0.08 ns edge
     - the clock-to-output tables no longer hold the SDC's load, and the
       tile's tree starts from the edge of a leaf buffer
   * - the top's tree is a trunk up the spine with one branch to each group
       of registers (the south strip and both SRAM channels split at the
       chimney, the spine and the aligner column split at the tiles'
       heights), each tile clock pin and each facing pair of SRAM clock
       pins, balanced at the slow corner by their number of buffers
     - the stock tree and its delay cells clocked the top's registers over
       1.46 ns and the tiles 0.3 to 2.0 ns before them; the branches now
       balance the tiles' registers through the insertion that their views
       give, and keep the SRAM pins about 1 ns ahead
   * - flat timing checks the spread of clock arrival over every register of
       both levels (0.52 ns), the offset of the tiles' mean from the top's
       (0.10 ns) and the latest arrival (4.0 ns), at each mode and corner
     - the budgets of the specification's clock section, held where both
       levels are timed together

On the layout of commit adfaf65, with the corrected views, every functional
tile pin reads within 31 ps between flat timing and the top's run at the
slow, typical and fast corners (setup at slow -0.021 to +0.011 ns, hold at
fast -0.023 to +0.030 ns), where the old views were up to 0.70 ns
optimistic. The top's run then read setup -0.160 ns, as flat timing did.

Routed figures
--------------

The routed top of commit 414afe0 (the trunk-and-branch tree, with the
buffers that the tree builder left without a load removed) reads in flat
timing and in the top's whole sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - adfaf65, stock tree
     - a6a440c
     - 414afe0
   * - flat setup, slow corner
     - -0.167 ns
     - +0.185 ns
     - +0.068 ns
   * - flat hold, fast corner
     - -0.101 ns
     - +0.035 ns
     - +0.032 ns
   * - top's own run, setup and hold
     - +0.052 and +0.003 ns (old views)
     - +0.185 and +0.039 ns
     - see the runs table
   * - clock spread over both levels, slow
     - 1.965 ns
     - 0.454 ns
     - 0.373 ns
   * - tiles' mean from the top's, slow
     - -0.860 ns
     - -0.025 ns
     - -0.025 ns
   * - latest clock arrival, slow
     - 4.644 ns
     - 4.200 ns
     - 3.457 ns
   * - ``core_clk`` edge at the pin, slow
     - not read
     - 0.782 ns
     - 0.055 ns

On a6a440c's layout three buffers that the tree builder's clock net repair
had put on the port net, while the taps still hung on it, drove nothing
once the taps moved to their branches, and loaded the port with 0.42 pF.
The clock tree stage now removes every buffer without a load, which took
0.74 ns off the latest arrival and brought it within its 4.0 ns budget.
