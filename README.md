# Dubbo-EPM

Dubbo-EPM is the IEEE 802.1BR extended-port mapper of a 6.4 Tb/s switch, built on ASAP7 at 1.0 GHz.
Eight identical slices, one for each 800 Gb/s pipe, map an arriving E-TAG to a 12-bit virtual port on ingress and a virtual port back to its E-TAG and cascade LAG on egress.
Shared logic at the top learns new E-CIDs, hands out virtual ports from a free list that software refills, decides aging for each LAG, and gives software the tables over AHB-Lite.
The slice (`epm_slice`, seven SRAM macros) is hardened once and placed eight times by the top (`epm_top`).

![routed slice](runs/slice_final.png)

The picture is the routed slice with its fill (`runs/slice_signoff.rst`): egress macros in two mirrored pairs along the north edge, ingress macros against the west and east edges of the south half, the age macro in the band between, and the logic in the channels.
The placed slice is `runs/slice_placed.png` and the placed top `runs/top_placed.png`.

**The design is not signed off.** The slice has a whole `signoff run` with three misses and the top has none yet; every open item stands in `signoff/pending` with its figure.

## Targets

Each figure names the run record in `runs/` that made it, or the sign-off run, with the commit of the sources it was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk / fabric_clk | 1.0 GHz / 250 MHz | slice: setup +11.4 ps at SS (sign-off); top: -510 ps at SS at global route, not routed to the end | `slice_signoff`, 779fe66; `top_route_trial`, 058f881 |
| hold, SS and FF | no negative slack | slice: met in func and capture; shift -27.1 ps at FF on 61 top inputs (sign-off) | `slice_signoff`, 779fe66 |
| ingress latency | at most 8 cycles | 7 | bench `workload`, b3ba3c1 |
| egress latency | at most 7 cycles | 6 | bench `workload`, b3ba3c1 |
| throughput per pipe | 15 of 16 cycles (937.5 a kilocycle) | 937.5 lookups and 937.5 bindings a kilocycle, worst pipe | bench `workload`, b3ba3c1 |
| slice utilization | 52% | 51.4% on the 112.32 by 224.64 um outline, routed (12,787 of 24,869 um2) | `slice_signoff`, 779fe66 |
| SLVT share | at most 32% of cells | slice 8.5% routed (own check); top 8.2% placed | `slice_signoff`, 779fe66; `top_place_closed` |
| static IR drop | 0.5% slice, 1.5% top | slice 0.29% VDD and 0.30% VSS (sign-off); top 0.53% VDD and 0.73% VSS, the flow's own estimate at placement | `slice_signoff`, 779fe66; `top_first_place` |
| cells as placed | about 26,000 slice, 16,000 top | slice 29,683 routed; top 38,700 placed | `slice_signoff`, 779fe66; `top_route_trial`, 058f881 |
| scan chains | at most 400 flops | slice 12 chains of at most 359; top 20 core chains of 368 to 369 and 1 fabric chain of 96 | `slice_pending_depth`; `top_route_trial` |
| coverage | 90% lines and branches | top 97.5% and 96.5%; slice 98.4% and 97.0% | sign-off function runs, f27ce08 |
| mutants | 26 of 30, 14 of 20 | top 27 and 17; slice 29 and 18 | sign-off function runs, f27ce08 |
| DRC, LVS | the kit's decks | slice passes both (sign-off); top not routed | `slice_signoff`, 779fe66 |

## Status

Closed:
- the specification, interface and review table; both protocol models (the message model is cut at 300 s)
- the whole RTL of both levels at full size: 8 slices of 7 macros, 56 macros in all
- the bench: twelve runs from the specification at the top and one at the slice's own ports, with the throughput and latency figures
- bench, coverage and mutants at both levels
- the slice from RTL to GDS on its derived outline, with a whole sign-off run in which drc, lvs, routing, ir, grid, equiv, gatesim, crossings and the function groups pass (`runs/slice_signoff.rst`)
- the specification's derivation of the slice outline (52% routed) and the top's die from it, the strip and the gaps
- our own checks: the four-state reset simulation and the scan flush of the placed slice and the placed top, each seen to fail on a bad input

Open (each in `signoff/pending` or below):
- the slice's three sign-off misses: hold in shift mode on 61 top inputs (-27.1 ps at FF), the slew of one tie cell's net (0.42 ns), and the clock slew at one register on a branch net (103 ps at TT); the scripted ECO for them stopped on a pin without access, so two fixes now sit before routing (one tie cell drives one load, and a register left on a branch net moves to a leaf buffer), committed after the sign-off run and run only through global route so far; carrying shift's input minimum in the flow's own mode was tried and left hold at -31.9 ps at FF after global route, since those inputs' functional budget (750 ps of a 1,000 ps cycle) leaves hold buffers no setup room, so the shift miss needs a change of the port budgets
- the top: on views of the routed slice its clock tree is balanced within the 30 ps budget at SS and FF (offsets -27.1 to +20.7 ps) and its global route leaves 3 edges of overflow, but setup misses by about 510 ps at SS, because each hop between gaps takes about 150 ps on routed wires against the plan's 52 ps, and the eight hops to the far slices need pipeline registers in the gaps, an RTL change; its detailed route, GDS and whole sign-off run are not done (`runs/top_route_trial.rst`)
- flat timing and the per-slice clock arrival check (`make flat-timing`) and their failing cases (`make flat-timing-fails`) are written but have never run, since the top has no final netlist, so neither is yet seen to fail on a bad input
- our own target checks (`make targets`, each seen to fail on a bad input by `make targets-fails`) pass on the final slice (utilization, SLVT share, cells, M6 reservation, IR share); those of the top fail for want of a final top, and the top's placed cells (about 38,700) are over its ceiling of 32,000
- the top's size: about 2.5 times its planned 16,000 cells, mostly storage in flip-flops
- surviving mutants: top 3, 93 and 106 (answer-queue entries that the top never fills), 15 and 101 (no change at the ports), 29 (the upper counter half, reached only after 65,536 reports); slice 23, 93 and 110 for the same reasons
- the layout flow's test-input exceptions rest on the tester's protocol, which no testbench checks (specification, section "Reset and test")
- RTL freeze is not declared, and the kit-update ECO and the hand-off views are not started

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
| `make signoff` | every level from RTL to GDS, the whole sign-off of both levels, the scan flush of the final databases, flat timing and our own target checks (hours, outside CI) |

Each flow stage writes its own database and reruns only when the content of its inputs changes.
`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, messages and outcomes, enough to verify from
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something
