Clean build (``clean_build``)
=============================

``make signoff`` was started on an empty build folder from commit 94bbc2e, on a machine new to the project, with nothing carried over from earlier builds.
The top's stages ran on the sources of commit 35c1021 (two cuts a layer in the grid's M2 to M7 stacks, run ``top_grid_stacks``), which landed before the target reached them; the slice's sources are those of commit d9a6e8f, unchanged since.
The slice's sign-off was run by hand beside the top's flow at commit f8a6e72 (``signoff run signoff/epm_slice.toml --out build/check/signoff_slice_clean``), as ``make signoff`` now does itself (commit f8a6e72); the running target still held its earlier recipe, which runs it after the top.

Slice
-----

Every stage repeated the figures of ``slice_signoff_3`` exactly: 29,738 cells without taps or fill at global route, no routing violation after nine passes, 256,495 um of wire and 351,470 vias, setup +11.0 ps at SS and hold +4.5 ps at FF on the final database.

.. list-table:: Slice stage times on this machine, 8 threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis to detailed placement
     - 5
   * - clock tree
     - 5
   * - global route and repair
     - 16
   * - detailed route
     - 107 (passes of 26, 25 and about 20 minutes, then shorter), against 47 in ``slice_signoff_3``
   * - repair after routing, final database, GDS
     - 6

The detailed route took 2.3 times as long as on the machine of ``slice_signoff_3`` with the same thread count and the same passes, violations and wire, so this machine routes about half as fast.

``signoff run signoff/epm_slice.toml`` on the rebuilt slice ended ``SIGNOFF PASS epm_slice``: 28 groups passed, and frozen, antenna, rebuilt, levels, goals and faults did not apply; it took 22 minutes.
Its figures equal those of ``slice_signoff_3``: setup +11.0 ps, hold +4.5 ps, 63.802 mW, 2.565e5 um of wire, 937.5 lookups and bindings a kilocycle.

The target's own checks ran on the rebuilt slice and passed: the four-state reset simulation and its two failing cases, and the scan flush of the placed slice (12 chains of 359 flops, inverting) and its failing case.

Top
---

The top's placement and clock tree repeated the figures of ``top_rebuild``: 38,703 top cells placed with 2,316 repeaters, setup -19.5 ps at SS after placement, five BUFx4 on the strip's root and offsets -18.8 to +19.6 ps on estimated wires.
From global route on, the grid of two cuts a layer gives the router other resources, and the figures part from that run's.

.. list-table:: Top stages on this machine, 6 threads
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures at the stage's end
   * - floorplan, grid, placement, trunk
     - 6
     - 38,703 top cells; setup -19.5 ps at SS
   * - clock tree
     - 12
     - setup -100.3 ps at SS before routing, hold +9.8 ps at FF
   * - balance on routed wires
     - 7
     - offsets -105.5 to -59.0 ps before, -12.5 to +7.9 ps after five rounds (12 delay buffers in, 2 out)
   * - repair on a new route
     - 26
     - setup repair on 380 endpoints; hold repair on 2,450 endpoints with 2,434 hold buffers (3,833 in ``top_rebuild``); setup +6.7 ps, hold +10.1 ps after it, offsets -12.6 to +7.4 ps
   * - last repair on a fresh route
     - 9
     - no overflow; setup +11.2 ps at SS and hold +14.5 ps at FF; offsets -12.6 to +7.5 ps; 47,001 cells (48,683 in ``top_rebuild``)

The fresh route before the last repair read setup +44.3 ps and hold -15.3 ps on one endpoint; 136 hold buffers and 12 repair buffers mended it.
Against ``top_rebuild`` (setup +1.9 ps, hold +3.1 ps, offsets -0.2 to +12.3 ps at the same stage) the top now enters detailed routing with 9 ps more setup and 11 ps more hold in hand, and 1,682 fewer cells.

``make signoff`` stopped at the top's detailed route, as intended: the route was split into two stages that each write a database (commit 77328f8), and the target's running make still held the rule of one stage, whose script now refuses to run without naming its stage.
The first stage was then started by hand with 12 threads (``make build/epm_top/8_detail_route_first.odb``).

The scan flush of the top's global-route database of this build, with the rebuilt slice's final database in each slice's place (``make scan-flush-top TOP_SCAN_DB=build/epm_top/7_global_route.odb``), passed: 117 chains (the top's 21 and the slices' 96), 433 shifts, each chain inverting and passing, with the hold buffers of both repair stages (2,434 and 136) in place.

Detailed route, first stage
---------------------------

The first stage (three passes, 12 threads, commit 693558d) began at 03:18.
Its first pass took 59 minutes (27 in ``top_rebuild`` on the earlier machine) and left 27,839 violations with 640,807 um of wire, against 34,882 there; the router peaked at 24.4 GB (28.5 there).

.. list-table:: Violations after the first pass, by layer (the router's table)
   :header-rows: 1

   * - Kind
     - M1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 229
     - 0
     - 79
     - 0
     - 888
     - 0
     - 1890
     - 0
   * - end of line
     - 0
     - 988
     - 0
     - 289
     - 0
     - 104
     - 0
     - 8
     - 0
     - 131
     - 0
     - 60
   * - metal spacing
     - 48
     - 1143
     - 0
     - 1456
     - 0
     - 217
     - 0
     - 42
     - 0
     - 491
     - 0
     - 264
   * - recheck
     - 6
     - 1839
     - 0
     - 1347
     - 0
     - 419
     - 0
     - 179
     - 0
     - 291
     - 0
     - 50
   * - short
     - 0
     - 1745
     - 89
     - 1243
     - 23
     - 110
     - 9
     - 552
     - 61
     - 2180
     - 201
     - 417
   * - end-of-line keep-out
     - 0
     - 5541
     - 0
     - 1047
     - 0
     - 465
     - 0
     - 158
     - 0
     - 1117
     - 0
     - 423

By layer, M2 holds 11,256 of them, M3 5,382, M6 4,210 and V6 2,091; where they lie was not read (the router reports places only at its end).
The second pass took 71 minutes (37 in ``top_rebuild``) and left 3,537 violations against 6,936 there, at a peak of 26.3 GB: 1,841 on M2, 1,189 on M3, 229 on M4, 28 on M6 and 79 on V6 (M6 had held 4,210 and V6 2,091 after the first pass).
The third pass, the stage's last, began at 05:29 and had not ended when this record was written; by these pass times the stage should end about three hours after it began, and the second stage (``make build/epm_top/8_detail_route.odb``) takes it up from its database.
Nothing of the routed top has been extracted, timed or signed off in this build.
The stage's database stands only in this build folder: with an empty one, the top's flow runs again from synthesis.
