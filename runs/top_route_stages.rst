Top route in two stages (``top_route_stages``)
==============================================

This record takes up the top of ``clean_build_2`` (commit aed7c39 for the design, the build folder of that run) where its first detailed-route stage had left it: ``8_detail_route_first.odb``, 343 violations after four passes, all in the strip.
Every run below used 14 threads, on a machine of the same kind as ``clean_build_2``.

Why the second stage stopped
----------------------------

The second stage as first written (``DRT_STAGE=rest``) stopped in its first pass with DRT-1231 on ``u_lag_mask.gen_entry[47].entry[2]$_DFF_P_/SE``.
Two trials on that database, side by side with 7 threads each:

* with ``-no_pin_access``, so that the router takes the access points stored in the database by the first stage, it stopped with the same message on the same pin, about 6 minutes into its first pass;
* with the wires of that pin's net (``net2278``, a scan-enable net of 85 pins) destroyed first, it passed that point, and the pass went on.

The router's own pin access finds an access point for every pin of that database (``#stdCellPinNoAp = 0`` in the log), so the error comes from the first stage's wires at that pin, as the flow's notes on ECOs on a routed database describe.
``flow/epm_top/drt_no_access.txt`` lists the pin, and the second stage destroys its net's wires before routing.

The router's passes on a database with wires
--------------------------------------------

On a database whose nets have wires, the router runs its first three passes in its incremental mode (INCR), which routes only the nets without wires.
On this top each such pass takes as long as a whole first pass of the route: with the one net to route, the first ran at about 4.5 minutes a tenth and was stopped at 40% (591 violations).
The stage now runs the router's schedule pass by pass (``flow/epm_top/drt_steps.tcl``): one INCR pass with the parameters of the router's pass 0, then its repair passes 3 to 19, as far as the stage asks.

Hold repair in the same pass
----------------------------

On the first stage's database, extracted, the top read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS
     - +26.1 ps
   * - hold, FF
     - -17.6 ps (TNS -763.6 ps, 172 endpoints)
   * - worst hold path
     - ``scan_in[59]`` through its input buffer to ``u_slice_3/scan_in[2]``, against the slice model's 92.4 ps hold time

So the second stage became the timing ECO (``flow/epm_top/eco.tcl``) on the first stage's database, with the pins of ``drt_no_access.txt`` routed again: 247 hold buffers, 494 nets to route, and one INCR pass for them and ``net2278`` together.
In the ECO's own session, with the timer and the resizer loaded, the INCR pass took 66 minutes and left 999 violations; the first repair pass then ran at about 4 minutes a tenth and was stopped at 30%.
The route now runs in a session of its own (``flow/epm_top/route_steps.tcl``), where the same INCR pass took 45 minutes 28 seconds (48 minutes with its setup; peak 27.8 GB) and left the same 999 violations.
Each pass on this top thus takes 45 to 50 minutes, so in this build the second stage runs its INCR pass only and leaves the repair passes to a later stage.

.. list-table:: Violations after the second stage (router's report)
   :header-rows: 1

   * - Where
     - Count
     - Mostly
   * - strip
     - 997
     - M2 601, M1 204, M3 121, M4 47; metal spacing 762, end-of-line keep-out 101, shorts 86
   * - gaps
     - 2
     - M2

480 of them name a supply net (VDD 249, VSS 231), and ``net2278``, routed again, is in 49.
The M1 and M2 spacings are new against the first stage's 343; they lie where the INCR pass laid the new nets in the strip among the first stage's wires and did not repair them.

Timing ECO after the route
--------------------------

The flow's ECO stage on the second stage's database read setup +26.1 ps at SS and hold +6.7 ps at FF, both inside the specification's limits but hold short of the ECO's own 8 ps margin, and inserted 17 hold buffers.
Their route would have taken another 50-minute pass, so the stage was stopped before routing, and the final stage of this build takes the second stage's database as it stands (``make top-eco`` keeps the ECO as a stage of its own).

Final database
--------------

The final stage (filler, supplies, netlist, extraction, timing) ran on the second stage's database, and the GDS was streamed with the routed slice inside; the picture is ``top_stages_final.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, extracted
     - +26.1 ps
   * - hold, FF, extracted
     - +6.0 ps
   * - cells without taps and fill
     - 47,187 after the second stage's 247 hold buffers (the global-route stage counted 47,001; the difference of 61 was not traced)
   * - router's violations
     - 999

Scan flush and flat timing
--------------------------

``make scan-flush-top`` on the final databases passed: 117 chains (the top's 21 and the slices' 96), 433 shifts; ``scan-flush-top-fails`` failed as intended.

``make flat-timing`` read both final netlists, the top's parasitics and the slice's under each copy:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Slice clock offsets from the strip's mean (ps)
   * - SS
     - +11.0
     - +10.9
     - +3.8, +3.2, +26.4, +25.9, -57.1, -57.7, -58.7, -59.1
   * - FF
     - +286.7
     - -27.7 (TNS -6,259.7)
     - +0.0, -0.4, +19.3, +18.8, -59.4, -59.9, -60.7, -61.0

Slices 4 to 7 take their clock about 58 ps before the strip's registers at both corners, over the 30 ps budget, and that early clock is where flat hold misses.
At global route, on the flow's wire estimates, the same tree read every slice within -12.6 to +7.5 ps of the strip, with the strip's mean at 1,158.7 ps at SS; extracted, the strip's mean is 928.9 ps, slices 0 and 1 come 227 ps earlier than estimated, and slices 4 to 7, the farthest from the strip's root, 295 ps earlier.
The flow's estimate of the clock's long wires to the east half is the likely cause, and the tree is balanced on that estimate: a balance on the extracted wires of the routed top is the fix that this points to, not yet written.

Hand-off views of the top
-------------------------

``make handoff-top`` wrote the top's hand-off views from its final database: GDS (with the slice inside), the abstract (1,690 signal pins and the two supplies), its pin order, netlist, SPEF, Liberty at SS, TT and FF (each in a session of its own: 840 clock-to-output and 766 hold arcs, 1,692 ports), and one SDC for each of the modes func, shift and capture.

Sign-off
--------

``signoff run signoff/epm_top.toml -j 10`` ran on the final database and GDS, with the slice's views from ``clean_build_2``, started at 18:59.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, equiv, structure, bench, coverage, rtl, crossings, gatesim, mutants, placement, grid, macros, parasitics, corners
     - pass (grid after 64 minutes)
   * - slack
     - every item passes: setup +26.1 ps at SS, hold +6.0 ps at FF, the worst over func, shift and capture (+20.0 ps hold at TT); the group fails only on its pending row, now removed
   * - electrical
     - every item passes; the group fails only on its pending row, now removed: the constant outputs' buffers at their pins mended the 46 slew misses of ``top_signoff``
   * - lvs
     - 29 shorts, from the route's remaining violations in the strip (VDD and VSS to signal nets, signal nets to the LAG masks' gated clocks)
   * - power, exceptions, clocks, constrained, sdc
     - pass (power after 135 minutes, the others after 162)
   * - ir
     - every item passes: static drop 0.62% on VDD and 0.64% on VSS against 1.5% (1.90% and 1.95% in ``top_signoff``), with the slice abstract's supply straps in pieces; the group fails only on its pending row, now removed
   * - levels
     - every item passes; the group fails only on its pending row, now removed
   * - goals
     - pass
   * - drc (open)
     - 18 markers in 5 rules in the 520 of 2,600 windows that the deck ran: M4.S.2 10, M3.W.1 2, M5.S.2 2, M6.S.1 2, V4.S.1-2-3 2, all in the strip between x = 7 and 25 um; none of the 99,883 V6.S.1-2-3 markers of ``top_signoff``
   * - routing (open)
     - 4 of 23 items pass; the others are the router's violation rules (end-of-line keep-out on M2 to M5, cut spacing on V3 and V4, cut shorts on V2, M2 spacing and more), from the 999 left in the strip
   * - record (open)
     - no ``runs/signoff.csv`` row for the top, since no run of the top has passed

The run took 3 hours 20 minutes and ended ``SIGNOFF FAIL epm_top (not signed off): 22 passed; failed: ir, lvs, slack, electrical, levels; open: routing, drc, record``.
Of the failed groups, ir, slack, electrical and levels fail only on pending rows that nothing fails under any more, and those rows are removed; lvs (29 shorts) and the open routing and drc groups come from the route's remaining violations in the strip.

Own target checks
-----------------

``make -k targets`` on the final databases, run while the sign-off run went on: slice utilization, SLVT share (slice 8.8%, 2,608 of 29,760 cells; top 9.1%, 4,308 of 47,273), M6 reservation and gaps pass; the top's 47,273 placed cells are over the ceiling of 32,000 (2.95 times the estimate of 16,000); the IR share failed, since the top's sign-off report did not yet exist.
