# Dubbo-EPM

Dubbo-EPM is the IEEE 802.1BR extended-port mapper of a 6.4 Tb/s switch, built on ASAP7 at 1.0 GHz.
Eight identical slices, one for each 800 Gb/s pipe, map an arriving E-TAG to a 12-bit virtual port on ingress and a virtual port back to its E-TAG and cascade LAG on egress.
Shared logic at the top learns new E-CIDs, hands out virtual ports from a free list that software refills, decides aging for each LAG, and gives software the tables over AHB-Lite.
The slice (`epm_slice`, seven SRAM macros) is hardened once and placed eight times by the top (`epm_top`).

![routed slice](runs/slice_final.png)

The picture is the signed-off slice with its fill, as rebuilt from an empty build folder (`runs/clean_build.rst`, with the figures of `runs/slice_signoff_3.rst`): egress macros in two mirrored pairs along the north edge, ingress macros against the west and east edges of the south half, the age macro in the band between, and the logic in the channels.
The routed top is `runs/top_final.png` (`runs/top_signoff.rst`): the strip on the west, the eight slices to its east, M2 in the strip and the gaps, and the hops on M6 over the slices. The placed slice is `runs/slice_placed.png` and the placed top `runs/top_placed.png`.

**The design is not signed off.** The slice is: `signoff run signoff/epm_slice.toml` ends `SIGNOFF PASS epm_slice` (`runs/slice_signoff_3.rst`, commit d9a6e8f), and again on the slice rebuilt from an empty build folder with the same figures (`runs/clean_build.rst`, commit f8a6e72, and `runs/clean_build_2.rst`, commit aed7c39). The top's last whole `signoff run` (`runs/top_signoff.rst`, on the slice before that one) has the misses listed below; every open item stands in `signoff/pending` with its figure, and the top is being rebuilt on the signed-off slice with the fixes for them.

**RTL freeze:** the RTL (`rtl/`) is frozen at commit 3aa6744, the last commit that changed it; the runs since then call for no RTL change. A later RTL change names the report, review or failing test that calls for it in its commit.

## Targets

Each figure names the run record in `runs/` that made it, or the sign-off run, with the commit of the sources it was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk / fabric_clk | 1.0 GHz / 250 MHz | slice: setup +11.0 ps at SS (sign-off); top: -27.7 ps at SS on 2 strip endpoints (sign-off and flat timing) | `slice_signoff_3`, d9a6e8f; `top_signoff`, f1d21fa |
| hold, SS and FF | no negative slack | slice: +4.5 ps at FF in every mode (sign-off); top: -36.1 ps at FF on 326 endpoints into the slices (sign-off), -49.4 ps in flat timing | `slice_signoff_3`, d9a6e8f; `top_signoff`, f1d21fa |
| clock offset per slice | within 30 ps of the strip's mean at SS and FF | flat timing: -17.4 to +32.1 ps at SS, -26.1 to +42.7 ps at FF; slices 0, 1 and 3 over | `top_signoff`, f1d21fa |
| ingress latency | at most 8 cycles | 7 | bench `workload`, b3ba3c1 |
| egress latency | at most 7 cycles | 6 | bench `workload`, b3ba3c1 |
| throughput per pipe | 15 of 16 cycles (937.5 a kilocycle) | 937.5 lookups and 937.5 bindings a kilocycle, worst pipe | bench `workload`, b3ba3c1 |
| slice utilization | 52% | 51.5% on the 112.32 by 224.64 um outline, routed (12,797 of 24,869 um2) | `slice_signoff_3`, d9a6e8f |
| SLVT share | at most 32% of cells | slice 8.7% routed; top 10.0% routed (own check) | `slice_signoff_2`, f633c2f; `top_signoff`, f1d21fa |
| static IR drop | 0.5% slice, 1.5% top | slice 0.29% VDD and 0.30% VSS; top 1.90% VDD and 1.95% VSS (sign-off) | `slice_signoff_3`, d9a6e8f; `top_signoff`, f1d21fa |
| cells as placed | about 26,000 slice, 16,000 top | slice 29,625 routed; top 44,529 routed (own check), over its ceiling of 32,000 | `slice_signoff_2`, f633c2f; `top_signoff`, f1d21fa |
| scan chains | at most 400 flops | slice 12 chains of at most 359; top 20 core chains of 368 to 369 and 1 fabric chain of 96; the flush of the routed top passes all 117 chains, the slices' included | `slice_pending_depth`; `top_route_trial`; `top_signoff`, f1d21fa |
| coverage | 90% lines and branches | top 97.5% and 96.5%; slice 98.4% and 97.0% | sign-off function runs, f27ce08 |
| mutants | 26 of 30, 14 of 20 | top 27 and 17; slice 29 and 18 | sign-off function runs, f27ce08 |
| DRC, LVS | the kit's decks | slice passes both (sign-off); top: LVS passes, DRC misses V6 spacing 99,883 times in the grid's via stacks | `slice_signoff_3`, d9a6e8f; `top_signoff`, f1d21fa |

## Status

Closed:
- the specification, interface and review table; both protocol models (the message model is cut at 300 s)
- the whole RTL of both levels at full size: 8 slices of 7 macros, 56 macros in all
- the bench: twelve runs from the specification at the top and one at the slice's own ports, with the throughput and latency figures
- bench, coverage and mutants at both levels
- the slice from RTL to GDS on its derived outline, signed off: `SIGNOFF PASS epm_slice` with every group passing, its figures in `runs/signoff.csv` (`runs/slice_signoff_3.rst`); the scan flush of the final database of `slice_signoff_2` passed (12 chains)
- the slice rebuilt by `make signoff` from an empty build folder on another machine: every stage repeated its figures exactly (29,738 cells, 256,495 um of wire, setup +11.0 ps, hold +4.5 ps), and its sign-off ended `SIGNOFF PASS epm_slice` again (`runs/clean_build.rst`); a second rebuild on another new machine repeated them once more and passed again (`runs/clean_build_2.rst`)
- the slice's hand-off views from its final database (`make handoff-slice`): GDS, abstract, pin order, Liberty at SS, TT and FF, netlist, SPEF and one SDC a mode (`runs/clean_build_2.rst`)
- the top's hops: spread over the slice's height and counted on all of M6 by the global router, they stay on M6, and the top's global route ends with no overflow, setup +9.2 ps at SS and hold +2.4 ps at FF after repair, and every slice's registers within -5.9 to +18.1 ps of the strip's mean clock arrival at SS and FF (`runs/top_signoff.rst`)
- the top from placement to GDS: detailed routing in 20 passes down to 3 violations, the final database with every supply pin connected, its GDS with the routed slice inside, and a whole sign-off run on it (`runs/top_signoff.rst`), in which lvs, clocks, sdc, exceptions, constrained, crossings, equiv, gatesim, rtl, placement, grid, macros, power, parasitics, corners and the function groups pass
- flat timing of the routed top with each slice copy's own netlist and parasitics at SS and FF (`make flat-timing`), its failing cases seen to fail (`make flat-timing-fails`), and the scan flush of the routed top (117 chains)
- RTL freeze, at commit 3aa6744
- the specification's derivation of the slice outline (52% routed) and the top's die from it, the strip and the gaps
- our own checks: the four-state reset simulation and the scan flush of the placed slice and the placed top, each seen to fail on a bad input

Open (each in `signoff/pending` or below):
- the top's sign-off misses (`runs/top_signoff.rst`, `signoff/pending`): setup -27.7 ps at SS on 2 strip endpoints; hold -36.1 ps at FF on 326 endpoints into the slices, and slices 0, 1 and 3 up to +42.7 ps from the strip's mean clock in flat timing; 99,883 V6 spacing markers in the top grid's via stacks; 46 pins over the slew limit on the buffers of the fixed E-TAG outputs; static IR drop of 1.90% and 1.95% against 1.5%; and 3 routing violations (M3 spacing to VSS by the strip's west edge). Each has a fix in the flow, judged short of a sign-off run (`runs/top_rebuild.rst`): a cut pitch on the grid's via stacks, leaves beside the slice clock pins, the constant outputs' buffers at their pins, supply pins in pieces in the slice abstract (0.17% in an own analysis), larger repair margins and a balance of the routed clock ahead of repair. The rebuilt top has reached detailed routing (`runs/clean_build.rst`, commit 693558d): on a grid whose M2 to M7 stacks have two cuts a layer instead of seven (their M3 pads had crossed a fifth of the strip's M3 and M5 tracks, and the last violations of both earlier detailed routes were on M3; `runs/top_grid_stacks.rst`), its last global-route stage ends with no overflow, setup +11.2 ps at SS, hold +14.5 ps at FF, every slice within -12.6 to +7.5 ps of the strip's mean clock, and 47,001 cells. Its detailed route runs in two stages that each write a database, since it outlasts a working session on machines of this kind. Rebuilt again from an empty build folder (`runs/clean_build_2.rst`, commit aed7c39), the top repeated every figure up to global route, and the first stage with 14 threads left 27,839 and 3,537 violations after its first two passes, the counts of `runs/clean_build.rst`, in 49 and 61 minutes (59 and 71 with 12 threads). The router's report after the second pass puts 3,391 of the 3,537 in the strip, on M2 and M3 across its whole width, where the strip's cells fill 54.2% of its rows against 4.5% in the gaps: the strip, sized for 40% of the logic as synthesized, is too dense for a short route, and a wider strip is the next fix, not yet tried. The first stage ended after four passes with 343 violations, and the second stage then stopped at once with DRT-1231 (a flop's scan-enable pin without access point on the routed database), so the split route does not yet work on the top and no routed database of the top has been read in either build. A timing ECO stage on the routed database (`flow/epm_top/eco.tcl`) stands between detailed route and the final stage, tried on the older routed top up to its detailed route only.
- our own target checks (`make targets`, each seen to fail on a bad input by `make targets-fails`): slice utilization, SLVT share, cells, M6 reservation, gaps and IR share pass on the slice; on the routed top the SLVT share (10.0%), gaps and reservation pass, its cells (44,529) are over the ceiling of 32,000 and its IR share fails with the drop above
- the top's size: about 2.8 times its planned 16,000 cells after routing, mostly storage in flip-flops
- surviving mutants: top 3, 93 and 106 (answer-queue entries that the top never fills), 15 and 101 (no change at the ports), 29 (the upper counter half, reached only after 65,536 reports); slice 23, 93 and 110 for the same reasons
- the layout flow's test-input exceptions rest on the tester's protocol, which no testbench checks (specification, section "Reset and test")
- `make signoff` has not yet run to its end: started twice on an empty build folder (`runs/clean_build.rst`, `runs/clean_build_2.rst`), it rebuilt the slice and passed its sign-off, and took the top to global route (in 3 hours 8 minutes from the start in the second build); the top's detailed route is longer than a working session on these machines, so the target cannot end within one
- the kit-update ECO is not started; the slice's final database holds one instance that the update bans (an SLVT AOI211x1), since the platform already bars cells of sub-x1 drive, and the top's was not counted (`runs/clean_build_2.rst`)
- the top's hand-off views: their scripts ran only on a copy of the top's global-route database, which has no SPEF, so no view of the routed top has been written

## Building

The design needs the tools of this machine's image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, rumur for the protocol models, the OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the CI suite: the bench on the RTL, the slice through placement with its floorplan check, the early sign-off of both levels and the project's own checks |
| `make place` | the slice from RTL through detailed placement, in `build/epm_slice` |
| `make top-place` | the slice's views and the top through placement, in `build/epm_top` |
| `make model` | the two Murphi models (outside CI) |
| `make xcheck` | the four-state reset simulation |
| `make scan-flush` | the scan shift simulation through every chain of the placed slice |
| `make scan-flush-top` | the scan shift simulation through every chain of the placed top, slice chains included |
| `make targets` | our own checks of the targets that sign-off does not measure, on the final databases |
| `make flat-timing` | flat timing of the top with every slice copy's netlist and parasitics, and each slice's clock arrival against the strip's mean, at SS and FF |
| `make handoff` | the hand-off views of both levels from their final databases, in `build/handoff`: GDS, abstract LEF, pin order, Liberty at SS, TT and FF, netlist, SPEF and one SDC a mode |
| `make signoff` | every level from RTL to GDS, the whole sign-off of both levels, the scan flush of the final databases, flat timing and our own target checks (hours, outside CI) |

Each flow stage writes its own database and reruns only when the content of its inputs changes.
The top's detailed route runs in two stages with a database each (`build/epm_top/8_detail_route_first.odb`, three passes, then `8_detail_route.odb`), since on a slow machine it outlasts a working session; `make top-route SLICE_DB=build/epm_slice/9_final.odb` takes the top up from whichever stage stands.
`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, messages and outcomes, enough to verify from
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something
