Design review
=============

The plan of the block was reviewed against its requirements by working
concrete cases through it step by step. Each fault found is listed below with
its severity, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 26

   * - case
     - severity
     - fix
     - covered by
   * - A CAL_WRITE to the half being read reaches the head of the queue as the
       strobe is sampled at edge n, executes at the commit edge n+1 and meets
       the read of step 0 in the same SRAM input register at n+2 (for example
       bin 3, element 37, lane 1, half 1). One of the two accesses is lost.
     - high
     - Every command behind an ARM waits for the commit, and a CAL_WRITE to
       the half being read then waits on ``busy``. The write path to the SRAM
       pins has no more registers than the read path, so a write executed
       before the strobe reaches its SRAM ahead of step 0.
     - the bench's table-timing run, which brings a CAL_WRITE to the read
       half to the head of the queue in each cycle from n-3 to n+2 and checks
       every code and the written entry (passes)
   * - Both stages of each reset synchronizer are scan flip-flops. During
       shift, the first 0 that reaches a second stage resets the core domain
       and wipes chains 0 to 6 in mid-shift. ``test_mode`` drove nothing, and
       stitching by location could end a chain on a first stage.
     - high
     - With ``test_mode`` = 1 ``bsc_reset_sync`` passes its pin straight
       through, and the shift mode holds both resets inactive. Each
       synchronizer is stitched as one ordered segment and no chain ends on a
       first stage. The crossing entries for the resets apply to the
       functional mode, and shift has its own entry.
     - the scan shift simulation of every chain on the final netlists, with
       patterns that shift 0s through each synchronizer (passes on all eight
       chains of the routed top), and the crossings check of the routed top
       (passes)
   * - Every north-south net must use the spine. About 535 vertical nets, more
       than half of them lane seeds, met fewer than 460 Metal2 and Metal4
       tracks in a 110 um spine. The south strip would have held about 1,900
       flip-flops in 251,000 um2, near 90% full after growth, and a tile of
       250,000 um2 would be 85% full with the 14,000 cells of the statement
       of work.
     - high
     - Each lane's seeds are generated in the spine beside its tile, which
       leaves about 420 vertical nets, and the spine is about 200 um wide. The
       outline arithmetic is carried for our count and for the statement's
       estimate until the first synthesis replaces it.
     - the cell and area counts of the first synthesis of each level, and
       the top's first global route, with no overflow in the spine or the
       channels (run records First synthesis and Top level, first
       placement)
   * - At 2.5:1 the fixed 1,589 um width of the SRAM block beside the tile
       stack leaves the top at 35 to 39% utilization at either estimate, and
       52% would need an outline of about 3:1.
     - high
     - None to the targets, because 2.5:1 is the slot that chip integration
       gives the block. The outline is held at 2.5:1, the die is made as small
       as the macros and the spine's tracks allow, and the top's utilization
       is listed as pending with its arithmetic wherever it falls under 52%.
     - the floorplan check on every placed run, with the top's figure
       listed pending (37.9%)
   * - The plan's utilization was not the sign-off figure
       ``utilisation_pct``, which counts the macros and reads above 80% for
       the planned outline, so either could be taken for the target.
     - medium
     - The specification defines both utilization targets and states that
       ``utilisation_pct`` is not one of them.
     - the floorplan check, which reports the figures by those
       definitions and failed once on a bad input
   * - A SET_BEAM for the next frame sent behind an ARM overwrote one beam of
       the armed set, and the strobe committed a mix of two frames. An ARM
       executed at the commit edge could be cleared by that commit, and the
       next strobe was then ignored.
     - medium
     - ARM closes a frame, and every command behind it waits for the commit.
       An armed block leaves that state only through the commit or a reset.
     - the bench's table-timing run, which also sends the next frame's
       commands right behind an ARM with the strobe held back and places an
       ARM in the commit cycle (passes)
   * - A fabric reset cleared the core-side read pointer and empty flag
       between core edges, so the decoder's head register could capture a mix
       of two FIFO words.
     - medium
     - Each FIFO half sees the reset of the other domain through a two-stage
       synchronizer of its clock and clears at a clock edge. The Gray-pointer
       synchronizers have three stages, so a cleared pointer arrives after
       the block.
     - the bench's core-reset, fabric-reset and both-resets runs (at the
       minimum length, in mid-traffic, over the phases of a transfer and from
       a random start), which pass, and the crossings check of the routed
       top (passes)
   * - A CAL_WRITE queued during a refresh waited on ``busy`` and held the
       next frame's ARM behind it, so a strobe 269 cycles after the last one
       was ignored and only a few cycles a frame were left for table writes.
     - medium
     - A CAL_WRITE to the half not being read executes during a refresh. The
       strobe timing rule of the interface specification adds one cycle for
       each waiting word, and an earlier strobe may be ignored.
     - the bench's back-pressure and strobe-timing runs, with table writes
       queued during a refresh and strobes at the bound and one cycle before
       it (pass)
   * - The SRAM inputs need up to 1.05 ns of hold at the slow corner and
       0.41 ns at the fast corner. A register beside the pins gives about
       0.3 ns with a balanced clock, so about 1,120 macro inputs fail hold.
     - medium
     - The SRAM clock pins are about 1 ns early as a fixed part of the clock
       plan, which also gives the read path time back.
     - the clock stage's hold report at the SRAM inputs (+0.165 ns slow,
       +0.080 ns fast after repair) and the routed top's sign-off timing,
       whose hold passes at every corner
   * - With ``BEAMS_PER_PASS`` = 2 both passes carried the same
       ``code_index`` and ``code_valid``, so the link could not tell which
       slots were new.
     - medium
     - At 2 ``code_index`` has a ninth bit that carries the pass, and each
       pass drives only the slots of its beams.
     - the interface specification's section on two beams a pass; no bench
       run, since the first synthesis kept four
   * - With the 6-bit code add placed after the loop register, the code would
       need a fifth tile stage and the latency would be 13 cycles, not 12.
     - low
     - The T4 code register takes s[23:18] plus the carry of the loop's
       18-bit add, outside the feedback.
     - every bench run, which checks each code at its cycle, and the
       workload's first-code figure of 12 cycles
   * - The earlier minimum-strobe rule allowed one core cycle for each
       waiting table write, but words still outside the 8-word FIFO when the
       refresh ends arrive only at the fabric rate. With 64 TAPER_WRITEs and
       an ARM sent during a refresh, the ARM executes about 130 cycles after the
       refresh ends, a strobe 66 cycles after it is ignored, and every later
       frame runs one strobe late.
     - high
     - The strobe timing rule of the interface specification counts the FIFO
       crossing of the ARM and, for a frame with a waiting word, one cycle
       for each word from the first waiting one through the ARM after the
       refresh ends.
     - the bench's back-pressure run with 64 waiting TAPER_WRITEs and a
       strobe at the bound (passes)
   * - If the core reset asserted asynchronously near a clock edge, a feeder
       register could capture a write request that was partly cleared
       upstream (write enable still 1, some address bits already 0), and the
       SRAM would overwrite another element's entry. A feeder register cleared
       between edges could also change inside the macro's hold window.
     - high
     - Both resets are synchronized on assertion as well as release, so every
       register, the SRAM request path included, clears at one clock edge and
       an access already presented completes. The minimum reset length of
       200 ns covers the synchronizers.
     - the bench's core-reset run, which checks the entries written before
       the reset (passes), and the recovery and removal checks of sign-off
       timing, clean on the tile and on the routed top
   * - After a fabric reset alone the host could not tell whether an ARM still
       in the FIFO had been lost or had executed, and a resent frame then ran
       one strobe late.
     - medium
     - The core side's synchronized copy of the fabric reset clears ``armed``
       and discards a command waiting at the head of the queue, without
       stopping a running refresh. The host resends every word sent after the
       ARM of the last frame whose refresh it saw start.
     - the bench's fabric-reset run, swept over the phases of a transfer
       (passes)
   * - The floorplan gave the nets that join the south strip and the two SRAM
       channels (the write bus to all eight halves, the read address, step
       control, reset, clock and scan, about 190 in the placed top) a 20 um
       gap between the SRAM columns, about 56 tracks at the routing
       adjustments used. The global router sent the rest straight across the
       SRAMs (3,746 edges of overflow), and the channels overflowed where both
       lanes' buses pass the east SRAMs' pins.
     - high
     - The gap is a 60 um chimney, each SRAM channel has 30% more rows than
       its cells need, and the tile takes its measured growth, which gives
       the spine 27 um more. The die keeps its outline.
     - the placement stage's global route on the routing layers and
       adjustments of the global route stage (1 edge of overflow), and the
       routed top (0 edges after repair, 0 router violations)
   * - The area-recovery budget counted two gains in the SRAM channels: the
       lane bus registers moved in from the spine and three rows taken off
       each channel. The registers (256 flip-flops, 19,508 um2) bring a
       channel to 19 of its 20 rows at 50%, so together the two levers free
       two rows (7.56 um), not six, and the west column still needs
       1,053.51 um against 1,039.50 um at 275 rows.
     - high
     - The two levers are never counted together, and a channel's height is
       budgeted once with every cell that it would hold. By the flow's rule
       of 30% spare rows it would need 24 rows with the registers.
     - none run, the arithmetic is in the outline record
   * - The budget narrowed the channels by taking a lane bus over the east
       macros on Metal5. A free Metal5 track over an SRAM is closed above and
       below by the grid's straps along the whole macro, so a bus can enter
       it only from the chimney or the spine, and lane 0's 64 bits would need
       about 23 um more chimney, which widens the SRAM block past the width
       budget.
     - high
     - Metal5 over the macros is budgeted by its vertical access and is not
       taken as a lever for the channel height.
     - none run, the arithmetic is in the outline record
   * - The budget was held to the die-area goal alone. The widest core within
       the goal reads 49.7% with release 1.0's 387,970 um2 of routed cells.
       52% needs a core 2,602.4 um wide at 275 rows, 16.8 um less than the
       full-height regions need even with the spine at its narrowest, and
       recovering cell growth lowers the utilization on a given outline.
     - high
     - The budget states 52% at the routed cell area as well as the die-area
       goal, and cell growth is not taken as an outline lever.
     - the floorplan check of the clean ``make signoff`` of e5e648d (44.0%,
       listed pending); no outline run
   * - Cells moved out of the south strip add spine width at 40% or channel
       rows at 50%, so no destination gives a net gain.
     - high
     - Moving cells between the strip, the spine and the channels is dropped
       as a lever.
     - none run, the arithmetic is in the outline record
   * - A three-row tile channel leaves one placeable row between its halos
       (2,872 um2), and one tile's share of the aligner (about 6,920 um2)
       does not fit in it. Aligner cells in the tile channels save at most
       about 8 um of width at 275 rows.
     - medium
     - The lever is counted at no more than 8 um, which does not close the
       width.
     - none run, the arithmetic is in the outline record
   * - The budget took the spine and aligner widths at release 1.0's 281
       rows. At 275 rows the spine needs 214.08 um (167.04 um without the
       lane bus registers) and the aligner 63.36 um, so the width is 30.6 um
       short of the widest core within the goal, not 24.8 um.
     - medium
     - Every full-height region is recomputed at the row count of the
       outline being budgeted.
     - none run, the arithmetic is in the outline record
   * - Release 1.1's layout has no spare cells, so revision B cannot be a
       metal-only change to it. Adding spares changes the top's placement,
       tree, routes, views and recorded figures.
     - high
     - Revision A is release 1.1's design with spares, laid out again and
       released as 1.2 with its own whole run, record and views. Revision B
       starts from that routed database, and the integration notes say that
       release 1.1 cannot take it.
     - the whole sign-off run of revision A with ``--record``, and
       ``rebuilt`` on its views
   * - The clock-tree stage removes every buffer that drives nothing, so
       spare buffers placed before the tree would be gone before routing.
       The stitch stage stops on a flip-flop with a tied or open clock.
     - high
     - The spare flip-flops go in before stitching, on ``core_clk`` in the
       core chains, and the spare gates in a stage of their own after the
       tree. The spares are counted again on the routed database.
     - the spare count by region and type in the final stage's log of
       revision A
   * - ABORT must pop the head word, and ``fifo_pop`` enables the head
       register on the top's most critical path. Putting the ABORT into
       ``waiting`` would also reach the shadow set's clock-gate enables, and
       a metal-only change cannot resize.
     - high
     - ``abort_pop`` is built from register outputs and ORed in near the end
       of ``fifo_pop`` and into the clear of ``armed``. The ECO places the
       patch backwards from the moved pins, so that its gates sit in the
       decoder's cluster, and reads the slack through the patch.
     - setup at the head register and at ``armed`` in revision B's whole
       run
   * - The router moves neighbouring nets and clock trunks in an ECO even
       when they are fixed, and ``[frozen]`` compares the tree's cells,
       places and sinks but not its wires.
     - medium
     - Every net but the touched ones is held as special wiring while the
       patch routes, and the touched nets' wiring is spliced back and
       checked net by net against the start.
     - the ECO route's own check and the ``frozen`` check of revision B's
       whole run
   * - ABORT clears ``armed`` only. The frame's CAL_WRITE and TAPER_WRITE
       words executed before its ARM, so the next refresh still reads them,
       and "cancels the frame" overstated it.
     - medium
     - ABORT cancels the commit of the frame, not its table writes. The
       interface says that the host rewrites any entry that it wants back.
     - the ``abort`` test of revision B's bench, which sends table writes,
       ARM, ABORT, a frame without table writes and a strobe, and checks
       that the written entries are used
   * - The feeders load the address, data and mask registers of every half
       each cycle, so every CAL_WRITE word and read address toggles the pins
       of all eight macros, which charge every toggle with ``A_MEN`` low. A
       breakdown that books the macros whole hides this as SRAM power.
     - high
     - The breakdown splits the SRAMs into access energy on ``A_CLK`` and
       input-pin energy (4.78 of 15.67 mW in release 1.2), and each half
       holds those registers while it is idle, by clock gates in the
       feeder alone.
     - the breakdown of both releases, the idle-pin check
       ``feeder_idle`` and its case on release 1.2's feeder, the locked
       benches and ``equiv``
   * - The tree stage's setup margin of 0.3 ns is the error of its estimate
       against global route, not spare slack, so cells downsized there come
       back at global route, and wire RC fitted to the extraction before
       global route makes the estimate more optimistic still.
     - high
     - Downsizing runs only at the global-route stage, after its
       design-rule rounds, on the fitted RC with 0.1 ns of setup margin and
       15% on slew and capacitance. Earlier stages keep the platform's RC.
     - the endpoint counts within 0.1 and 0.3 ns before and after, in the
       power recovery record
   * - The tree lever was bounded by slew alone, while the tile's port
       paths, the top's balance to the tile's insertion window, the flat
       budgets and the SRAM clock lead bind first, and a slower edge costs
       clock-pin energy.
     - high
     - The tile sizes only its leaves and keeps its insertion within 1.08 to
       1.18 ns and its earliest register no earlier than in release 1.2.
       The top keeps its inner levels and its trunk step and is read
       against the flat budgets at the tree stage.
     - tile sign-off, the views' insertion, the flat timing check and hold
       at the fast corner
   * - Revision B cannot resize or add cells, and its patch sits on the
       ``fifo_pop`` path and adds a path to ``armed``. Downsizing those cones
       in revision A could leave revision B with a setup miss that no
       metal-only repair can fix.
     - high
     - The top does not downsize. Revision A's slack at revision B's
       registers is reported against release 1.2's, and revision B's ECO is
       run on the new revision A before it is released.
     - setup through the patch in revision B's whole run
   * - A narrower tile widens the spine and leaves the die unchanged, since
       the top's width follows from 2.5 times the height of the SRAM block
       and the south strip, while its utilization falls.
     - medium
     - The die stays at 2,693.28 x 1,077.30 um and both utilization pending
       rows carry the new figures.
     - the floorplan check, placed and final
   * - The FIFO entries cleared with the fabric reset while the core half
       still read them for two more core edges, so the decoder could take a
       partly cleared word, which is a command with fields that the host never
       sent (a TAPER_WRITE run as a CAL_WRITE, for example). A word
       transferred at the first fabric edges after ``fabric_rst_n`` fell could
       also cross and execute before the core half stopped.
     - high
     - The entries have no reset. The core half stops its pops on a
       synchronizer of the ``fabric_rst_n`` pin, which samples the fall no
       later than the write pointer of such a word.
     - the fabric-reset check (drains and words at the first three fabric
       edges after the fall, over the clock phases, with the synchronizer
       resolving late), which fails on the FIFO of release 1.3 and on that
       FIFO with only the clear removed
   * - With the read pointer also cleared on the pin's synchronizer, a
       ``fabric_rst_n`` pulse far shorter than the 200 ns minimum (5 to
       35 ns in the check) cleared it while the write pointer stayed, and
       the core half took old words again.
     - medium
     - The read pointer clears only on the synchronized fabric reset, which
       also clears the write pointer.
     - the fabric-reset check's short pulses, which fail with the read
       pointer cleared on the pin's synchronizer
