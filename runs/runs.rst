Runs
====

One row for each run that decided something.
Setup is at SS and hold at FF unless noted, in ps; overflow is global routing's, DRC the router's markers.

.. list-table::
   :header-rows: 1

   * - Run record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``slice_pending_depth`` (depth 4)
     - slice
     - detailed placement
     - -1.5
     - -5.3
     - not repaired
     -
     -
     - 49.3% of 108 x 216 um, 17,168 cells
   * - ``slice_pending_depth`` (depth 8)
     - slice
     - detailed placement
     - -2.4
     - -12.8
     - not repaired
     -
     -
     - 53% of 108 x 216 um, 22,806 cells
   * - ``slice_route``
     - slice
     - GDS and a whole sign-off run
     - -30.7
     - -1,168
     - -71.7 (-83.6 at SS)
     - 0
     - 0
     - 55.5% of 108 x 216 um, 29,218 cells
   * - ``slice_route`` (rebuild)
     - slice
     - GDS
     - -25.0
     - -1,277
     - -12.7 (+4.0 at SS)
     - 0
     - 0
     - 55.6% of 108 x 216 um, 29,588 cells
   * - ``top_first_place``
     - top
     - detailed placement
     - -489
     - -535,827
     - +37.3
     - congested (trial)
     -
     - 1003.5 x 236.0 um, 39,393 cells
   * - ``top_place_closed``
     - top
     - detailed placement
     - +0.09
     - 0
     - +10.7
     -
     -
     - 1003.3 x 236.0 um, 38,543 cells
   * - ``slice_route_112``
     - slice
     - detailed route
     - -19.4
     - -495.7
     - +6.1
     - 0
     - 0
     - 112.32 x 224.64 um, 29,653 cells
   * - ``slice_signoff``
     - slice
     - GDS and a whole sign-off run
     - +11.4
     - 0
     - -27.1 in shift mode, met in func and capture
     - 0
     - 0
     - 51.4% of 112.32 x 224.64 um, 29,683 cells
   * - ``top_route_trial``
     - top
     - global route
     - -510 before repair
     - -36,509
     - -32.6 before repair
     - 3
     -
     - 1037.184 x 244.608 um, 38,700 cells placed
   * - ``slice_signoff_2``
     - slice
     - GDS and a whole sign-off run
     - +10.2
     - 0
     - +7.0 in func; -20.2 in shift and capture on one path
     - 0
     - 0
     - 51.4% of 112.32 x 224.64 um, 29,625 cells
   * - ``slice_signoff_3``
     - slice
     - GDS and SIGNOFF PASS
     - +11.0
     - 0
     - +4.5 in every mode
     - 0
     - 0
     - 51.5% of 112.32 x 224.64 um, 29,738 cells
   * - ``top_signoff``
     - top
     - GDS and a whole sign-off run
     - -27.7
     - -44.1
     - -36.1 (-49.4 flat)
     - 0
     - 3 after twenty passes
     - 1037.184 x 244.608 um, 44,529 cells routed
   * - ``top_rebuild``
     - top
     - global route; detailed route stopped in its thirteenth pass
     - +1.9 (global route)
     - 0
     - +3.1 (global route)
     - 0
     - 58 after twelve passes
     - 1037.184 x 244.608 um, 48,683 cells at global route
   * - ``top_grid_stacks``
     - top
     - global route of the placed top, before the clock tree, on preliminary slice views
     -
     -
     -
     - 0 (7 extra iterations, against 9 with full stacks)
     -
     - 1037.184 x 244.608 um, 38,717 top cells placed
   * - ``clean_build`` (slice)
     - slice
     - GDS and SIGNOFF PASS, from an empty build folder
     - +11.0
     - 0
     - +4.5 in every mode
     - 0
     - 0
     - 51.5% of 112.32 x 224.64 um, 29,738 cells
   * - ``clean_build`` (top)
     - top
     - global route; detailed route in the first of two stages
     - +11.2 (global route)
     - 0
     - +14.5 (global route)
     - 0
     - 3,537 after two passes
     - 1037.184 x 244.608 um, 47,001 cells at global route
   * - ``clean_build_2`` (slice)
     - slice
     - GDS and SIGNOFF PASS, from an empty build folder
     - +11.0
     - 0
     - +4.5 in every mode
     - 0
     - 0
     - 51.5% of 112.32 x 224.64 um, 29,738 cells
   * - ``clean_build_2`` (top)
     - top
     - global route; detailed route in the first of two stages, 14 threads
     - +11.2 (global route)
     - 0
     - +14.5 (global route)
     - 0
     - 3,537 after two passes, 3,391 of them in the strip
     - 1037.184 x 244.608 um, 47,001 cells at global route
   * - ``top_route_stages``
     - top
     - GDS and a whole sign-off run; the route's second stage with its INCR pass only
     - +26.1 (final stage)
     - 0
     - +6.0 (final stage); -27.7 in flat timing
     - 0
     - 999, 997 of them in the strip
     - 1037.184 x 244.608 um, 47,187 cells
   * - ``top_clock_eco``
     - top
     - clock balance on extracted wires, route ECO, GDS; sign-off's slack, electrical and lvs groups
     - +26.6 (sign-off)
     - 0
     - +8.8 (sign-off); -10.1 in flat timing
     - 0
     - 2, both in the strip
     - 1037.184 x 244.608 um, 47,214 cells
   * - ``top_signoff_final``
     - top
     - two whole sign-off runs on the final database of ``top_clock_eco``: the first failed only on three pending rows with nothing left under them; the second, with them removed, ends SIGNOFF PASS
     - +26.3 (sign-off)
     - 0
     - +7.3 (sign-off); -9.6 in flat timing
     - 0
     - 0 (router's checker); no drc marker in 520 windows
     - 1037.184 x 244.608 um, 47,214 cells
   * - ``top_port_hold``
     - top
     - port hold stage (236 hold buffers on the port-to-slice paths, routed to 0 violations), GDS, flat timing and a whole sign-off run, which ends SIGNOFF PASS
     - +27.2 (sign-off)
     - 0
     - +11.0 (sign-off); +1.5 in flat timing
     - 0
     - 0 (router's checker); no drc marker in 520 windows
     - 1037.184 x 244.608 um, 47,450 cells
