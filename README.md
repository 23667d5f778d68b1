# Dubbo-EPM

Dubbo-EPM is the IEEE 802.1BR extended-port mapper of a 6.4 Tb/s switch, built on ASAP7 at 1.0 GHz.
Eight identical slices, one for each 800 Gb/s pipe, map an arriving E-TAG to a 12-bit virtual port on ingress and a virtual port back to its E-TAG and cascade LAG on egress.
Shared logic at the top learns new E-CIDs, hands out virtual ports from a free list that software refills, decides aging for each LAG, and gives software the tables over AHB-Lite.
The slice (`epm_slice`, seven SRAM macros) is hardened once and placed eight times by the top (`epm_top`).

![placed slice](runs/slice_placed.png)

The picture is the placed slice (`runs/slice_pending_depth.rst`): egress macros in two mirrored pairs along the north edge, ingress macros against the west and east edges of the south half, the age macro in the band between, and the logic in the channels.
The routed slice is `runs/slice_routed.png` and the placed top `runs/top_placed.png`.

**The design is not signed off.** No level has a whole `signoff run` that passes; every open item stands in `signoff/pending` with its figure.

## Targets

Each figure names the run record in `runs/` that made it, or the sign-off run, with the commit of the design it was made on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk / fabric_clk | 1.0 GHz / 250 MHz | slice routed: setup -25.0 ps at SS (flow's final report); top placed: setup +0.09 ps at SS | `slice_route` rebuild, 30f1d6a; `top_place_closed`, eefb6bc |
| hold, SS and FF | no negative slack | slice routed: +4.0 ps at SS, -12.7 ps at FF on one endpoint (flow's final report) | `slice_route` rebuild, 30f1d6a |
| ingress latency | at most 8 cycles | 7 | bench `workload`, b3ba3c1 |
| egress latency | at most 7 cycles | 6 | bench `workload`, b3ba3c1 |
| throughput per pipe | 15 of 16 cycles (937.5 a kilocycle) | 937.5 lookups and 937.5 bindings a kilocycle, worst pipe | bench `workload`, b3ba3c1 |
| slice utilization | 52% | 51.4% on the 112.32 by 224.64 um outline, detailed-routed (own utilization check on the global-routed database) | `slice_route_112`, 96549cb |
| SLVT share | at most 32% of cells | slice 10.7% placed; top 8.2% placed | `slice_pending_depth`; `top_place_closed` |
| static IR drop | 0.5% slice, 1.5% top | slice 0.31% (sign-off); top 0.53% VDD and 0.73% VSS, the flow's own estimate at placement | `slice_route`; `top_first_place` |
| cells as placed | about 26,000 slice, 16,000 top | slice 29,588 routed; top 38,543 placed | `slice_route` rebuild; `top_place_closed` |
| scan chains | at most 400 flops | slice 12 chains of 359; top 20 core chains of 368 to 369 and 1 fabric chain of 96, flushed with the slice chains (117 chains) on the placed top | `slice_pending_depth`; `slice_route_112` |
| coverage | 90% lines and branches | top 97.3% and 96.2%; slice 98.1% and 96.9% | sign-off function runs, 9df02d4 |
| mutants | 26 of 30, 14 of 20 | top 27 and 16; slice 26 and 15 | sign-off function runs, b3ba3c1 (top) and a9741c1 (slice) |
| DRC, LVS | the kit's decks | slice clean (no marker outside the stock classes); top not routed | `slice_route` |

## Status

Closed:
- the specification, interface and review table; both protocol models (the message model is cut at 300 s)
- the whole RTL of both levels at full size: 8 slices of 7 macros, 56 macros in all
- the bench: twelve runs from the specification, passing on the RTL, with the throughput and latency figures
- bench, coverage and mutants at both levels
- the slice through routing and GDS; on the first routed slice static drop, DRC, LVS and routing were clean at sign-off, and on the rebuild structure, equivalence, electrical, clocks, power and drop pass
- the top placed at 1.0 GHz with setup met, on its designed floorplan
- our own checks: the four-state reset simulation and the scan flush of the placed slice, each seen to fail on a bad input
- the top's scan chains, stitched by our own script after placement, and their flush with the slice chains (`make scan-flush-top`, seen to fail by `make scan-flush-top-fails`)

Open (each in `signoff/pending` or `doc/design_review.rst`):
- the slice on its 112.32 by 224.64 um outline routes with no DRC marker but misses setup by 19.4 ps at SS after extraction; the repair stage after routing crashes in its incremental detailed route, so there is no final slice database, GDS or whole sign-off run on it yet
- the rtl check's learn-queue differences were array words under flattened names; synthesis now keeps per-word names, not yet re-checked
- RTL freeze (not declared) and the specification's derivation of the new outline and top die
- the top's clock tree: on views of the global-routed slice the balance leaves slice 0 at -21.3 ps at SS and +38.5 ps at FF against the strip mean, over the 30 ps budget at FF; its, routing, fill and GDS stages (scripted, not yet run), views of the routed slice, flat timing and the per-slice clock arrival check (not yet written)
- our own target checks (utilization, SLVT share, IR split, M6 reservation, gaps, placed cells) are in `make targets`, each seen to fail on a bad input by `make targets-fails`; they have not run on final databases, and the top's placed cells (about 38,400) are over the ceiling of 32,000, so the cells check will fail
- the top's size: about 2.5 times its planned 16,000 cells, mostly storage in flip-flops
- the nine fixed zero bits of each slice's E-TAG leave from tie cells, so the slice's timing model has no arc for them
- the kit-update ECO and the hand-off views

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

Each flow stage writes its own database and reruns only when the content of its inputs changes.
`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, messages and outcomes, enough to verify from
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something
