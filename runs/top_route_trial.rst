Top on views of the routed slice, trial to global route
=======================================================

The top was built from RTL through its clock tree and global route on the views of the routed slice of ``slice_signoff``, with 6 threads, from the sources of commit 058f881 with the global-route stage as it stands in the commit of this record.
The slice's views written from the final slice database were byte for byte those used here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Note
   * - placement
     - -34.0 (TNS -4,016)
     - not repaired
     - 38,700
     - 2,316 repeaters, 468 nets across the slices
   * - clock tree
     - -134.3 (TNS -29,333)
     - +9.8
     -
     - 5 delay buffers on the strip root
   * - global route
     - -510 before repair
     - -32.6 before repair
     -
     - 3 edges of overflow after ten extra iterations

Scan chains: 20 on ``core_clk`` of 368 to 369 flip-flops and one on ``fabric_clk`` of 96, with the four flip-flops of the reset synchronizers off the chains.

Clock balance
-------------

After the strip's trees, every slice's registers lie within the 30 ps budget of the strip registers' mean arrival at both corners, with the slice's own insertion delay (315 ps at SS, 208 ps at FF) read from its views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Strip mean (ps)
     - Slice offsets (ps)
   * - SS
     - 1015.4
     - -27.1 (slice 7) to -14.9 (slice 0)
   * - FF
     - 717.7
     - +8.6 (slice 7) to +20.7 (slice 0)

The balance now centres the whole spread of offsets, both corners and every slice, rather than their mean, and one round of four BUFx4 and one BUFx2 on the strip root brought it inside.

Global route
------------

The abstract's M6 stripes, which keep every third track for the top, left the global router no M6 track over a slice, because it widens every macro obstruction by the wide-metal spacing.
The first tries overflowed by 365,000 edges, mostly M2 and M4 over the slices.
The router now routes over a twin of the abstract without the M6 stripes, and its own halving of M6 above the slice's M5 obstruction, with the quarter kept for the detailed router, leaves about the reserved third.
The nets across the slices were also given heights of their own, 0.25 um apart about the middle of the slice pins, since the same pin of every slice sat at one height and seven upstream channels shared a track over slice 0.
Overflow then fell to 1,594 edges after two extra iterations and to 3 after ten.

Timing
------

Setup is far off at 1.0 GHz, and the cause is the plan's hop budget.
On routed wires each hop between gaps takes about 150 ps, with 45 fF of M6 and the reach up or down the gap to its slice's pin, where the plan counted 52 ps.
The broadcast to slice 7 passes eight hops and misses by 579 ps, and the upstream channels from the far slices miss in the same way.
Setup repair cannot shorten the hops, and on 1,471 failing endpoints it took five minutes an iteration, so it was left out of the stage.
The hops to the far slices need pipeline registers in the gaps, which is a change of the RTL and of the latency figures.

Not done
--------

Detailed routing, fill, GDS, the top's sign-off run, flat timing and our own target checks were not reached in this run.
