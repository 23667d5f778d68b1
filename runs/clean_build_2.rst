Second clean build (``clean_build_2``)
======================================

``make signoff`` was started at 05:56 on an empty build folder from commit aed7c39, on another new machine of the same kind, with nothing carried over.
The top's detailed route ran with the stage script of commit 9cfcdd2 (a violation report after every pass) and 14 threads (commit b91fa28), both landed before the target reached them.
The slice's sources are those of commit d9a6e8f, unchanged since.

Slice
-----

Every stage repeated the figures of ``slice_signoff_3`` and ``clean_build`` exactly: 29,738 cells at global route, no routing violation at the end of the detailed route, setup +11.0 ps at SS and hold +4.5 ps at FF on the final database, 51.5% utilization on the 112.32 by 224.64 um outline.
The detailed route took 98 minutes with 8 threads (107 in ``clean_build``), with passes of 23, 27 and about 20 minutes, then shorter.
From synthesis to GDS the slice took 2 hours 12 minutes.

``signoff run signoff/epm_slice.toml``, started by the target beside the top's flow, ended ``SIGNOFF PASS epm_slice``: 28 groups passed, and frozen, antenna, rebuilt, levels, goals and faults did not apply.
Its figures equal those of ``slice_signoff_3``: setup +11.0 ps, hold +4.5 ps, 63.802 mW, 2.565e5 um of wire, 29,391 timed endpoints.

Top to global route
-------------------

The top's stages (6 threads) repeated the figures of ``clean_build`` exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures at the stage's end
   * - floorplan, grid, placement, trunk
     - 6
     - die 1037.184 x 244.608 um; 38,703 top cells with 2,316 repeaters; setup -19.5 ps at SS
   * - clock tree
     - 9
     - setup -100.3 ps at SS before routing, hold +9.8 ps at FF
   * - balance on routed wires
     - 5
     - offsets -12.5 to +7.9 ps after five rounds (12 delay buffers in, 2 out)
   * - repair on a new route
     - 25
     - setup +6.7 ps, hold +10.1 ps, offsets -12.6 to +7.4 ps
   * - last repair on a fresh route
     - 8
     - no overflow; setup +11.2 ps at SS, hold +14.5 ps at FF; 47,001 cells

Detailed route, first stage
---------------------------

The first stage began at 09:10 with 14 threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
     - Router's peak
   * - first
     - 27,839
     - 49 (59 with 12 threads in ``clean_build``)
     - 25.5 GB
   * - second
     - 3,537
     - 61 (71 with 12 threads)
     - 27.9 GB
   * - third and fourth
     - 2,875 and 343
     - 55 in all; the stage wrote ``8_detail_route_first.odb`` at 11:52
     - 27.9 GB

Both passes left exactly the counts of ``clean_build``, so the thread count did not change the route, and 14 threads took 15 to 17% less time than 12.
The router writes its report after every pass but the first (``8_detail_route_first_drc.rpt-1.rpt`` after the second pass), and that report gives the places that ``clean_build`` could not read:

.. list-table:: Violations after the second pass, by region
   :header-rows: 1

   * - Region
     - Violations
     - Mostly
   * - strip (x below 48.768 um)
     - 3,391
     - M2 1,841 and M3 1,189; end-of-line keep-out 1,345, spacing 677, shorts 666
   * - over the slices
     - 131
     - V6 cut spacing 78, M6 and M7 30
   * - gaps
     - 15
     -

The strip holds 96% of what is left, spread over its whole width (between 385 and 667 in each 5 um column from x = 5 to 40 um), and denser in three bands of its height (y = 0 to 20, 80 to 120 and 220 to 240 um, 2,183 of the 3,391).
650 of them involve a clock net and 661 a supply (the rails, or the pads of the grid's stacks), and the nets most named belong to the LAG masks, the event queue and the free list, the strip's storage in flip-flops.
Our own count on the global-route database puts 42,939 cells in the strip, 54.2% of its row area and 20.6 pins per um2, against 4.5% in the gaps.
So the detailed route's long passes come from the density of the strip, sized for 40% of the logic as synthesized (specification, section "Top"), which scan, the trees and repair took to 54%.
A wider strip is the fix that this points to; it changes the die derived in the specification and was not tried in this build.

The second stage (``DRT_STAGE=rest``) stopped two seconds into its first pass on that database with ``[ERROR DRT-1231] Pin u_lag_mask.gen_entry\[47\].entry\[2\]$_DFF_P_/SE does not have access point``, so ``make signoff`` ended there with an error.
A second detailed route on a routed database of this top cannot begin as the stage is written: the router finds no access point for a pin that the first run's wires crowd.
The split of the route in two stages (commit 77328f8) had been tried only on the flow's small example design; the stage must destroy the wires of the nets that the router names and start again, or the route must run in one piece.

Hand-off views
--------------

``make handoff-slice`` wrote the slice's hand-off views from its final database in about a minute: GDS, the abstract with the M6 reservation, its pin order, Liberty at SS, TT and FF, netlist, SPEF, and one SDC for each of the modes func, shift and capture (written by OpenSTA from the mode's constraints, with the clocks propagated).
The top's part of the target needs the top's final database, which this build has not reached.
Its scripts were tried on a copy of the top's global-route database in its place: the abstract (1037.184 by 244.608 um, 1,692 pins with the two supplies), the pin order (1,690 signal pins on the die edges) and the functional SDC were written, and the timing model at SS, with wires estimated from placement in a changed copy of the script since that database has no SPEF, gave 840 clock-to-output arcs and 766 setup and hold arcs.
None of these tries is a view of the routed top.

Kit update
----------

The kit update bans sub-x1 inverters and buffers, hold buffers included, and SLVT four-input AOI and OAI cells.
A count on the slice's final database found one banned instance, an ``AOI211x1_ASAP7_75t_SL``; the platform's own dont-use list already bars every cell of sub-x1 drive.
The top was not counted, and the kit update has not been started.

Not done
--------

The top's detailed route did not end, so nothing of the routed top has been extracted, timed or signed off in this build, and the scan flush, flat timing and our own target checks of the final top were not run.
