Top rebuilt on the signed-off slice, to global route
====================================================

After the whole sign-off run of the top (``top_signoff``) the top was rebuilt from its floorplan with 6 threads on the views of the signed-off slice (``slice_signoff_3``), with a fix for each of that run's misses.
The first trials ran in a separate build on the views of the slice of ``slice_signoff_2``; the rest ran in the main build (``make build/epm_top/7_global_route.odb SLICE_DB=build/epm_slice/9_final.odb``).
The top's detailed route has not ended since, so none of these fixes has been measured by a sign-off run yet.

Fixes and what they were judged on
----------------------------------

.. list-table::
   :header-rows: 1

   * - Miss in ``top_signoff``
     - Cause found
     - Fix
     - Judged on
   * - V6.S.1-2-3, 99,883 markers
     - the grid's M2 to M7 via stacks: V6 arrays of eight cuts at a 66 nm pitch, 34 nm apart, against 45
     - a 78 nm cut pitch on that connection
     - the rebuilt grid: all 80,892 V6 arrays have seven cuts 46 nm apart
   * - static IR drop 1.90% and 1.95%
     - the worst points were the slices' terminals: the analysis draws a macro's current from the middle of each of its pin shapes, and each slice supply pin was a whole strap, 111 um of 32 nm M6, fed from the nearest M7 strap 0.9 um or more away; the cells of the strip and gaps dropped at most 0.7%
     - the slice abstract gives each strap as twenty abutting pieces of the same metal, so the slice's current is drawn along its straps as its own grid draws it; the slice's own drop along its straps is its own sign-off's figure (0.30%)
     - an own analysis of the grid with the slices' currents alone (``scripts/slice_current_ir.tcl``, 63.8 mW a slice): 1.90% on the old abstract, as sign-off read it, and 0.17% on both rails with the pieces, on the old and on the rebuilt grid
   * - 46 pins over the slew limit, worst 0.706 ns
     - synthesis put a BUFx2 ahead of each constant E-TAG output; placed with the strip, it drove its port across the die, and repair leaves a constant net alone
     - those buffers stand at their ports like the port buffers, with their tie cells beside them; global-route repair keeps 30% of slew in hand
     - placement
   * - hold -36.1 ps at FF into the slices
     - slices 0 to 3 took their clock from leaf buffers in the south channel, 92 um from their pins, with up to 146 ps of slew at FF
     - the leaves stand in their gaps beside the slice clock pins, the strip's leaf beside leaf 0, and the wire up the gap lies ahead of them
     - the clock trunk: 9 buffers and 1,011 to 1,012 um to every slice pin, 1,006 um to the strip's root
   * - setup -27.7 ps at SS in the strip
     - 37 ps lost between the global route's estimate and the extracted route
     - global-route repair keeps 40 ps of setup and 15 ps of hold in hand (10 and 5 before)
     - global route, below
   * - hold in shift and capture of the slice, from ``core_rst_n``
     - the top gave its reset ports no hold check, so the slice kept -30 ps
     - the top times ``core_rst_n`` in shift as a clocked test input with its hold check into the slices and holds it high in capture; the slice takes its port table's minimum
     - the slice's sign-off run (``slice_signoff_3``)

Trials
------

* With ``core_rst_n`` timed against the mean clock in the flow's own mode, the repeated wire to slice 7 read 740 ps short of a 1 ns setup check that no sign-off mode has (shift runs at 10 ns and capture holds the input), and the timer put the same reference pin on a late arrival given without one; the flow's mode now gives that port only the hold check.
* Repair on the first global route ran hold repair on 3,152 endpoints in the strip, short by up to 61 ps against slices that the later balance would move, and made no step in 25 minutes; the routed clock was then balanced in a stage of its own ahead of repair (``route_balance.tcl``).
* Repair after a balance in the same session stopped at once on an inconsistent parasitics state (EST-0104), so each stage that repairs starts from a fresh global route of the database before it.
* Each full global route laid the clock nets differently: the same tree read the slices' registers -11 to +9 ps against the strip's mean at the end of the balance stage, +21 to +46 ps after the repair stage's own route, and -43 to -35 ps on the next full route, where repair then started from setup -9 ps and hold -32 ps short of their margins.
  The router found no clock net (GRT-0019) in those full routes, because it ran before the timer was loaded, and laid the clock as signals, while a balance's incremental routes, with the timer loaded, laid the nets that it touched as clock nets.
* Holding the clock to M4 and M5 met setup 751 ps short on the hops to slice 7 (183 ps a hop against 84, 46 fF of wire against 35).
  Marking the clock nets as CLOCK in the database did not change GRT-0019.
* The routing stages now load the timer and the constraints before the first route, with a run-time copy of the slice's views for the open twin of its abstract, and the router finds the clock nets (1,509 to 1,517).
  With the clock held to M4 and M5 the same 751 ps miss came back, and the route guides showed why: the hop ``bc_addr_11__gap1`` ran 140 um on M2 and 137 um on M3 and none on M6, since the clock took the gaps' M5, where the hops climb to their slice pins.
  With the clock free on M2 to M7 and known to the router, the same hop ran 115 um on M6 and 75 um on M5 in its gap; the flow keeps that.
* The balance stage with the clock on M4 and M5 read slice 0 up to 80 ps after the others and ended at -33 to +33 ps, since trims came only in its first round; trims now come in every round while a slice lies more than 10 ps before the latest, over up to eight rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - placement
     - -19.5
     - not repaired
     - 38,703 top cells, 2,316 of them repeaters
   * - clock tree
     - -100.3
     - +9.8
     - five BUFx4 on the strip's root; offsets -18.8 to +19.6 ps on estimated wires
   * - balance on routed wires, clock on M2 to M7
     -
     -
     - offsets -107.9 to -61.4 ps before, -11.5 to +8.8 ps after four rounds
   * - repair on a new route, clock on M2 to M7
     - -11.3
     - -13.0
     - the balance after repair added a BUFx4 and a BUFx2 on the strip's root; offsets -5.3 to +1.4 ps
   * - balance on routed wires, clock on M4 and M5 unknown to the router
     -
     -
     - offsets -62.9 to +27.0 ps before (slices 0 and 1 late, 2 to 7 early), -18.0 to +27.0 ps after a BUFx2 ahead of slices 2 to 7; repair then met the hops 751 ps short
   * - balance on routed wires, clock on M4 and M5 known to the router
     -
     -
     - offsets -53.1 to +47.8 ps before, -33.2 to +33.4 ps after; repair met the hops 754 ps short
   * - balance on routed wires, clock known to the router on M2 to M7 (commit 4f5a455)
     -
     -
     - offsets -110.0 to -63.1 ps before, -6.2 to +22.6 ps after five rounds (trims ahead of slices 4 to 7, 0 to 3 and 4 to 7, then 2 BUFx4 and a BUFx2)
   * - repair on a new route, same commit
     - +0.5 against its 40 ps margin (from -32.5)
     - -7.3 against its 15 ps margin, still repairing
     - setup repair cleared all 397 endpoints; hold repair started on 2,841 endpoints (worst ``u_slice_7/scan_in[7]``) and was stopped after 14 minutes, when the session had to end, so the stage wrote no database

Hold repair at global route
---------------------------

The repair stage was run again from the balance stage's database of commit 4f5a455.

* Setup repair cleared its 397 endpoints again, and hold repair on the estimate from the global route started on 3,003 endpoints below the 15 ps margin (worst -22.9 ps at FF, ``u_slice_7/scan_in[7]``, TNS -3,413 ps).
  It had made no pass after 50 minutes: a debugger's stack showed the resizer routing again, for each hold buffer, every net that it had touched, and the router rebuilding the usage of its whole grid each time.
* The estimate was written out as parasitics and read back.
  The reader then dropped the internal nodes of the 48 nets named like an instance (the clock trunk's and the balance's), taking them for that instance's pins (STA-1652), and the hold picture moved (2,288 endpoints, worst -13.9 ps, in the strip): such nets are now renamed first, and the stage stops if the reader meets a pin that does not exist.
* Read back over the router's estimate, the resizer still routed again for every buffer.
  Put on placement estimates, which it updates without routing, with the route's estimate read over them, it repaired all 3,003 endpoints with 3,833 hold buffers in 8 minutes, to +8.6 ps (below the 15 ps margin on a few, RSZ-0064).
* Legalization went through, and the incremental route after it then stopped on a segmentation fault; with the router put in its incremental mode ahead of hold repair, the stage ran to its end (``flow/epm_top/hold_repair.tcl``, commit 286627a).
* The balance after repair read the slices +25.8 to +59.0 ps from the strip's mean and added two BUFx4 on the strip's root (-2.9 to +9.7 ps after), which left setup at -15.9 ps and hold at -12.9 ps at the stage's end, for the last repair stage on a fresh route.

The last repair stage (``global_route.tcl``) then ran on a fresh route of that database.
With the router knowing the clock nets, the fresh route read the slices +0.2 to +12.3 ps from the strip's mean, where the repair stage's balance had left -2.9 to +9.7 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - fresh route, before repair
     - missed on 515 endpoints against 40 ps
     - -38.5 on 448 endpoints against 15 ps
     - 23 buffers for 18 slew misses
   * - after repair
     - +1.9
     - +3.1
     - 1,349 cells resized, 377 hold buffers; no overflow; 48,683 cells in all, 83% of the area outside the slices

The worst setup paths are the flow's own: from the ``scan_in`` ports, timed against the 1 ns clock with 400 ps of input delay, into scan inputs behind up to a dozen hold buffers that the same ports' hold checks call for; in shift mode sign-off times them against 10 ns.
Detailed routing started from this database with 12 threads.

Detailed route
--------------

``make build/epm_top/8_detail_route.odb`` ran on that database with 12 threads from commit eb5cfb7 (20 passes at most, as before).
The router's peak was 28.5 GB, against 42 GB on the route of ``top_signoff``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - first
     - 34,882
     - 27 minutes
   * - second to fourth
     - 6,936, 6,537, 904
     - 37, 20 and 20 minutes
   * - fifth to tenth
     - 276, 132, 97, 64, 63, 61
     - 12 minutes falling to 9, then 15, 10 and 9
   * - eleventh and twelfth
     - 58, 58
     - 8 minutes each
   * - thirteenth
     - running when the session ended
     - the route stood 3 hours 20 minutes from its start

After the tenth pass the 61 left were 26 M3 spacing and 33 M3 short violations and 2 M4 spacing violations; after the twelfth, 26 M3 spacing and 32 M3 short violations. The router reports their places only at its end.
The route did not end within the session and was stopped with it, so it wrote no database; it is to run again, and its stubborn passes to be read from the router's report before then.

Timing ECO on the routed top
----------------------------

A stage on the routed database ahead of the final stage (``flow/epm_top/eco.tcl``) extracts it in a session of its own (extraction drops the router's patches from the database), times it at SS and FF, and repairs where setup misses 5 ps or hold 8 ps: first by threshold swaps, which keep every wire, then by repair, with only new cells moved and the changed nets routed again incrementally.
With nothing to repair it passes the routed database through.
It was tried on the routed top of ``top_signoff`` (an older slice under the new views, so its figures are not the rebuilt top's): five threshold swaps took setup from -27.7 to +6.5 ps at SS, and hold repair added 907 cells, legalized with every other cell locked, in about four minutes.
The detailed router then began a full first pass over the whole top at 31 GB and was stopped after 12 minutes, so how long an ECO route of the top takes is not known.

Next: find the stubborn M3 violations, detailed route again, the ECO and final stages and a whole sign-off run of the top, then flat timing and our own checks (``make signoff``).
