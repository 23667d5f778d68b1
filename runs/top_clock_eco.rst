Clock balance on the routed top (``top_clock_eco``)
===================================================

This record takes up the top of ``top_route_stages`` (the build folder of that run, design of commit aed7c39) at its second route stage's database, ``8_detail_route.odb``, and runs the new ECO stage on it: a clock balance on the extracted wires, the timing ECO, and the route of what they changed.
Flow of commit 66239cb; every route ran with 14 threads on a machine of the same kind as ``clean_build_2``.

Repair passes in a session of their own
---------------------------------------

The first step of this session was the repair passes that ``top_route_stages`` had left to a later stage: rows 1 to 3 of ``flow/epm_top/drt_steps.tcl`` in a session of their own on ``8_detail_route.odb``.
The router ended at once, reporting no violation: its repair passes visit only the windows that hold a violation, and a router that starts on a database with wires knows none until a pass over the whole die has counted them (in the router's source, a repair pass returns at once when its list of violations is empty).
So every route of this top that starts from a database pays one whole-die pass first; the ECO stage's route therefore runs its INCR pass and its repair passes in one session, and the separate repair stage was dropped.

Why the slices were early
-------------------------

Flat timing of ``top_route_stages`` read slices 4 to 7 about 58 ps before the strip's registers, at SS and FF alike.
The balances of the clock-tree and global-route stages (``flow/epm_top/clock_balance.tcl``) take each slice's insertion from its timing view's ``max_clock_tree_path``, which is the latest register's arrival, while the flat check judges the mean of each slice's registers.
On the routed slice the two differ by about 47 ps at SS and 32 at FF, from ``flow/epm_top/slice_insertion.tcl`` on the slice's final netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew at the slice's clock pin in the top
     - Mean insertion of the slice's 4,313 registers
     - Timing view's latest register
   * - SS
     - 79.1 ps
     - 270.9 ps
     - 317.5 ps
   * - FF
     - 39.9 ps
     - 170.2 ps
     - 202.2 ps

With the view's figure the slices were balanced about 40 ps too early, and on the extracted wires the east half's branches were faster again than on the flow's estimates.

The balance
-----------

``flow/epm_top/eco_balance.tcl`` extracts the routed database, times it with the slice views, puts the slices' mean insertion in place of the views' figure, and balances as the earlier stages do: a BUFx2 ahead of every slice whose centre lies more than 10 ps before the latest slice's, round after round, then the strip's root or every slice moved against the centre of the whole spread.
Each delay buffer goes beside the load whose net it splits, where that net is a few micrometres long, so the extracted wires of the rest of the tree stand; the new buffers are legalised with every other cell held, and the nets whose pins changed lose their wires.

Offsets of each slice's registers from the strip registers' mean, in ps, as the balance measures them (about 4 ps later than flat timing measured the same database):

.. list-table::
   :header-rows: 1

   * - Slice
     - SS before
     - SS after
     - FF before
     - FF after
   * - 0
     - +7.9
     - -0.4
     - +3.7
     - -1.7
   * - 1
     - +7.4
     - -0.7
     - +3.3
     - -1.9
   * - 2
     - +30.5
     - +6.7
     - +22.9
     - +9.1
   * - 3
     - +30.0
     - +6.2
     - +22.5
     - +8.7
   * - 4
     - -53.0
     - +25.1
     - -55.7
     - -12.9
   * - 5
     - -53.5
     - +24.7
     - -56.2
     - -13.3
   * - 6
     - -54.5
     - +23.7
     - -57.0
     - -14.1
   * - 7
     - -54.9
     - +23.3
     - -57.2
     - -14.4

It took eight rounds and 27 delay buffers: six BUFx2 ahead of each of slices 4 to 7, one ahead of slices 0 and 1, and one BUFx4 on the strip's root; 34 nets lost their wires or were new.
Slices 4 to 7 lie 38 ps apart between the corners after it, since a chain of buffers is about 1.8 times slower at SS than at FF while the gap that it closes, in the wires of the east half's branches, is the same at both corners.

The timing ECO on the balanced database read setup +26.1 ps at SS and hold +10.9 ps at FF, both inside its margins, so it repaired nothing and passed the balance's nets to the route.

Route of the ECO stage
----------------------

One session (``flow/epm_top/route_steps.tcl``, rows 0 to 4), 14 threads, peak 29.6 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Mode
     - Minutes
     - Violations after it
   * - INCR (router's pass 0 parameters)
     - routes the balance's 34 nets
     - 51.5
     - 980
   * - repair, router's pass 3
     - violations only
     - 59.4
     - 345
   * - repair, pass 4
     - violations only
     - 15.0
     - 92
   * - repair, pass 5
     - violations only
     - 16.9
     - 3
   * - repair, pass 6
     - violations only
     - 3.9
     - 2

The two left: a short on M2 between ``_05277_`` and the event queue's gated clock ``clknet_0_u_event_queue.gen_word[11].gated_clk`` at (19.44, 228.87) um, and an M3 spacing between VSS and ``clknet_leaf_1_clock_strip_leaf`` at (5.35, 83.14) um, both in the strip.

Final database of the ECO stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, extracted
     - +26.6 ps
   * - hold, FF, extracted
     - +8.8 ps
   * - cells without taps and fill
     - 47,214 (own check: 47,300 placed, over the ceiling of 32,000)
   * - SLVT share (own check)
     - 9.1%
   * - M6 reservation, gaps (own checks)
     - pass: 1,170 of 1,170 reserved tracks open, every gap 9.984 um
   * - router's violations
     - 2

The own IR split check passed again, but on the figures of the ``top_route_stages`` sign-off run, whose report it reads: no ir run was made on this database, whose grid is unchanged.
``make scan-flush-top`` on the final databases passed: 117 chains, 433 shifts.

Flat timing (``make flat-timing``) on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Slice clock offsets from the strip's mean (ps)
   * - SS
     - +11.0
     - -1.5 (TNS -2.4)
     - -4.0, -4.6, +1.2, +0.6, +24.5, +25.2, +24.0, +23.3
   * - FF
     - +291.3
     - -10.1 (TNS -303.1)
     - -5.1, -5.6, +4.4, +3.9, -14.8, -14.7, -15.6, -16.1

Every slice now lies within the 30 ps budget at both corners (slices 4 to 7 were 57 to 61 ps early), and the flat hold miss fell from -27.7 ps (TNS -6,259.7) to -10.1 ps (TNS -303.1).
The misses left are all paths from input ports into slice inputs: ``eg_pcp[2]`` into slice 0 (-10.1 ps at FF) and ``scan_in[88]`` and ``scan_in[76]`` into the scan inputs of slices 5 and 4 (-9.7 and -9.6 ps at FF, -1.5 and -0.7 ps at SS).
A port's budget counts from the register nearest the mean clock arrival: in flat timing every slice register counts in that mean, while the timer that reads the slices' views, as the flow's ECO and sign-off do, counts the strip's registers alone, so the two place the ports' launch apart, and the ECO, reading +9.4 ps at FF against its 8 ps margin, saw nothing to repair. A margin on the port-to-slice paths that covers the difference is the fix that this points to; it is not in this build.

Sign-off groups on the final database
-------------------------------------

``signoff run signoff/epm_top.toml --only slack,electrical,lvs -j 8`` (SIGNOFF PARTIAL, about 45 minutes beside the last route ECO):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - pass, 57 of 57 items: setup +26.6 ps, hold +8.8 ps
   * - electrical
     - pass, 19 of 19 items
   * - lvs
     - open, 6 of 7 items: 1 short, ``_05277_`` to ``clknet_0_u_event_queue.gen_word[11].gated_clk``, the router's remaining M2 short

The other groups were not run on this database; routing, drc and ir stand at their ``top_route_stages`` figures.

Last route ECO
--------------

The stage ``8_fix.odb`` (``flow/epm_top/top.mk``) runs the timing ECO again on the ECO stage's routed database, with the nets of the pins in ``flow/epm_top/eco_fix_pins.txt`` losing their wires: ``_05277_`` and ``clknet_leaf_1_clock_strip_leaf``, the nets of the two violations left.
The ECO read setup +26.6 ps at SS and hold +9.4 ps at FF on the extracted wires, inside its margins, and repaired nothing; then one route session, 14 threads, peak 29.6 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
   * - INCR (router's pass 0 parameters)
     - 49.3
     - 431
   * - repair, router's pass 3
     - 57.8
     - 53
   * - repair, pass 4
     - 7.9
     - 0

The whole-die pass counted 431 violations on a database whose last route session had closed at 2, with only those two nets routed again in it; those left after its first repair pass were mostly metal spacings between the strip's gated clocks, which carry the tree's double-spacing rule, and the supply rails.
The route ended with no violation, and the final stage now takes this database.

Final database after the last route ECO
---------------------------------------

Flow of commit 0689c97; the picture is ``top_eco_final.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, extracted (final stage)
     - +26.3 ps
   * - hold, FF, extracted (final stage)
     - +8.4 ps
   * - cells without taps and fill
     - 47,214 (own check: 47,300, over the ceiling of 32,000; SLVT 9.1%, reservation and gaps pass)
   * - router's violations
     - 0
   * - sign-off's lvs group alone
     - 7 of 8 items pass; the eighth fails only because the pending row for lvs had nothing left to cover, and the row is removed
   * - scan flush (``make scan-flush-top``)
     - pass, 117 chains, 433 shifts

Flat timing:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Slice clock offsets from the strip's mean (ps)
   * - SS
     - +11.0
     - -3.2 (TNS -8.5)
     - -3.5, -4.2, +1.6, +1.1, +24.9, +25.6, +24.4, +23.7
   * - FF
     - +291.7
     - -9.6 (TNS -249.5)
     - -4.7, -5.1, +4.8, +4.3, -14.3, -14.3, -15.2, -15.7

The hold misses are the same input-port paths into slices as on the ECO stage's database (``eg_pcp[2]`` into slice 0, ``scan_in[88]`` and ``scan_in[76]`` into slices 5 and 4).
