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
