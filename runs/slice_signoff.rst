Slice to GDS and its first whole sign-off run
=============================================

The slice was rebuilt from RTL with 8 threads (``make route THREADS=8``) on the 112.32 by 224.64 um outline, and ``signoff run signoff/epm_slice.toml`` ran on the result.
The sources are those of commit 779fe66.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Note
   * - clock tree
     - +0.3
     - +13.0
     - 28,813
     - 51% utilization
   * - global route
     - +7.4
     - +14.5
     - 29,683
     - no overflow, setup repaired with 25 ps in hand
   * - detailed route, extracted
     - +11.1
     - +6.1
     - 29,683
     - 0 DRC markers after 62 minutes, 256,370 um of wire
   * - final
     - +11.1
     - +6.1
     - 29,683
     - 51.4% utilization (12,787 of 24,869 um2)

Causes and fixes
----------------

The run before on this outline lost 23 ps of setup between global route and extraction, so global-route repair now keeps 25 ps in hand.
Extraction then read only 3.7 ps below the estimate, and no repair after routing was needed.
The repair stage now swaps cells to a faster threshold flavour only, which keeps every wire.

A first sign-off run on the same routing failed DRC with about 10,000 V1 enclosure markers and three M2 pieces missing from the GDS.
The repair stage had extracted parasitics in its own session and written that database, and extraction drops the router's 48,000 patches.
Extraction now runs in a session of its own, and the GDS writer writes every wire segment as a path of its own.
DRC, LVS and the routing check then passed.

An ECO for the remaining misses was tried in the repair stage: 150 shift-mode hold buffers, one tie cell a load, and one register moved to its leaf buffer, with the 312 changed nets rerouted.
The incremental detailed route stopped twice on a register's D pin without an access point (DRT-1231, ``u_pipeline.u_port_table.entries[208]``), with a site of padding around the new cells the second time, and a full reroute in the same session then stalled at 244 spacing markers.
The ECO was taken out of the stage, and its three misses stand in ``signoff/pending``.

Sign-off
--------

``SIGNOFF FAIL epm_slice``: 24 groups passed, among them drc, lvs, routing, ir, grid, equiv, gatesim, bench, coverage and mutants.
Failed or open:

.. list-table::
   :header-rows: 1

   * - Group
     - Miss
   * - slack
     - hold in shift mode -27.1 ps at FF and -12.9 ps at TT on 61 top inputs, worst ``bc_addr[11]`` to ``bc_addr_q[11]``; setup +11.4 ps
   * - electrical
     - 0.42 ns of slew against 0.32 ns at the ten buffers of the E-TAG's zero bits, which share one tie cell
   * - clocks
     - 103 ps of clock slew at TT against 60 ps at ``eg_res_etag[48]``, a register on a branch net
   * - record
     - no passing run to record

The shift-mode hold miss comes from the flow's own mode, which times the top's inputs from 10 ps after the mean clock arrival where shift times them from 30 ps before it.
The layout picture is ``slice_final.png``.

Own target checks
-----------------

``make -k targets`` on the final slice database and this sign-off run gave, in its own words:

.. code-block:: text

   utilization 51.4% (target 52%, within 2 points)
   slice SLVT 8.5% (2520 of 29684 cells, limit 32%)
   slice cells 29684 placed, 1.14 times the estimate of 26000, ceiling 52000
   reservation check: pass
   slice VDD drop 0.292% (share 0.5%, signoff pass)
   slice VSS drop 0.296% (share 0.5%, signoff pass)

The checks of the top (SLVT share, cells, gaps, IR split) failed for want of a final top database and sign-off report, as they must.

The scan flush of the final slice database (``scripts/scan_flush`` on ``9_final.odb``) passed: ``SCAN FLUSH PASS: 12 chains, 423 shifts``, eleven chains of 359 flip-flops and one of 357.

Fixes tried after the run
-------------------------

Three fixes were moved ahead of routing and the slice was rebuilt through global route with 6 threads in a separate checkout of commit e35d06b:
one tie cell a load after global placement (22 TIELO cells for the shared ones), registers left on a branch net moved to the nearest leaf buffer (one register), and the shift mode's input minimum (30 ps before the mean arrival) carried by the flow's own mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - clock tree
     - -2.9
     - -18.6 (TNS -575.9)
   * - global route
     - +1.1
     - -31.9 (TNS -1,463)

Hold repair stopped with ``RSZ-0064`` after 424 hold buffers.
The worst path runs from ``bc_data[16]`` to ``bc_data_q[16]`` through four hold buffers, and the top's inputs keep 750 ps of the 1,000 ps cycle for themselves in the functional modes, so more hold delay would break setup.
The flow's own mode was put back to the functional minimum in commit 6bb820f; the tie and branch fixes stay, and neither has been routed yet.
