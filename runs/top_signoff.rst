Top sign-off run
================

The top was built from its placement with ``make top-route`` on the views of the slice of ``slice_signoff_2``, with 6 threads, from the sources of commit 8daa27e.
A first detailed route with 12 threads did not finish; the second, with 10 threads and at most 20 passes (commit 43ec416, the same global route), reached the final database, and the final stage ran on it from commit 44c7046 with the supply connection of commit f1d21fa.

Hops between the gaps
---------------------

The trial to global route (``top_route_trial``) missed setup by about 510 ps because hops between gaps took up to 260 ps.
The trials of this run, all on the same slice views, found the cause in the global router and not in the plan's hop budget:

* The nets had stood 0.25 um apart about the middle of the slice pins.
  Spread over the slice's height two reserved tracks (0.384 um) apart, 841 of the 2,316 hop nets still ran more than 20 um on M2 or M4, down a gap, along a channel and back up, at up to 290 ps a hop, and setup missed by 815 ps at SS after global route.
* The router's own congestion report, with no extra iterations, showed cells over a slice with a capacity of one to three M6 tracks and four hops in some of them: it counts about three free M6 tracks in a cell over a slice, about what the reserved third gives, and many more on M2 and M4 in the channels.
* Route guides of our own kept every hop between gaps straight on M6 (via stacks at the repeaters, an M6 band three cells tall, M5 and M4 to the slice pin).
  The detailed router met 14,678 violations in the first tenth of its first pass with guides one cell wide, and 24,134 with the stacks and the runs in the gaps widened, against 4,217 without them in the earlier trial, and 60,826 by six tenths.
  With every other net taken out it routed four guided hops clean in one pass, but the 1,848 guided hops alone met 20,443 violations in the first tenth, so the guides crowd each other in the gaps and were left out.
* Holding the clock to M4 and above made no difference to that count (24,134 against 24,190 with M2 and above), and was left out too.
* Twins of the slice's abstract for the global router, counted by hop nets with more than 20 um on M2 or M4 after ten extra iterations: the open twin 841; without the supply pins 2,068; the real abstract with its M6 obstruction given a design-rule width of 0.032 um 2,068; without the M5 obstruction 344, but with 53 M5 guides over the slices' interiors, where no wire may go; a speck of M6 obstruction 872; the supply pins cut to specks 779; no extra iterations 324, with overflow left; all of M6 counted (no quarter held back) 449 and no overflow.
  Routed alone before anything else, 296 of the 1,848 hops between gaps still left M6.

The flow now counts all of M6, and the remaining hops that leave M6 are mostly the last hop from gap 0 into the strip (317 hop nets with more than 20 um on M2 or M4, which includes those).
Global route then ended at -62.2 ps setup (TNS -3,210, paths inside the strip) and -12.3 ps hold at FF before repair, with no overflow, and repair at global route brought both inside.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - clock tree
     - -93.6 (TNS -11,894)
     - +9.8
     - one round of four BUFx4 and one BUFx2 on the strip root
   * - global route
     - +9.2
     - +2.4
     - no overflow; balance after repair: a BUFx2 ahead of slices 4 to 7, then a BUFx4 and a BUFx2 taken off the strip root, offsets -5.9 to +18.1 ps

Detailed route
--------------

Both routes met the same counts pass for pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Note
   * - first
     - 31,066
     - 38 minutes with 10 threads (27 with 12)
   * - second to fourth
     - 4,732, 3,413, 453
     - the second ended 80 minutes from the start
   * - fifth to ninth
     - 129, 41, 21, 19, 19
     - up to 30 minutes a pass, the router at 42 GB with 10 threads (43 GB with 12)
   * - tenth to eighteenth
     - 7, 6, then 5
     - 3 to 7 minutes a pass
   * - nineteenth and twentieth
     - 3 and 3
     - the route ended 3 hours 33 minutes from its start

The first pass's violations lay mostly in the strip (M2 spacing, end-of-line keep-out and shorts) and at V6 (cut spacing) and M6 (shorts).
The three that are left are M3 spacing between VSS and two port nets, ``net2217`` at (16.2, 243.0) um and ``net2315`` at (5.3, 7.5) and (5.0, 8.1) um, by the strip's west edge.

Trials of the final stage
-------------------------

While the route ran, the final stage, the GDS, the scan flush, flat timing and our own target checks were tried on a copy of the global-route database.
They found four faults, each mended before the routed database reached them:

* KLayout counted the slice abstract's relative LEF path from the DEF's folder and made an empty stand-in for the slice; the stream now names it in full.
* The clock trunk's and the balance's buffers share their names with the nets that they drive, and Icarus refused the netlist (32 pairs); the final stage now gives each such net the suffix ``_net``.
* Flat timing passed a list to ``get_full_name``, which takes one object, and its failing case gave the timer a SPEF without a net, which it refuses; both were mended.
* On the trial the scan flush of the top's final netlist passed: 117 chains (the top's 21 and the slices' 96), 433 shifts.

Final database
--------------

A first sign-off run on the routed top found the clock trunk's and the balance's 25 buffers with their supply pins on no net: ``global_connect`` skips cells marked do-not-touch.
The final stage now lifts the mark around it and stops if any supply pin is left on no net, and was run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, extracted
     - -27.7 ps (TNS -44.1 ps), strip paths into ``u_learn.lookup_key`` and ``rdata_held``
   * - hold, FF, extracted
     - -36.6 ps (TNS -4,396 ps), top input ports and strip registers into the slices
   * - cells (own check)
     - 44,443 without taps and fill
   * - router's violations
     - 3

The hold misses and the clock offsets below share one cause.
Slices 0 to 3 take their clock from leaf buffers at the south edge, 92 um below their clock pins, over wire that the router laid on lower metal: at FF the last net reads 115 to 146 ps of slew and up to 48 ps of wire delay, which global route's estimate did not show.
Slices 4 to 7 have a trim buffer 3 um from the pin and read 40 ps.
The slice's timing model turns the slow clock edge into a longer hold requirement at its inputs (92 ps at ``u_slice_3``).

Flat timing
-----------

``make flat-timing`` read both final netlists, the top's parasitics and the slice's under each copy.
Every driver with a wire has parasitics; 8 unused AHB inputs and 96 tie cells (12 a slice) have no wire.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Slice clock offsets from the strip's mean (ps)
   * - SS
     - -27.7 (TNS -44.1)
     - +1.1
     - +18.6, +18.3, +16.9, +32.1, +5.1, +7.0, -16.3, -17.4
   * - FF
     - +290.0
     - -49.4 (TNS -9,285)
     - +30.8, +31.1, +29.8, +42.7, -7.0, -4.9, -25.2, -26.1

The offsets are for slices 0 to 7 in order; slices 0, 1 and 3 are over the 30 ps budget at FF and slice 3 at SS as well.
Flat hold at FF is 13 ps worse than sign-off's (-36.1 ps), which times the slices by their timing models.
``make flat-timing-fails`` failed as intended on slice copies without parasitics and on one slice's tree made 40% slower.

Sign-off
--------

``signoff run signoff/epm_top.toml`` ran on the final database and GDS of commit f1d21fa with the slice's views from ``slice_signoff_2``.
A first run was stopped after 35 minutes, when a make call without the routed slice named had rewritten the slice's views under it; the views were written again from the routed slice, equal byte for byte to those that the top was built on, and the run started again.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lvs, crossings, equiv, gatesim, rtl, placement, grid, macros, power, parasitics, corners, antenna, clocks, sdc, exceptions, constrained
     - every item passes; each failed only on its pending row from before routing, now removed (antenna: the kit has no antenna rules)
   * - design, bench, coverage, mutants, size, lock
     - pass
   * - structure
     - 8 unread AHB inputs (HBURST, HPROT, HTRANS[0]) not listed; now listed under ``[[allow]]``
   * - drc
     - 99,883 markers of V6.S.1-2-3 in the 520 of 2,600 windows that the deck ran, in the grid's M2 to M7 via stacks
   * - electrical
     - 46 pins over the slew limit at SS, worst 0.706 ns, on buffers of the fixed E-TAG outputs
   * - slack
     - setup -27.7 ps at SS (2 endpoints); hold -36.1 ps at FF (326 endpoints) and -11.6 ps at TT (5)
   * - ir
     - 1.90% on VDD and 1.95% on VSS against 1.5%

The run took 81 minutes and ended ``SIGNOFF FAIL epm_top``.
Besides the groups above, clocks, sdc, exceptions and constrained passed every item but their pending rows from before routing, now removed, and goals passed.
The routing group found the router's 3 M3 spacing violations by the strip's west edge, levels failed because the slice's own run fails, and record had no passing run to record.

The picture is ``top_final.png``: M2 in the strip and the gaps, and the hops on M6 over the slices.

