# Dubbo-EPM

Dubbo-EPM is the IEEE 802.1BR extended-port mapper of a 6.4 Tb/s switch, built on ASAP7 at 1.0 GHz.
Eight identical slices, one for each 800 Gb/s pipe, map an arriving E-TAG to a 12-bit virtual port on ingress and a virtual port back to its E-TAG and cascade LAG on egress.
Shared logic at the top learns new E-CIDs, hands out virtual ports from a free list that software refills, decides aging for each LAG, and gives software the tables over AHB-Lite.
The slice (`epm_slice`, seven SRAM macros) is hardened once and placed eight times by the top (`epm_top`).

![routed slice](runs/slice_final.png)

The picture is the slice with its fill, as `signoff run` passed it, as rebuilt from an empty build folder (`runs/clean_build.rst`, with the figures of `runs/slice_signoff_3.rst`): egress macros in two mirrored pairs along the north edge, ingress macros against the west and east edges of the south half, the age macro in the band between, and the logic in the channels.
The routed top is `runs/top_eco_stage.png` (`runs/ahb_crossing_reset.rst`, the top of the current RTL by the flow of commit 5b16a6e, on which `signoff run` passed): the strip on the west, the eight slices to its east, M2 in the strip and the gaps, and the hops on M6 over the slices. `runs/top_open_route.png` is the same RTL's earlier layout by flow f6ef1c2; `runs/top_port_hold.png` is the signed-off top of the RTL before commit 4aeadc2 (`runs/top_port_hold.rst`), drawn as `runs/top_eco_final.png` before its port hold stage (`runs/top_clock_eco.rst`); `runs/top_stages_final.png` is that top before its clock ECO (`runs/top_route_stages.rst`) and `runs/top_final.png` the earlier top of `runs/top_signoff.rst`. The placed slice is `runs/slice_placed.png` and the placed top `runs/top_placed.png`.

**Not yet signed off.** The requirements count the design signed off when one `make signoff` from a clean checkout gives `SIGNOFF PASS` at every level and our own scripts pass. On the current RTL, `signoff run signoff/epm_slice.toml` ends `SIGNOFF PASS epm_slice` on the slice (`runs/ahb_crossing_reset.rst`, runs `signoff_slice_2` on commit 9a032bb and `signoff_slice` on commit 5b16a6e; earlier `runs/slice_signoff_3.rst`, `runs/clean_build.rst`, `runs/clean_build_2.rst`), and `signoff run signoff/epm_top.toml` ends `SIGNOFF PASS epm_top` on the top's final database by the flow of commit 5b16a6e (`runs/ahb_crossing_reset.rst`, run `signoff_top` on commit 5b16a6e, figures in `runs/signoff.csv`), the top that holds the mend of the AHB crossing at a core reset (commit 4aeadc2). Flat timing, the scan flush, the top's hand-off views and our own target checks ran on that database too. `make signoff` has not run through as one command: its parts ran one after another in one working session, from an empty build folder, in 6 hours 16 minutes (`runs/ahb_crossing_reset.rst`). Of our own scripts the top's cell check fails: 48,945 placed cells against the ceiling of 32,000 (`signoff/pending`). The slice's RTL is unchanged.

**RTL freeze:** the RTL (`rtl/`) is frozen at commit 9a032bb, the last commit that changed it, which limits the crossing's `answer_held` assertion to the cycles that hold an answer; commit 4aeadc2 before it mends the AHB crossing at a core reset. Each message names the failing test that called for it (the slice's gate-level runs from an all-ones start, and the `core_reset` run's short-reset sweep). A later RTL change names the report, review or failing test that calls for it in its commit.

## Targets

Each figure names the run record in `runs/` that made it, or the sign-off run, with the commit of the sources it was made from.
The top's figures are of its final database by the flow of commit 5b16a6e, on the current RTL (`ahb_crossing_reset`, sign-off run `signoff_top` on commit 5b16a6e); the bench, coverage and mutant figures are of the current RTL and bench.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk / fabric_clk | 1.0 GHz / 250 MHz | slice: setup +11.0 ps at SS (sign-off); top: +10.8 ps at SS in every mode (sign-off), +10.8 ps in flat timing | `slice_signoff_3`, d9a6e8f; `ahb_crossing_reset`, 5b16a6e |
| hold, SS and FF | no negative slack | slice: +4.5 ps at FF in every mode (sign-off); top: +11.2 ps at FF and +36.5 ps at SS in every mode (sign-off), +4.3 ps at FF and +35.4 ps at SS in flat timing | `slice_signoff_3`, d9a6e8f; `ahb_crossing_reset`, 5b16a6e |
| clock offset per slice | within 30 ps of the strip's mean at SS and FF | flat timing: -6.4 to +22.1 ps at SS, -9.3 to +12.2 ps at FF | `ahb_crossing_reset`, 5b16a6e |
| ingress latency | at most 8 cycles | 7 | bench `workload`, b3ba3c1 |
| egress latency | at most 7 cycles | 6 | bench `workload`, b3ba3c1 |
| throughput per pipe | 15 of 16 cycles (937.5 a kilocycle) | 937.5 lookups and 937.5 bindings a kilocycle, worst pipe | bench `workload`, b3ba3c1 |
| slice utilization | 52% | 51.5% on the 112.32 by 224.64 um outline, routed (12,797 of 24,869 um2) | `slice_signoff_3`, d9a6e8f |
| SLVT share | at most 32% of cells | slice 8.8% routed; top 9.3% routed (own check) | `clean_build_2`, aed7c39; `ahb_crossing_reset`, 5b16a6e |
| static IR drop | 0.5% slice, 1.5% top | slice 0.29% VDD and 0.30% VSS; top 0.71% VDD and 0.75% VSS (sign-off) | `slice_signoff_3`, d9a6e8f; `ahb_crossing_reset`, 5b16a6e |
| cells as placed | about 26,000 slice, 16,000 top | slice 29,760 routed; top 48,945 routed (own check), over its ceiling of 32,000 | `clean_build_2`, aed7c39; `ahb_crossing_reset`, 5b16a6e |
| scan chains | at most 400 flops | slice 12 chains of at most 359; top 20 core chains of 368 to 369 and 1 fabric chain of 96; the flush of the routed top passes all 117 chains, the slices' included | `slice_pending_depth`; `top_route_trial`; `top_signoff`, f1d21fa |
| coverage | 90% lines and branches | top 98.0% and 97.3%; slice 98.8% and 97.9% | top: sign-off function run `function_top_chained`, 5325061 (`runs/ahb_crossing_reset.rst`); slice: whole sign-off run `signoff_slice_2`, 9a032bb (`runs/ahb_crossing_reset.rst`) |
| mutants | 26 of 30, 14 of 20 | top 28 and 17; slice 29 and 19 | top: `function_top_chained`, 5325061; slice: `signoff_slice_2`, 9a032bb (`runs/ahb_crossing_reset.rst`) |
| DRC, LVS | the kit's decks | slice passes both (sign-off); top passes both (sign-off: no DRC marker in the 520 of 2,600 windows that the deck ran, 258 rules; LVS by trace, 0 shorts and 0 of 50,965 nets open) | `slice_signoff_3`, d9a6e8f; `ahb_crossing_reset`, 5b16a6e |

The setup, hold, clock offset and static IR drop figures are estimates, since they rest on a typical-only SRAM model (the macros' timing views, and for IR their estimated power).

## Status

Closed:
- the specification, interface and review table; both protocol models (the message model is cut at 300 s)
- the whole RTL of both levels at full size: 8 slices of 7 macros, 56 macros in all
- the bench: twelve runs from the specification at the top and one at the slice's own ports, with the throughput and latency figures
- bench, coverage and mutants at both levels
- the AHB crossing at a core reset (`runs/ahb_crossing_reset.rst`): the core side alone decides each raised request and keeps a held answer through its reset; the `core_reset` run's short-reset sweep and the `answer_held` assertion each fail on the earlier RTL and pass on the current one; `fabric_rst_n` is timed in shift and the flow's mode and held by case analysis in capture; the sweep now meets the two clocks at eight phases, and the `registers` run sends pipelined AHB transfers, which reach the slave's wait for a previous acknowledge (each seen to fail on the earlier or a mutated RTL)
- the slice from RTL to GDS on its derived outline: `SIGNOFF PASS epm_slice` with every group passing, its figures in `runs/signoff.csv` (`runs/slice_signoff_3.rst`); the scan flush of the final database of `slice_signoff_2` passed (12 chains)
- the slice rebuilt by `make signoff` from an empty build folder on another machine: every stage repeated its figures exactly (29,738 cells, 256,495 um of wire, setup +11.0 ps, hold +4.5 ps), and its sign-off ended `SIGNOFF PASS epm_slice` again (`runs/clean_build.rst`); a second rebuild on another new machine repeated them once more and passed again (`runs/clean_build_2.rst`)
- the slice's hand-off views from its final database (`make handoff-slice`): GDS, abstract, pin order, Liberty at SS, TT and FF, netlist, SPEF and one SDC a mode (`runs/clean_build_2.rst`)
- the top's hops: spread over the slice's height and counted on all of M6 by the global router, they stay on M6, and the top's global route ends with no overflow, setup +9.2 ps at SS and hold +2.4 ps at FF after repair, and every slice's registers within -5.9 to +18.1 ps of the strip's mean clock arrival at SS and FF (`runs/top_signoff.rst`)
- the top from placement to GDS: detailed routing in 20 passes down to 3 violations, the final database with every supply pin connected, its GDS with the routed slice inside, and a whole sign-off run on it (`runs/top_signoff.rst`), in which lvs, clocks, sdc, exceptions, constrained, crossings, equiv, gatesim, rtl, placement, grid, macros, power, parasitics, corners and the function groups pass
- flat timing of the routed top with each slice copy's own netlist and parasitics at SS and FF (`make flat-timing`), its failing cases seen to fail (`make flat-timing-fails`), and the scan flush of the routed top (117 chains)
- RTL freeze, at commit 3aa6744
- the top rebuilt to GDS on the slice that `signoff run` passed (`runs/top_route_stages.rst`): its route in two stages, the second being the timing ECO on the first stage's database (247 hold buffers and the net that had stopped the router routed again) and the router's INCR pass in a session of its own; in its whole sign-off run, slack passes in every mode and corner (setup +26.1 ps at SS, hold +6.0 ps at FF) and electrical passes, where `top_signoff` had missed both, and the scan flush of its final databases passes (117 chains)
- the clock balance of the routed top on its extracted wires (`runs/top_clock_eco.rst`): the slices' insertion taken as their registers' mean, 27 delay buffers, and flat timing with every slice within the 30 ps budget at SS and FF (-16.1 to +25.2 ps), where slices 4 to 7 had been 57 to 61 ps early; the ECO stage's route took the router from 980 violations to 2 in one session, and the scan flush of its final databases passes (117 chains)
- the top's hand-off views from its final database (`make handoff-top`, rebuilt on the final database of the flow of commit 5b16a6e, `runs/ahb_crossing_reset.rst`): GDS, abstract, pin order, netlist, SPEF, Liberty at SS, TT and FF each in a session of its own, and one SDC a mode
- the top's first whole sign-off run on its final database (`runs/top_signoff_final.rst`): 27 groups pass, among them lvs, drc (no marker in its 520 windows), ir (0.62% and 0.64%), slack (setup +26.3 ps at SS, hold +7.3 ps at FF in every mode), clocks and electrical, and routing, drc and record fail only on pending rows that had nothing left under them; the run recorded the top's row of `runs/signoff.csv`
- the top's second whole sign-off run on the same database, with the pending list empty, ends `SIGNOFF PASS epm_top` (`runs/top_signoff_final.rst`)
- the port hold stage (`runs/top_port_hold.rst`): the timing ECO with a hold margin on the paths from the input ports into the slices, 236 hold buffers routed to no violation in one session; flat timing of the final database passes hold at SS (+9.6 ps) and FF (+1.5 ps), where it had missed by 3.2 and 9.6 ps at 109 endpoints, the scan flush passes (117 chains), and a whole sign-off run on it ends `SIGNOFF PASS epm_top` (setup +27.2 ps at SS, hold +11.0 ps at FF)
- the top of the current RTL, with the AHB crossing's mend (`runs/ahb_crossing_reset.rst`): laid out from an empty build folder with the flow of commit 5b16a6e, in which one ECO stage on the first route stage's database takes the clock balance, the timing ECO with the port margins (setup 55 ps, hold 16 ps), a guide check (224 of the ECO's 1,474 nets to route had no guides, and its global route gave them guides) and one route session, routed to no violation in two route sessions (638,181 um); its whole sign-off run ends `SIGNOFF PASS epm_top` (29 groups pass; setup +10.8 ps at SS and hold +11.2 ps at FF in every mode, IR 0.71% and 0.75%, no DRC marker in 520 windows, LVS by trace clean); flat timing passes at SS (setup +10.8 ps, hold +35.4 ps) and FF (hold +4.3 ps) with the slices' clocks within -9.3 to +22.1 ps of the strip's mean, and `make flat-timing-fails` fails as it should; the scan flush passes (117 chains, 433 shifts) and `make scan-flush-top-fails` fails as it should; its layout by flow f6ef1c2, which took five route sessions, was lost with its machine's build folder before its sign-off run
- a bench test at each level for the expiring-report counter past 65,536 and its reset, which catches the two mutants that had survived on that counter (`runs/top_port_hold.rst`)
- the specification's derivation of the slice outline (52% routed) and the top's die from it, the strip and the gaps
- our own checks: the four-state reset simulation and the scan flush of the placed slice and the placed top, each seen to fail on a bad input

Open (`signoff/pending` lists the top's cell count; each open item is below):
- the slices' timing views (`flow/epm_top/slice_timing_model.tcl` under `flow/epm_top/slice_views.sdc`) carry no derate, so the top's timing by the views, in its flow and in sign-off, reads the paths from the ports into the slices 32 to at least 45 ps better at SS in setup than flat timing does, and better in hold at FF too; flat timing (`make flat-timing`) is the check that sees them, and the ECO stage's port margins answer them
- the top's strip: its cells fill 54.2% of its rows (`runs/clean_build_2.rst`), sized for 40% of the logic as synthesized, and its route is what takes the top's route sessions long: each pass of the router on this top takes 4 to 60 minutes, and a route session that starts on a database with wires pays one whole-die pass (about 50 minutes) that counted some hundreds of violations where the last session had closed with 2 (`runs/top_clock_eco.rst`)
- our own target checks (`make targets`, each seen to fail on a bad input by `make targets-fails`): slice utilization, SLVT share, cells, M6 reservation, gaps and IR share pass on the slice; on the final database of the RTL before commit 4aeadc2 the SLVT share (9.1%), gaps, reservation and IR share pass (IR from the whole run of `runs/top_port_hold.rst`: 0.62% on VDD, 0.64% on VSS; slice and top together 0.92% and 0.93%), and its cells (47,536) are over the ceiling of 32,000; on the current top's final database (flow of commit 5b16a6e) utilization, SLVT share (9.3%), reservation, gaps and IR share pass (IR from its whole sign-off run: 0.71% on VDD, 0.75% on VSS; slice and top together 1.01% and 1.04%), and its cells (48,945) are over the ceiling of 32,000
- the top's size: about 3.0 times its planned 16,000 cells after routing, mostly storage in flip-flops
- surviving mutants: top 3, 93 and 106 (answer-queue entries that the top never fills), 15 and 101 (no change at the ports); slice 23 and 110 for the same reasons. The expiring-report counter's upper half (top 29, slice 93) is now caught: the top's `tables` run and the slice bench's new `counter` run send more than 65,536 reports, check the count exactly and then that a core reset clears it, which took the top's `tables` run from about 44,000 to 434,000 cycles
- the layout flow's test-input exceptions rest on the tester's protocol, which no testbench checks (specification, section "Reset and test")
- `make signoff` has not run to its end as one command: on an empty build folder of this machine its parts ran one after another in one working session (`runs/ahb_crossing_reset.rst`): the slice to GDS in 68 minutes and its sign-off in 16, the top to GDS in 3 hours 39 minutes after the slice, the top's sign-off in 85 minutes beside flat timing, the scan flush and the hand-off views, and our own target checks, 6 hours 16 minutes in all
- the kit-update ECO is not started; the slice's final database holds one instance that the update bans (an SLVT AOI211x1), since the platform already bars cells of sub-x1 drive, and the top's was not counted (`runs/clean_build_2.rst`)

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
The top's detailed route runs in two stages with a database each: the first (`build/epm_top/8_detail_route_first.odb`) runs the router's first passes from the global route; the ECO stage (`8_eco.odb`) then, on that database, balances the clock on the extracted wires (`flow/epm_top/eco_balance.tcl`, with the slices' mean register insertion from `flow/epm_top/slice_insertion.tcl`), runs the timing ECO on the balanced database (`flow/epm_top/eco.tcl` through `flow/epm_top/eco_open_nets.tcl` and `flow/epm_top/eco_port_hold.tcl`: extraction, setup and hold repair, and the nets of the pins in `flow/epm_top/drt_no_access.txt` routed again) with setup and hold margins on the paths from the input ports into the slices (`flow/epm_top/eco_port_margin.sdc`), which flat timing needs where the slices' views, which carry no derate, do not, gives a global route to any net left with neither wire nor guides and stops unless each then has guides (`flow/epm_top/route_open_nets.tcl`), since the router skips such a net without counting a violation, and routes in one session the INCR pass and up to twelve repair passes (`flow/epm_top/route_session.sh`, `flow/epm_top/route_steps.tcl`, `flow/epm_top/drt_steps.tcl`), since a route session that starts on a database with wires sees no violation until a pass over the whole die has counted them; where the router stops at its start on a pin without an access point, that pin's net loses its wires (`flow/epm_top/unwire_pins.tcl`) and the session starts again. The final stage takes its database and stops on any net of two or more pins without a wire (`flow/epm_top/check_routed.tcl`). Each pass on the top takes 45 to 60 minutes with 14 threads. `make top-route SLICE_DB=build/epm_slice/9_final.odb` takes the top up from whichever stage stands; `make top-eco` runs the timing ECO alone on the first stage's database, as a trial. Earlier layouts took more route sessions for the same steps, and their stages stay in `flow/epm_top/earlier_layout.mk`, which no build or CI reads: the second route stage, the ECO stage, the route fix stage and the open-net route stage of the current RTL's layout by flow f6ef1c2, which run as part of `flow/epm_top/top.mk` at commit d795d79, and the last route ECO (for the nets of the pins in `flow/epm_top/eco_fix_pins.txt`, which name pins of that build only) and the port hold stage of the layout of the RTL before the AHB crossing's mend, which run as part of `flow/epm_top/top.mk` at commit 93ed01a.
`build/` should be a link to a folder outside the checkout.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, messages and outcomes, enough to verify from
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something
