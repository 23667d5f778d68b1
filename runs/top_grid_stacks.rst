Top grid: narrower via stacks in the strip (``top_grid_stacks``)
===============================================================

Why: both detailed routes of the top ended on M3.
The three violations left by ``top_signoff`` were M3 spacings to VSS by the strip's west edge, and the top's only VSS shapes on M3 are the pads of the grid's stacked vias from the M2 rails to the M7 straps.
The route of ``top_rebuild`` stood at 26 M3 spacings and 32 M3 shorts after twelve passes; it was stopped before it reported their places.

What was run: the top's floorplan and grid on preliminary slice views (the slice's clock-tree database of this build), at commit 94bbc2e, in a scratch build, then placement (``flow/epm_top/place.tcl``) and a global route with the flow's layer adjustments over the slice's open abstract, once on the grid as it was and once with ``-max_columns 2`` on the M2 to M7 connection.
No timing, clock tree or detailed route was run on either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seven cuts a layer (as before)
     - Two cuts a layer
   * - M3 pad of a stack
     - 0.496 by 0.034 um, across the M3 tracks
     - 0.106 by 0.034 um
   * - stacks with an M3 pad, VDD and VSS
     - 34,332 and 34,012
     - 34,332 and 34,012
   * - global-route resources, M3
     - 1,474,485
     - 1,751,934 (+19%)
   * - global-route resources, M5
     - 1,093,058
     - 1,288,101 (+18%)
   * - extra iterations to clear overflow
     - 9
     - 7
   * - overflow at the end
     - 0
     - 0
   * - wire length
     - 709,925 um
     - 706,876 um

Adding ``-ongrid {M3 M4 M5 M6}`` as well moved the M4 pads 24 nm off their rails' centre, leaving stepped stacks, so it was not taken.
Two cuts a layer add about 24 ohm to a stack by the platform's via resistances; with an estimated 100 mW in the strip over its 7,700 stacks a rail, that is about 0.5 mV, under 0.1% of the supply. Sign-off's drop analysis is the measure.

The flow takes two cuts a layer from this run on (``flow/epm_top/power_grid.tcl``); the rebuild of the top from a clean build uses it.
