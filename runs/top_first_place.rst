First placement of the top
==========================

The top was synthesized around eight copies of the slice, whose abstract and timing models came from the placed slice, and placed on the 1003.5 by 236.0 um die.
The slices stand on a 117.888 um pitch (9.888 um gaps), the strip is 50.4 um wide, and every gap to the die edge is 9.984 um.
Timing is at SS with ideal clocks, 30 ps uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells placed, without taps
     - 39,393 (33,862 from synthesis, 3,188 repeaters, 1,638 port buffers, the rest repair)
   * - SLVT share
     - 9.2%
   * - WNS / TNS, platform's average wiring
     - -489 ps / -536 ns
   * - WNS / TNS, wiring costed as M6
     - -240 ps / -399 ns
   * - broadcast to slice 7, slack
     - +202 ps
   * - upstream from slice 7, slack
     - +173 ps
   * - M6 tracks over slice 0
     - 416 functional nets on 1,125 reserved tracks (37%)

The long nets of the plan, the broadcast and the upstream channels, close with room to spare, with one LVT BUFx12f repeater in each gap (52 ps a hop at SS on M6).
Three other groups of paths miss.
The synchronized core reset fans out to about 7,400 flops and the eight slice reset pins in one cycle (-156 ps into the LAG masks, -353 ps at the slice reset pins).
The learn unit's write into the event queue runs through about 15 logic levels (-227 ps).
The slices' scan chains come out on the west edge, about 1 mm from slice 7, which does not fit 40% of a 1 ns period in capture mode (-489 ps).

The second run (record "Top placement closed") gives the reset its own registered copies for each unit, registers the in-flight key compare, and brings each slice's chains out on the south edge under that slice.

The top has about 7,450 core flops, more than 12 chains of 400 hold, so ``TOP_CORE_SCAN_CHAINS`` is now 20.
The top's cell count is about 2.5 times the planned 16,000, mostly storage that the interface sizes call for (LAG masks, in-flight table, receive buffers, event queue and free list in flip-flops, since the top has no SRAM).

Global routing of this database with the slices' M6 reservation as abstract obstructions took 29 minutes and ended congested.
The router widens each obstruction band and blocks M7 above the slices too, so the reserved tracks cannot be used as drawn.
Routing of the top is not done yet.

The bumps stand on a 40 um pitch for each rail on M9, the two rails offset by 20 um, with M7 strap pairs every 5.36 um.
The flow's own static analysis at TT, with about 57 mW in each slice, read 0.53% on VDD and 0.73% on VSS at the top's cells, against the top's 1.5%.
It puts each slice's current on a single node, so it is an estimate; sign-off's own IR check has not run on the top.
