Runs
====

Every run that decided something, newest last. Slack is in ns, setup at the
slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C).
Placed figures use ideal clocks and the flow's wire estimates; the figures
of the top rest on the tile's views of the run named in the record, and are
estimates until those views come from the routed tile.

.. list-table::
   :header-rows: 1
   :widths: 14 9 16 9 9 9 9 8 17

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`first_synthesis`, tile
     - b7ba894
     - detailed placement
     - +0.120
     - 0
     - +0.028
     - not run
     - not run
     - cells 83,836, core 190,468
   * - :doc:`first_synthesis`, tile at 1,070 um stack
     - 0f0a089
     - detailed placement
     - -0.141
     - -0.644
     - +0.087
     - not run
     - not run
     - core 190,555
   * - :doc:`tile_first_route`
     - 47a4367
     - GDS, whole sign-off
     - +0.020
     - 0
     - +0.055
     - 0
     - 0
     - die 198,905, cells 105,696
   * - :doc:`top_first_place`
     - be8a594
     - detailed placement, global route
     - +0.063
     - 0
     - -0.706
     - 0
     - not run
     - die 2,922,030, own cells 327,494
   * - :doc:`top_first_route`
     - 1505e48
     - global route; detailed route stopped
     - -3.210
     - -60.5
     - -1.551
     - 31
     - not run
     - die 2,922,030
   * - tile at 57% (in :doc:`top_second_route`)
     - bd5fd3d
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.105
     - 0
     - +0.028
     - 0
     - 0
     - die 192,199, cells 105,228
   * - :doc:`top_second_route`, placed
     - b2a2bdc
     - detailed placement, global route
     - -0.130
     - -0.130
     - -0.707
     - 1
     - not run
     - own cells 320,262
   * - :doc:`top_second_route`, routed
     - b2a2bdc
     - detailed route
     - -1.733
     - -3.456
     - -0.074
     - 0
     - 0 (router)
     - die 2,922,030
   * - :doc:`top_second_route`, after two ECO rounds
     - adfaf65
     - GDS, whole sign-off, SIGNOFF FAIL
     - +0.052
     - 0
     - -1.905 (shift; +0.003 after 06ad6d4)
     - 0
     - 0
     - own cells 400,220
   * - tile at 58%
     - ac82046
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.014
     - 0
     - +0.073
     - 0
     - 0
     - die 189,565, cells 105,609
   * - :doc:`top_outline`, attempt 1 (52%)
     - ac82046
     - detailed placement, global route
     - +0.063
     - 0
     - not repaired
     - 10,806
     - not run
     - die 2,787,234, own cells 323,134
   * - :doc:`top_outline`, attempt 2 (goal width)
     - ac82046
     - detailed placement, global route
     - +0.061
     - 0
     - not repaired
     - 5,691
     - not run
     - die 2,799,890, own cells 322,557
   * - :doc:`top_outline`, attempt 3 (from the needs)
     - d53fd60
     - detailed placement, global route
     - +0.035
     - 0
     - not repaired
     - 13
     - not run
     - die 2,901,471, own cells 320,477
   * - :doc:`top_clock_tree` and :doc:`top_design_rules`, routed
     - a6a440c
     - GDS, whole sign-off, 28 passed, electrical and die goal open
     - +0.185
     - 0
     - +0.039
     - 0
     - 0
     - die 2,901,471, own cells 383,054
   * - tile release run
     - 46859b5
     - whole sign-off with --release, SIGNOFF PASS
     - +0.014
     - 0
     - +0.073
     - 0
     - 0
     - die 189,565
   * - :doc:`top_design_rules`, rebuilt top
     - 414afe0
     - GDS, whole sign-off, 29 passed, die goal open
     - +0.068
     - 0
     - +0.033
     - 0
     - 0
     - die 2,901,471, own cells 387,970
   * - top release run
     - 02c321b (layout 414afe0)
     - whole sign-off with --release, SIGNOFF FAIL on the die-area goal
     - +0.068
     - 0
     - +0.033
     - 0
     - 0
     - die 2,901,471
   * - ``make signoff``, clean clone, both levels (:download:`excerpt <excerpts/make_signoff.txt>`)
     - e5e648d
     - GDS and views of both levels, whole sign-off of each, own checks: 0 of 7 steps failed; tile SIGNOFF PASS, top SIGNOFF OPEN on the die-area goal
     - +0.068
     - 0
     - +0.033
     - 0
     - 0
     - die 2,901,471, own cells 387,970
   * - tile release run, on that build
     - e5e648d
     - whole sign-off with --release, SIGNOFF PASS
     - +0.014
     - 0
     - +0.073
     - 0
     - 0
     - die 189,565
   * - top release run, on that build
     - e5e648d
     - whole sign-off with --release, SIGNOFF FAIL on the die-area goal
     - +0.068
     - 0
     - +0.033
     - 0
     - 0
     - die 2,901,471
   * - :doc:`top_global_route`, trial: design-rule rounds at global route on release 1.0's placement, platform wire RC
     - 414afe0 (layout) and the rounds (uncommitted)
     - global route
     - +0.120 (global route)
     - 0
     - +0.051
     - 0
     - not run
     - 0 pins over a limit at global route
   * - :doc:`top_global_route`, trial: new netlist, resistance-aware routing in every route, platform wire RC
     - d1d0e70 and the mode in every reroute (uncommitted)
     - GDS; extracted before the ECO: 70 nets over a limit
     - -0.580 (extracted, before the ECO)
     - -12.072
     - +0.031
     - 0
     - 0 (router)
     - ECO 17 sized, 53 buffered, then 3 and 2
   * - :doc:`top_global_route`, trial: fitted wire RC, with and without resistance-aware routing
     - d1d0e70 and the fitted table (uncommitted)
     - global route
     - -2.301 with, -0.122 without (global route)
     - -10.575, -0.122
     - +0.052, +0.050
     - 0
     - not run
     - 3 and 0 pins over a limit at global route
   * - :doc:`top_global_route`, release 1.1 layout, whole sign-off with --record
     - 2e14852 (layout), 5b49ed5
     - GDS, whole sign-off, SIGNOFF OPEN, 30 passed, die-area goal open
     - +0.126
     - 0
     - +0.032
     - 0
     - 0
     - die 2,901,471, own cells 381,980
   * - ``make signoff``, clean clone, both levels (:download:`excerpt <excerpts/make_signoff.txt>`)
     - b11ca5c
     - GDS and views of both levels, whole sign-off of each, own checks: 0 of 7 steps failed; tile SIGNOFF PASS, top SIGNOFF OPEN on the die-area goal
     - +0.126
     - 0
     - +0.032
     - 0
     - 0
     - die 2,901,471, own cells 381,980
   * - tile release run, on that build
     - b11ca5c
     - whole sign-off with --release, SIGNOFF PASS
     - +0.014
     - 0
     - +0.073
     - 0
     - 0
     - die 189,565
   * - top release run, on that build
     - b11ca5c
     - whole sign-off with --release, SIGNOFF FAIL on the die-area goal
     - +0.126
     - 0
     - +0.032
     - 0
     - 0
     - die 2,901,471
   * - :doc:`top_eco_route`, sample metal-only ECO of 15 pins on the release 1.1 top
     - b640aa2
     - held ECO route and its check: 0 of 17,911 untouched nets changed (the plain incremental route changed 207)
     - not run
     - not run
     - not run
     - not run
     - 0
     - unchanged
   * - :doc:`top_spares`, first top with spares (revision A trial)
     - e325d6f
     - whole sign-off with ``--record`` (not kept): SIGNOFF FAIL on ``electrical``, one pin at 300.1 fF against 300; DRC and LVS pass
     - +0.123
     - 0
     - +0.032
     - 0
     - 0
     - die 2,901,471
   * - :doc:`revb_eco`, metal-only ECO trials on the first top with spares
     - 655df78
     - final stage of revision B: through the patch -2.456, +0.019, +0.103 and +0.439 ns as the mapping changed
     - +0.290
     - 0
     - +0.036
     - not run
     - not run
     - unchanged
   * - :doc:`top_spares`, top revision A of release 1.2
     - b5decd1
     - whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open
     - +0.238
     - 0
     - +0.031
     - 0
     - 0
     - die 2,901,471
   * - :doc:`revb_eco`, top revision B of release 1.2
     - b5decd1
     - whole sign-off with ``--record``: SIGNOFF OPEN, 31 passed, frozen included (0 cells added, moved or resized, 29 nets rerouted), die-area goal open
     - +0.238
     - 0
     - +0.031
     - 0
     - 0
     - unchanged
   * - :doc:`power_breakdown`, release 1.2 (tile and revision A)
     - d67ac7c
     - breakdown stage on the release runs of 48dbd69: tile 11.280 mW, block 91.470 mW, both equal to sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
   * - :doc:`power_recovery`, tile of release 1.3
     - 6ae388d
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; then ``make tile-signoff``: SIGNOFF PASS, 29 passed; 10.513 mW
     - +0.275
     - 0
     - +0.059
     - 0
     - 0
     - cells 104,294 (57.5%)
   * - :doc:`power_recovery`, top revision A of release 1.3
     - 820e426
     - whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open; 77.798 mW; flat spread 0.470 ns; routed ECO 21 cells
     - +0.258
     - 0
     - +0.046
     - 0
     - 0
     - routed 42.8%
   * - :doc:`power_recovery`, revision B on release 1.3's revision A
     - 156319b
     - metal-only ECO routed clean at the seventh spare set (14 spares, 37 nets), final stage -0.980 ns at ``head_payload``; not released
     - -0.980 at the patch
     - not read
     - +0.744 at the patch
     - n/a
     - 0
     - unchanged
   * - :doc:`power_recovery`, tile of release 1.3, whole sign-off again
     - 6886bb8
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; figures unchanged
     - +0.275
     - 0
     - +0.059
     - 0
     - 0
     - cells 104,294 (57.5%)
   * - :doc:`power_recovery`, trial: shallow tile tree (clone, not landed)
     - n/a
     - whole sign-off without ``--record``: every check but ``record`` passed; 9.863 mW; slow insertion 1.059 to 1.161 ns, utilization 56.5%; not kept
     - +0.287
     - 0
     - +0.057
     - 0
     - 0
     - cells -1,770 against the release
   * - :doc:`power_recovery`, top revision A of release 1.3, routed with spare keep-outs
     - 6886bb8
     - whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open; 77.789 mW; flat spread 0.455 ns; routed ECO 17 cells; 0 of 320 spares covered
     - +0.360
     - 0
     - +0.048
     - 0
     - 0
     - routed 42.8%
   * - :doc:`power_recovery`, top revision B of release 1.3
     - 6886bb8
     - metal-only ECO at the first attempt (12 spares, 30 nets); whole sign-off with ``--record``: SIGNOFF OPEN, 31 passed, frozen included (0 cells added, moved, resized or removed, 30 nets rerouted), die-area goal open; +0.718 through the patch
     - +0.353
     - 0
     - +0.048
     - n/a
     - 0
     - unchanged
   * - ``make signoff``, clean clone, release 1.3 (:download:`excerpt <excerpts/make_signoff_1_3_first.txt>`)
     - 0b2988b
     - 0 of 11 steps failed in 3 h 21 min: tile SIGNOFF PASS, revision A SIGNOFF OPEN (30 passed) and revision B SIGNOFF OPEN (32 passed), die-area goal open; own checks 17 of 17
     - +0.360
     - 0
     - +0.048
     - 0
     - 0
     - as the ``--record`` build
   * - release runs of release 1.3, on that build (:download:`excerpt <excerpts/release_1_3_first.txt>`)
     - 0b2988b
     - tile SIGNOFF PASS (29 passed); revision A SIGNOFF FAIL (31 passed, the die-area goal failed); revision B SIGNOFF FAIL (32 passed, the die-area goal failed)
     - +0.360
     - 0
     - +0.048
     - 0
     - 0
     - unchanged

   * - :doc:`power_recovery`, trial: surplus diodes taken off a copy of the routed revision A of commit 6886bb8
     - n/a
     - route stage's new step alone on the routed database: 24 diodes off 8 nets, one more antenna round, 2 nets over 8 loads (9 before); not a layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - :doc:`power_recovery`, top revision A, route stage with that step (first try)
     - e1d3141
     - detailed route and antenna rounds, then stopped on ``DRT-0297`` (a diode renamed before a detailed route); nothing measured
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`power_recovery`, top revision A of release 1.3, routed without the surplus diodes
     - d8b8a22
     - whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open; 77.782 mW; flat spread 0.457 ns; 2 nets over 8 loads after the antenna rounds; routed ECO 9 cells; 0 of 320 spares covered
     - +0.307
     - 0
     - +0.048
     - 0
     - 0
     - routed 42.8%
   * - :doc:`power_recovery`, top revision B on that revision A
     - d8b8a22
     - metal-only ECO at the first attempt (the same 12 spares, 30 nets); whole sign-off with ``--record``: SIGNOFF OPEN, 31 passed, frozen included (0 cells added, moved, resized or removed, 30 nets rerouted), die-area goal open; +0.717 through the patch
     - +0.303
     - 0
     - +0.048
     - n/a
     - 0
     - unchanged
   * - ``make signoff``, clean clone, release 1.3 declared again (:download:`excerpt <excerpts/make_signoff_1_3.txt>`)
     - 1e231bd
     - 0 of 11 steps failed in 2 h 29 min: tile SIGNOFF PASS (29 passed), revision A SIGNOFF OPEN (31 passed) and revision B SIGNOFF OPEN (32 passed), die-area goal open; routed ECO 9 cells; own checks 17 of 17
     - +0.307
     - 0
     - +0.048
     - 0
     - 0
     - as the ``--record`` build
   * - release runs of release 1.3, on that build (:download:`excerpt <excerpts/release_1_3.txt>`)
     - 1e231bd
     - tile SIGNOFF PASS (29 passed); revision A SIGNOFF FAIL (31 passed, the die-area goal failed); revision B SIGNOFF FAIL (32 passed, the die-area goal failed)
     - +0.307
     - 0
     - +0.048
     - 0
     - 0
     - unchanged
   * - :doc:`fifo_reset`, tile rebuilt from an empty build on a new machine
     - 0e9cb00
     - tile flow of commit 6ae388d again; whole sign-off SIGNOFF PASS, 29 passed, 10.513 mW, figures equal to its record
     - +0.275
     - 0
     - +0.059
     - 0
     - 0
     - unchanged
   * - :doc:`fifo_reset`, top revision A with the repaired packet FIFO, first layout
     - d761bc5
     - from an empty build; whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open; 78.071 mW; routed ECO 4 cells; 1 of 320 spares covered (a spare flip-flop's Q)
     - +0.219
     - 0
     - +0.038
     - 0
     - 0
     - routed 43.2%
   * - :doc:`fifo_reset`, top revision B on that revision A
     - d761bc5
     - 11 spares, 28 nets; whole sign-off with ``--record``: SIGNOFF FAIL, 30 passed, ``frozen`` failed on one Via4 of ``armed``, which the ECO routed again below Via4
     - +0.188
     - 0
     - +0.038
     - n/a
     - 0
     - unchanged
   * - :doc:`fifo_reset`, ``low_nets`` stage before the routed ECO, on that route
     - 2dbcf95
     - 2 of 7 nets routed again below Via4 in 119 s, 18,713 nets unchanged; the ECO rounds after it put ``armed`` back on Metal5 (revision B's mapping reported it), not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - unchanged
   * - :doc:`fifo_reset`, top revision A, ``low_nets`` after the routed ECO
     - faa9ecf
     - whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open; 78.072 mW; routed ECO 4 cells; flat spread 0.412 ns; 1 of 320 spares covered
     - +0.178
     - 0
     - +0.038
     - 0
     - 0
     - routed 43.2%
   * - :doc:`fifo_reset`, top revision B on that revision A
     - faa9ecf
     - 10 spares, 27 nets at the first attempt; whole sign-off with ``--record``: SIGNOFF OPEN, 31 passed, ``frozen`` passed (27 nets rerouted, no cell added, moved, resized or removed), die-area goal open; 78.076 mW
     - +0.184
     - 0
     - +0.038
     - n/a
     - 0
     - unchanged
   * - :doc:`boundary_diodes`, tile rebuilt from an empty build
     - 8ad92f8
     - tile flow of commit 6ae388d again; whole sign-off SIGNOFF PASS, 29 passed, 10.513 mW; antennas of the GDS (own check) none over
     - +0.275
     - 0
     - +0.059
     - 0
     - 0
     - unchanged
   * - :doc:`boundary_diodes`, layout of commit 02c6722 rebuilt from its commit
     - 02c6722
     - to GDS, routed ECO 4 cells as recorded; antennas of the GDS (own check) FAIL, 58 gates over 200, worst 293.3 on Metal3 at tile 2's ``seed[93]``; not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - routed 43.2%
   * - :doc:`boundary_diodes`, top revision A with diodes at the tile and SRAM edges
     - 8ad92f8
     - from an empty build, 2,608 diodes and 212 fanout buffers before global route, setup +0.109 ns after its repair, routed ECO 6 cells; antennas of the GDS FAIL, 2 gates at 224.6 on Metal3 (tile 2's ``col_inc[57]``); its sign-off was stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - routed 44.8%
   * - :doc:`boundary_diodes`, top revision B on that revision A
     - 8ad92f8
     - first mapping shorted on ``spare_south_2_or2_1_0``, second over the antenna ratio on a 967 um net, and the ECO script then stopped; not signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - unchanged
   * - :doc:`boundary_diodes`, diodes beside the gates of the tile's inputs (trial patch, not kept)
     - 99c37ff
     - 291 diodes legalized; the tile's global route overflowed by 122 edges (90 on Metal3 beside the west pins) and stopped
     - n/a
     - n/a
     - n/a
     - 122
     - n/a
     - n/a
   * - :doc:`boundary_diodes`, top revision A, tile pins joined on Metal3
     - acd3bb8
     - ``low_nets`` on: 1 net routed again on Metal2 and Metal3; antennas of the GDS none over; whole sign-off with ``--record``: SIGNOFF OPEN, 30 passed, die-area goal open; 78.092 mW; flat spread 0.321 ns; 2 of 320 spares covered
     - +0.209
     - 0
     - +0.036
     - 0
     - 0
     - routed 44.8%
   * - :doc:`boundary_diodes`, top revision B on that revision A
     - acd3bb8
     - 12 spares, 31 nets at the fourth mapping; antennas of the GDS none over; whole sign-off with ``--record``: SIGNOFF OPEN, 31 passed, ``frozen`` passed (31 nets rerouted, no cell added, moved, resized or removed), die-area goal open; 78.097 mW
     - +0.209
     - 0
     - +0.036
     - n/a
     - 0
     - unchanged

The clean ``make signoff`` of commit e5e648d ran in a fresh clone with an
empty ``build/`` in 1 h 33 min at 8 threads. It rebuilt both layouts
exactly: its final DEFs equal those of the tile at commit ac82046 and the
top at commit 414afe0 (compared with their date lines left out), and its
top LEF and three Liberty views equal the committed ones byte for byte. The
two release runs read that build, each with its own output folder.

The clean ``make signoff`` of commit b11ca5c, release 1.1, ran the same way
in 1 h 38 min at 8 threads, with a landing check beside it for seven
minutes. Its final DEFs of both levels equal those of the build on which
the top's ``--record`` run was made (date lines left out), and its top LEF
and three Liberty views equal the committed ones byte for byte.

The clean ``make signoff`` of commit 48dbd69, release 1.2, ran the same way
in 2 h 16 min at 8 threads, 0 of 10 steps failed, with the landing check
beside it for twelve minutes. To fit the session, revision B's ECO and
views (``make revb-gds views-revb``) were started by hand in the same clone
once revision A's GDS was written, beside the top's sign-off step, and the
loop found them done. Its final DEFs of the tile and both top revisions
equal those of the ``--record`` build of commit b5decd1, and the views of
both revisions equal the committed ones. The first release run of revision B
was started before ``make revb-sources`` had written the patched sources
and failed on the missing files; it was run again once they were made. The
release runs read: tile SIGNOFF PASS, revision A SIGNOFF FAIL (31 passed,
the die-area goal failed) and revision B SIGNOFF FAIL (32 passed, the
die-area goal failed).

The clean ``make signoff`` of commit 0b2988b, release 1.3, ran the same way
in 3 h 21 min at 8 threads, 0 of 11 steps failed, with the landing check beside it for 22 minutes. Its final DEFs of the
tile and of both top revisions equal those of the main build on which the
``--record`` runs were made (date lines left out), and the views of the
tile and of both revisions equal the committed ones. To fit the session,
revision B's ECO and views (``make revb-gds views-revb``) and its patched
sources (``make revb-sources``) were made by hand in the same clone once
revision A's GDS was written, and the loop found them done. The release
runs were also started before the loop had ended, on parts of the build
that no later step changes: the tile's once its sign-off step had passed,
revision B's once its ECO and views were made, and revision A's once its
whole run had ended. The first release run of the tile read ``lock`` as
not applicable, because the clone had no copy of the locked files beside
it; a copy was put there and the tile's release run was made again, and
both top revisions' release runs were made with it.


Release 1.3 was declared again after its route stage learned to take off
the antenna diodes that the final wires do not need (commit d8b8a22). The
clean ``make signoff`` of that declaration was started at d8b8a22, beside
the main build's own route of the same commit, and its clone was moved to
commit 1e231bd while its top route ran. That commit adds only the
regenerated Liberty views that the ``rebuilt`` check compares, so every
stage input is the same, and the first sign-off step of the top ran on
1e231bd. The loop took 2 h 29 min at 8 threads, 0 of 11 steps failed, with
the locked files beside the clone from the start, so every run checked
``lock``. Its final DEFs of the tile and of both top revisions equal those
of the main build on which the ``--record`` runs were made (date lines
left out), and the views of both revisions equal the committed ones.
Revision B's ECO, views and patched sources were made by hand in the same
clone once revision A's GDS was written, and the loop found them done. The
release runs were started on finished levels before the loop had ended:
the tile's once its sign-off step had passed, revision B's once its ECO
and views were made, and revision A's once its whole run had ended. The
landing check ran beside the loop's last steps.
