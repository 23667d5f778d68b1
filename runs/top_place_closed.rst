Top placement closed
====================

Three causes of the first placement's misses were fixed in the RTL and the floorplan, and the top was synthesized and placed again on the same die.
Timing is at SS with the platform's average wiring estimate, ideal clocks, 30 ps uncertainty and 5% derates.

* The synchronizer's output now drives only the slice reset net (repeated through the gaps) and seven unit reset registers, kept apart in synthesis, the largest with about 360 loads.
  Stage 2 to slice 7's reset pin has +81.6 ps.
* The learn unit's compare of a key against the eight in-flight entries moved into the lookup stage and is registered.
  The event record path went from about +3.5 ps after repair to +229 ps.
* Each slice's chains come out on the south edge under that slice, on M5, with no repeaters.
  Slice 7's scan output has +226 ps and its scan input +317 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Closed
   * - setup WNS / TNS
     - -489.3 ps / -535.8 ns
     - +0.09 ps / 0
   * - hold, worst
     - +37.3 ps
     - +10.7 ps
   * - cells synthesized
     - 33,862
     - 33,426
   * - cells placed (repeaters)
     - 39,393 (3,188)
     - 38,543 (2,324)
   * - SLVT share
     - 9.2%
     - 8.2%
   * - strip utilization
     - about 40%
     - 42.8%

Repair leaves the tightest paths near zero: the AHB read multiplexer into the held read data (+0.09 ps), receiver 7's ready from slice 7's upstream valid (+1.2 ps, of which about 575 ps is the eight gap hops) and the learn buffer key registers (+1.2 ps).
They have no margin for the clock tree and routing yet.

The early sign-off run on this database passes lock, placement, sdc and exceptions.
``constrained`` fails on 72 ``eg_res_etag`` outputs, nine bits of each slice that are constant in the E-TAG (zero bits of the TPID and the reserved bits).
The slice drives them from tie cells, so its timing model has no arc for them.
