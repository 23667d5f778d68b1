Whole sign-off run of the final top (``top_signoff_final``)
==========================================================

This record takes the top's final database after the last route ECO of ``top_clock_eco`` (the build folder of that run: final stage of the flow of commit 0689c97 on ``8_fix.odb``, design of commit aed7c39, the signed-off slice of ``clean_build_2``) and runs the whole sign-off on it.
signoff 1.6d, on a machine of the same kind as ``clean_build_2``.

First whole run
---------------

``signoff run signoff/epm_top.toml -j 10 --record``, 9,478 s (2 h 38 min), beside the trial below for its first 80 minutes.
It ended ``SIGNOFF FAIL epm_top (not signed off): 27 passed; failed: routing, drc, record``.
Each of the three failed on its pending row alone: every other item of those groups passed, and the row had nothing left to cover ("nothing fails under the pending row ...: remove the row").
The run wrote the top's figures to ``runs/signoff.csv`` (17 figures, its first row for the top), and the three rows were removed from ``signoff/pending``, which is now empty.

Excerpt of its report:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1823 s
   PASS  power        4 of 4 items passed, 4093 s
   PASS  grid         7 of 7 items passed, 4332 s
   FAIL  drc          3 of 4 items passed, 4427 s
           fail pending/*: nothing fails under the pending row epm_top:drc: remove the row
           note: the deck ran on 520 of the die's 2600 windows; --seed draws others
           note: 732671 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  slack        57 of 57 items passed, 4705 s
   PASS  clocks       24 of 24 items passed, 8574 s
   PASS  ir           2 of 2 items passed, 8999 s
   FAIL  routing      6 of 7 items passed, 9478 s
           fail pending/*: nothing fails under the pending row epm_top:routing: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row epm_top:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL epm_top (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, faults

Figures of that run:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup, every mode, SS
     - +26.3 ps (func and capture; ``access_addr[2]`` to a LAG-mask clock gate's enable); shift +573.9 ps
   * - hold, every mode, FF
     - +7.3 ps (``scan_in[88]`` into slice 5's ``scan_in[7]``); SS +16.4 ps
   * - drc
     - no marker in the 520 of the die's 2,600 windows that the deck ran (258 rules), where ``top_route_stages`` had 18
   * - routing
     - router's checker 0 violations, 0 shorts, 0 of 49,318 signal nets open; 639,306 um of signal wire, 553,137 vias
   * - lvs
     - 0 shorts, 0 of 49,320 nets open, every one of the 1,692 ports labelled
   * - ir (static)
     - 0.62% on VDD and 0.64% on VSS (limit 1.5%)
   * - clocks
     - port registers within 18 ps of the mean (limit 50 ps, the 5% of the period); clock-pin slew at TT 37.3 ps (limit 60)
   * - power, TT, workload
     - 521 mW
   * - cell area, die
     - 7,104 um2 of the top's own cells; die 253,704 um2 (1037.184 by 244.608 um)

The check of the strip's tile in the routing group listed 45 markers at its first try, then 11, then none at its three later tries (``tile17`` to ``tile17-4``); the group judges the last, and its item ``rules`` reads 0.

Second whole run
----------------

``signoff run signoff/epm_top.toml -j 14``, with the pending list empty and the figures of the first run in ``runs/signoff.csv``, on the same database.
It took 10883 s and ended ``SIGNOFF PASS epm_top``; its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3832 s
   PASS  lvs          7 of 7 items passed, 4062 s
   PASS  slack        57 of 57 items passed, 4857 s
   PASS  clocks       24 of 24 items passed, 9902 s
   PASS  routing      6 of 6 items passed, 10475 s
   PASS  ir           2 of 2 items passed, 10883 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Trial: hold margin on the port-to-slice paths
---------------------------------------------

Flat timing of this database (``make flat-timing``) misses hold at FF by 9.6 ps (TNS -249.5 ps) and at SS by 3.2 ps.
A listing of every endpoint under 2 ps in flat timing at FF, against the views' timing of the same database (both in OpenSTA, one corner loaded), found 105 misses at FF, all of them from input ports into slices (ingress and egress data ports and the slices' scan inputs, 33 into slice 0 and 31 into slice 1), and 4 at SS, all from scan inputs into slices 4 to 7.
Each of those paths reads 17.4 to 21.2 ps less hold in flat timing than in the views' timing (mean 18.8 ps): the ports' budgets count from the mean clock arrival at the registers, which in the views' timing takes in the strip's registers alone and in flat timing every slice register too, and hold inside a slice reads a few ps worse flat than alone.

``make top-hold-trial`` runs the timing ECO on ``8_fix.odb`` with ``flow/epm_top/eco_port_hold.sdc`` read over the sign-off SDC (a minimum input delay of -16 ps on the data ports that reach the slices, for the repair only), then the route.
With 6 threads beside the first sign-off run, the ECO found 230 endpoints under its margin and inserted 236 hold buffers (472 nets to route).
Its route was stopped during the INCR pass, at 40% of the die after 80 minutes with 189 violations counted so far, to leave memory and cores to the sign-off run; the trial has no routed result, and its database (``8_hold_trial_unrouted.odb``) waits for a route with 14 threads.
A second start of the route alone, with 8 threads beside the second sign-off run, had reached 10% of the die after 25 minutes with the machine's load at 22 on its 15 cores and 3 GB of memory left, and was stopped as well.
