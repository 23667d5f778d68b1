AHB crossing at a core reset (``ahb_crossing_reset``)
=====================================================

The AHB crossing (``epm_ahb_slave`` on ``fabric_clk``, ``epm_cross_core`` on ``core_clk``) was changed at commit 4aeadc2, and the top is to be laid out again on it.
The runs below are bench runs of ``signoff run signoff/epm_top.toml --only design,bench`` (Verilator, 4 jobs), the four-state reset check, and the first stages of the rebuild, on a machine whose build folder started empty.

The fault
---------

The ``core_reset`` run now holds a sweep of short core resets around single AHB transfers (``short_core_resets`` in ``tb/epm_tb.sv``): ``core_rst_n`` low for 1 to 10 core cycles, falling at every core-cycle offset from where the reset ends 8 cycles before the transfer's address phase to 24 cycles after it, which in the bench's fixed 4:1 clock ratio covers all four positions of the fall within a fabric period.
385 writes take turns over ``CONTROL``, ``COMMAND_ARG0``, the ``LAG_MASK`` entry of LAG 100 and ``FREE_PUSH`` (read back through ``FREE_COUNT``), and 63 reads of ``CONTROL`` and that ``LAG_MASK`` entry sit in the acknowledge window (resets of 1, 4 and 10 cycles at offsets 0 to 20).
Every transfer must be answered; a write answered ERROR must leave the register at its reset value; one answered OKAY must leave it at the written value or at the reset value (carried out before the reset, which then cleared it); and a transfer whose address phase falls from the 4th ``fabric_clk`` edge after the fall of a reset of at least one fabric period until the release latency must be answered ERROR.

On the RTL before the change (a worktree of commit a58d367), the run failed at the bench's limit of five mismatches, the other eleven runs passing:

.. code-block:: text

   MISMATCH at 4132000 ps, cycle 4132, test core_reset: write of c3a50001 to 28 answered ERROR but carried out (28 reads c3a50001), core reset of 1 cycles at offset -8
   MISMATCH at 4212000 ps, cycle 4212, test core_reset: write of 82 to 590 answered ERROR but carried out (590 reads 82), core reset of 1 cycles at offset -7
   MISMATCH at 4288000 ps, cycle 4288, test core_reset: write of f00 to c answered ERROR but carried out (10 reads 1), core reset of 1 cycles at offset -6

With no limit, 52 writes over all four registers were answered ERROR and carried out, in a band where the reset falls at or after offset -9 (-8 for a 1-cycle reset) and ends at or before +1; no other check fired.
The fabric side had raised the request while its view of the core reset, three ``fabric_clk`` edges late, still read ready; the crossing's core side left reset before the request reached its synchronizer and took it as new, while the fabric side answered ERROR on its own view three fabric cycles later.

The assertion ``answer_held`` (in ``epm_cross_core``: the held answer does not change from the acknowledge's rise until the request falls), added to that worktree's copy of the RTL alone, fired 104 times with no mismatch limit: 80 writes and 24 reads, at every reset length, at offsets 6 to 13, the acknowledge window, where the crossing's reset branch dropped the acknowledge, set ``error_held`` and cleared ``rdata_held`` while the fabric side could still take them.
Verilator 5.046 checks concurrent assertions without ``--assert``, which signoff's bench build does not pass; the first firing stops the run.

In that form the assertion failed the slice's whole sign-off run (``signoff_slice``, on the rebuilt slice below): gatesim, which runs the top's bench around the slice's netlists with the top in RTL, failed all 24 runs from the all-ones start, where before the resets have acted the ones read as an acknowledge and a request and the crossing's reset then clears the answer; the other 25 groups that had ended passed, and the run was stopped during mutants.
Through the real window from the acknowledge's rise to the request's fall the crossing is in ``STATE_HOLD`` with its synchronized request high, so commit 9a032bb limits the check to such cycles.
In that form it fires 104 times on the RTL before the change under the ``core_reset`` run, as before, and the twelve runs pass on the current RTL.

The change
----------

``epm_cross_core`` now decides every request that reaches it: in reset it acknowledges a request with ERROR and carries nothing out, and keeps a held answer until its request falls; out of reset it carries the access out and answers with its result.
``epm_ahb_slave``, once it has raised a request, waits for the acknowledge and answers with the held answer; it still refuses a transfer at its address phase and before raising the request on its synchronized view of the crossing's reset, so the release latencies of the interface stay as they were.

On the changed RTL the sweep passes: 385 writes, 130 answered ERROR, 255 OKAY, of which 65 were carried out after the reset; 63 reads, 16 answered ERROR and 47 OKAY; 21 transfers fell in the window that must be refused, and all were.
The refusal check was seen to fail on an RTL without the refusal before the request (``STATE_LAUNCH`` never answering ERROR): ``write of 590 answered OKAY with its address phase 12.58 ns after a core reset of 5 cycles fell, inside the refused window``, at resets of 5 to 8 cycles.
The twelve runs pass; the ``core_reset`` run grew from 0.76 s to about 3 s and the runs together took 53 to 58 s under the load of the slice's route (46 s before).

``signoff run signoff/epm_top.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 4aeadc2 (``function_top_mend``) passes every group: coverage 98.0% of lines and 97.1% of branches (97.6% and 96.8% before), mutants 28 of 30 and 17 of 20 in control logic, the same five survivors as before (3, 15, 93, 101 and 106), none of them in the crossing.

The four-state reset check (``make xcheck``) passes on the changed RTL, compiled in Icarus without assertions, and its two failing cases (``make xcheck-fails``) still fail as they should.
Synthesis reads the RTL with ``--ignore-assertions``.

``fabric_rst_n`` is now a clocked input against ``fabric_clk`` in shift and in the flow's mode, held at 1 by case analysis in capture, and an asynchronous input bounded to 1 ns in func alone; the specification (section "Reset and test") and the integration notes give the tester's rule.

Weaknesses of the sweep
-----------------------

* The bench's clocks keep one ratio and phase, and the reset always falls 0.3 of a core cycle after an edge: four positions of the fall within a fabric period are covered, and no synchronizer resolves late.
* A write answered OKAY and carried out before the reset is cleared by it, so the sweep cannot tell that case from a write answered OKAY and dropped.
* Each trial is one transfer with traffic off: back-to-back transfers, a request still waiting for the last acknowledge to fall, and ``EVENT_POP`` or ``COMMAND`` writes are not swept.
* For resets of 1 and 2 cycles the band of the earlier fault begins one cycle inside the swept range.

Rebuild
-------

The build folder of this machine started empty, so the slice was rebuilt from RTL by ``make route`` (8 threads, its RTL unchanged), and every figure repeated those of ``slice_signoff_3`` and both clean builds: 29,738 cells at global route, no routing violation after nine passes, 256,495 um of wire and 351,470 vias, setup +11.0 ps at SS and hold +4.5 ps at FF on the final database, 51.5% utilization.
Synthesis to global route took 19 minutes, the detailed route 114 minutes (the bench and CI runs shared the machine during its first three passes), and repair, final database and GDS 8 minutes.
The top's synthesis of the changed RTL gives 34,440 cells, against 34,022 for the RTL of commit a58d367 with the same script (flip-flops 7,701 against 7,702): the two crossing units alone map to 345 generic gates against 351 before (Yosys ``synth`` and ``abc -g``, each unit on its own), so the difference is the mapper's different structuring of the whole flattened top.

The top's flow, unchanged, then ran on the changed RTL and the rebuilt slice (``make build/epm_top/7_global_route.odb SLICE_DB=build/epm_slice/9_final.odb``, 6 threads), from 05:43 to 06:22 with the slice's views.

.. list-table:: Top to global route, against ``clean_build_2``
   :header-rows: 1

   * - Stage
     - This run
     - ``clean_build_2``
   * - placement
     - 39,188 top cells with 2,316 repeaters; setup -11.5 ps at SS
     - 38,703 with 2,316; -19.5 ps
   * - clock tree
     - setup -129.8 ps at SS before routing, hold +9.8 ps at FF
     - -100.3 ps, +9.8 ps
   * - balance on routed wires
     - offsets -14.5 to +11.5 ps
     - -12.5 to +7.9 ps
   * - repair on a new route
     - setup repair on 359 endpoints (18 buffers); hold repair on 2,445 endpoints with 2,323 hold buffers
     - 380 endpoints; 2,450 endpoints with 2,434 buffers
   * - last repair on a fresh route
     - the fresh route read setup +45.2 ps and hold -10.4 ps at FF (-153.7 ps in all), mended with 681 hold buffers; then no overflow, setup +15.3 ps at SS, hold +14.9 ps at FF, 48,170 cells, 729,955 um of global route
     - +44.3 ps and -15.3 ps on one endpoint, 136 hold buffers; no overflow, +11.2 ps, +14.5 ps, 47,001 cells

The first detailed-route stage (``8_detail_route_first.odb``, 14 threads) began at 06:22, beside the slice's second sign-off run.
Its first pass took 61 minutes and left 29,040 violations with 639,277 um of wire (27,839 in ``clean_build_2``, 49 minutes), the router peaking at 26.0 GB.

The slice's second whole sign-off run (``signoff run signoff/epm_slice.toml -j 3``, ``signoff_slice_2``, on commit 9a032bb) ran from 06:28 to 09:57 beside the top's route and ended ``SIGNOFF PASS epm_slice``: 28 groups passed, gatesim among them (24 of 24), and frozen, antenna, rebuilt, levels, goals and faults did not apply; setup +11.0 ps at SS and hold +4.5 ps at FF in every mode, coverage 98.8% of lines and 97.9% of branches, mutants 29 of 30 and 19 of 20.

The first detailed-route stage ended at 09:55, 3 hours 29 minutes after it began, sharing the machine with the slice's sign-off run: its later passes left 3,936, 3,118 and 421 violations (3,537, 2,875 and 343 in ``clean_build_2``), with 637,690 um of wire and the router peaking at 29.6 GB; no pin stopped the router.
The second stage (``8_detail_route.odb``: the timing ECO on that database, then the router's INCR pass) began at 09:56 and was stopped unfinished when that working session ended.

Second route stage and the ECO stage
------------------------------------

The build folder was kept, and the second stage ran again from its start (``make build/epm_top/8_detail_route.odb SLICE_DB=build/epm_slice/9_final.odb``, 14 threads).
Its timing ECO read setup +10.6 ps and hold +32.4 ps at SS, and hold -31.8 ps at FF (TNS -5,545.8 ps) on the extracted wires of the first stage, and added 854 hold buffers.
The route session then stopped at the start of its INCR pass with ``[ERROR DRT-1231] Pin u_event_queue.gen_word\[29\].word\[33\]$_DFF_P_/SE does not have access point``.
That pin's net (``net2275``, a scan enable with 78 pins) had wires from the first stage and was not among the nets that the ECO touched; new hold buffers stand beside the register.
It is the trap of a second route on a routed database that the stage's list ``flow/epm_top/drt_no_access.txt`` exists for (run record "Top route in two stages"), so the pin joined that list (commit 77b90c5), and the stage ran again: the same ECO (854 hold buffers, 1,640 nets to route, 2 of them with wires destroyed), then the INCR pass, 48.5 minutes, which ended with 1,103 violations counted over the whole die (1,138 in the stage's summary line), 638,035 um of wire and 566,842 vias, the router peaking at 28.1 GB.

The layout of the earlier RTL took three more route stages after this one: the ECO stage (``8_eco``: clock balance on the extracted wires, timing ECO, route), a last route ECO (``8_fix``) for the nets of the two violations that the ECO stage's route left there, and the port hold stage (``8_hold``: the timing ECO with a hold margin on the port-to-slice paths, then a route).
The last route ECO's pin list names pins of that build only, and each route session on this top takes 1.5 to 2.5 hours.
So the ECO stage now takes the port hold margin in its own timing ECO and runs up to six repair passes, and the final stage takes its database (commit bc1b33d); the two later stages stay in ``flow/epm_top/earlier_layout.mk``, which no build reads.
A route ECO for violations that the ECO stage may leave on this layout would be a stage of its own, with a pin list of this build.
The ECO stage began at 12:20.

Bench: the sweep at eight clock phases, and pipelined AHB transfers
-------------------------------------------------------------------

Two weaknesses of the bench that the earlier records of the crossing list were mended while the top's route ran.

The ``core_reset`` run's short-reset sweep met the two clocks at one phase only, since ``fabric_clk`` ran at exactly four core cycles from a fixed offset.
Before each of its 448 trials ``fabric_clk`` now lengthens one high phase by an eighth of a core cycle (commit 5c7be96), so that the trials meet the clocks at eight phases in turn; the bench's own check that the reset falls at the wanted offset still holds at every trial.
On the current RTL the run passes: 385 writes, 130 answered ERROR, 255 OKAY (65 carried out after the reset); 63 reads, 16 answered ERROR; 20 in the refused window (``signoff run signoff/epm_top.toml --only design,bench``, ``bench_phase``).
With the RTL of commit a58d367, before the crossing's mend, it fails at its first write trial: "write of c3a50001 to 28 answered ERROR but carried out (28 reads c3a50001), core reset of 1 cycles at offset -8".

Coverage of that bench (``function_top_phase``, lock, design, bench, coverage and mutants, 1 job) named one branch of the AHB slave that no run reached: ``STATE_LAUNCH`` with the previous transfer's acknowledge still high (``rtl/epm_ahb_slave.sv``, line 131).
The bench's AHB master left an idle cycle after each transfer, so no address phase ever met the end of the one before, as an AHB-Lite master's pipelining does.
The ``registers`` run now sends five pairs of pipelined transfers, each second address phase held through the first's wait states and taken at the edge that ends its data phase: a write then a read of ``COMMAND_ARG0``, a read of it then a write of ``COMMAND_ARG1``, two ``LAG_MASK`` writes, two ``LAG_MASK`` reads, and a refused write to ``FREE_COUNT`` then a read of ``CONTROL`` (commit 5325061).
They pass on the current RTL (``bench_chained``), and they reach that branch: top branch coverage rose from 97.14% (611 of 629) to 97.30% (612 of 629) with lines unchanged at 97.99% (``cov_chained``).
With the branch's condition taken out of a copy of the RTL (``end else if (!acknowledge_synced) begin`` made ``end else begin``, so that the slave raises a new request while the old acknowledge stands), the ``registers`` run fails: "COMMAND_ARG1 after a chained write reads 0 (0), expected ab (171)".

``signoff run signoff/epm_top.toml --only lock,design,bench,coverage,mutants -j 1`` on commit 5325061 (``function_top_chained``, beside the top's route) passes every group: coverage 97.99% of lines and 97.30% of branches, mutants 28 of 30 and 17 of 20 in control logic, with the same five survivors as before (3, 15, 93, 101 and 106); the run on commit 5c7be96, before the pipelined transfers, had the same figures but for 97.14% of branches.
The slice's bench is unchanged, so its figures stand at those of ``signoff_slice_2``.

ECO stage and final stage of the current layout
-----------------------------------------------

Flow of commit bc1b33d (``make build/epm_top/8_eco.odb``, then ``make top-route``, ``SLICE_DB=build/epm_slice/9_final.odb``), from 12:20.
The clock balance on the second stage's extracted wires found the slices' registers -21.2 to +78.3 ps from the strip's mean at SS and FF and, with 29 cells added or taken out, left them at -1.2 to +23.1 ps at SS and -6.2 to +17.7 ps at FF.
The timing ECO with the port hold margin (``flow/epm_top/eco_port_hold.sdc``) then read setup +10.6 ps at SS and hold +1.9 ps at FF against its margins and added 124 hold buffers (248 nets to route).

.. list-table:: Route session of the ECO stage, 14 threads, peak 31.2 GB
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
   * - INCR (router's pass 0 parameters)
     - 60.8
     - 1,100
   * - repair, router's pass 3
     - 54.5
     - 353
   * - repair, pass 4
     - 16.8
     - 102
   * - repair, pass 5
     - 12.3
     - 19
   * - repair, pass 6
     - 9.5
     - 5
   * - repair, pass 7
     - 8.6
     - 5
   * - repair, pass 8
     - 21.2
     - 0

The route ended with no violation, 638,264 um of wire and 568,038 vias.
The final stage (``9_final.odb``, GDS and picture ``top_crossing_mend.png``) read setup +10.8 ps and hold +36.2 ps at SS, and hold +11.3 ps at FF, on the extracted wires with the slices' views; 49,116 cells without taps and fill.

Checks on that final database:

* ``make scan-flush-top`` passes: 117 chains, 433 shifts.
* ``make targets``: utilization, SLVT share (slice 8.8%, top 9.3%), M6 reservation and gaps pass; the top's cells, 49,202 placed, are over the ceiling of 32,000 (``signoff/pending``); the IR share fails, since it reads the sign-off reports of both levels and none stands in this build folder.
* ``make flat-timing`` fails at both corners. At FF only for the unannotated drivers below: setup +291.0 ps, hold +4.3 ps.
  At SS, first, "5 drivers without parasitics": ``hold11168``, ``hold11194``, ``hold11209``, ``hold11217`` and ``hold11237``, hold buffers of the ECO stage at the ``ig_port``, ``ig_ecid`` and ``scan_in`` ports.
  Their output nets have neither wires nor global-route guides in the ECO stage's database: the incremental global route rerouted 242 of the 248 nets that the ECO listed, and the router, which routes only nets with guides, left these five unrouted without counting a violation.
  Second, setup at SS misses by 19.7 ps (TNS -318.1 ps), on paths from ``eg_src_ecid`` ports into slices 2 and 3 through three of the port hold margin's buffers at the top and the slice's own hold buffers; hold at SS passes (+35.4 ps), and the slices' clocks lie -6.4 to +22.3 ps from the strip's mean at SS.
  The timing by the slices' views, as in the ECO and the final stage, reads +10.8 ps on the same database; the earlier layout's port hold stage had left flat setup at +11.0 ps.
  In the worst path the ports' launch is the clock arrival at the register that the SDC chose as nearest the mean clock arrival (``at_mean_arrival``), ``u_slice_3/u_learn_queue.key[6][24]``, at 1,030.8 ps, while the same run gives 956.7 ps as the mean arrival of slice 3's registers and 957.3 ps as the strip's; why the choice falls on a register about 74 ps after those means was not found in this working session.

The final stage now stops on any net of two or more pins without a wire (``flow/epm_top/check_routed.tcl``); on the ECO stage's database it fails naming the five nets.
A route fix stage (``8_fix.odb``) between the ECO stage and the final stage runs the timing ECO with every net that has neither wire nor guides disconnected and connected again inside the incremental global route (``flow/epm_top/eco_open_nets.tcl``), so that the global router gives it guides, and then one route session.
A trial of that stage's ECO on the ECO stage's database (outside the build folder) found nothing to repair, and the global route that ``flow/epm_top/route_open.tcl`` runs at the start of each ECO session, which routes the nets without wires, routed the five nets there ("Routed nets: 5"), so that the hook found no net left without guides; its unrouted database was written, but its route session was not run.
Why the ECO stage's incremental global route skipped those five of its 248 nets was not found; the resizer adds its buffers before that route begins, and the global router takes a net as changed only from the edits that it sees after.
The stage was not run through in this working session, and nothing yet mends the flat setup miss.

``.ci/run`` on a clean clone of commit 21d5b04 (empty ``HOME``, the machine otherwise idle) passed in about 17 minutes: the function groups of both levels (top coverage 98.0% and 97.3%, mutants caught as above), the slice through placement with its floorplan check, the early sign-off of both levels and the project's own checks.

The flat setup miss, the route fix stage and the open-net route stage
----------------------------------------------------------------------

The flat setup miss of the final database of flow bc1b33d was measured outside the build folder, with the flat timing's own loading (every slice copy's netlist and parasitics) and again with the slices' views, listing the paths from the slices' data ports below 60 ps of slack.
At SS, 38 paths miss flat, all from egress ports into slices 2 and 3 (worst -19.7 ps); by the views the same paths have +15.1 to +32.9 ps, so each is 31.9 to 36.1 ps worse flat, while at FF they keep 35 to 42 ps of hold flat (50 to 57 ps by the views).
The cause of that gap is in the derates: the SDC's 5% early and late derates act flat on each slice's own clock tree (about 275 to 300 ps from the slice's clock pin to its registers) and on its input paths (about 300 ps of the slice's hold buffers), while the slices' timing views are written under ``flow/epm_top/slice_views.sdc``, which sets no derate, so that their arcs carry none.
The launch reference that had seemed to fall 74 ps late is the same effect: ``at_mean_arrival`` ranks the registers by the midpoint of their early and late clock arrivals, and ``u_slice_3/u_learn_queue.key[6][24]`` lies near the mean by that midpoint, while a setup path launches at its late arrival, 1,030.8 ps at SS, and captures at the slice register's early arrival.
The same gap, smaller, is what the port hold margin answers at FF.

So the route fix stage's timing ECO reads ``flow/epm_top/eco_port_margin.sdc`` (commit ebd7a77): the port hold margin of ``eco_port_hold.sdc`` and 40 ps more on the maximum input delay of the ingress and egress data ports, which with the ECO's 5 ps setup margin asks the views for 45 ps on those paths, at least 8.9 ps flat by the gaps above.
On the ECO stage's database that ECO read setup -15.4 ps (TNS -213.3 ps) and hold +36.2 ps at SS, hold +5.6 ps at FF with the margins; 62 threshold swaps on 43 endpoints took setup to +5.0 ps, then 74 hold buffers took hold past its 8 ps margin, 148 nets to route again (74 with wires), and 49,190 cells without taps and fill.
The hook of ``flow/epm_top/eco_open_nets.tcl`` found all 74 new nets without wire or guides just before the incremental global route ended and connected their pins again; the session's opening global route had given the five nets that the ECO stage left open their guides.
The route session (14 threads, peak 29.2 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations
   * - INCR
     - 53.7
     - 447
   * - repair, pass 3
     - 59.8
     - 30
   * - repair, pass 4
     - 12.5
     - 2
   * - repair, pass 5
     - 4.5
     - 2
   * - repair, pass 6
     - 12.0
     - 0

It ended with 638,319 um of wire and 568,635 vias and no violation, but the final stage's check stopped on 18 nets without a wire, all of them nets of the ECO's new hold buffers: in the stage's unrouted database they have no guides, while the other 56 have.
The 18 and the 56 look alike (two pins each, buffers of the same sizes, spans of 363 to 501 database units against 339 to 501); why the incremental global route gave guides to some nets on its list and not to others was not found.

The open-net route stage (``8_open.odb``, ``flow/epm_top/route_open_nets.tcl``, commit f6ef1c2) therefore follows the route fix stage and comes before the final stage: it runs no timing repair, lists the nets of two or more pins without a wire, runs the global route of ``flow/epm_top/route_open.tcl``, which on a routed database routes the nets without wires ("Routed nets: 18"), stops unless each of them then has guides, and routes in a session of its own.
The stage began at 19:46 and its route session (14 threads, peak 30.9 GB) ran:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations
   * - INCR
     - 53.0
     - 367
   * - repair, pass 3
     - 60.8
     - 11
   * - repair, pass 4
     - 7.3
     - 1
   * - repair, pass 5
     - 2.4
     - 1
   * - repair, pass 6
     - 13.0
     - 0

It ended with no violation, 638,344 um of wire and 568,837 vias.
The final stage (``9_final.odb``, GDS and picture ``top_open_route.png``, flow of commit f6ef1c2) found every net of two or more pins with a wire, and read setup +9.9 ps and hold +36.3 ps at SS and hold +11.2 ps at FF on the extracted wires with the slices' views; 49,190 cells without taps and fill.

Checks on that final database:

* ``make flat-timing`` at SS passes: every driver with a wire annotated, setup +0.1 ps, hold +35.4 ps, the slices' clocks -6.5 to +22.2 ps from the strip's mean.
  The worst paths are again from egress ports into slices 2 and 3 (``eg_src_ecid[67]`` into ``u_slice_3/u_egress.e1_src_ecid[7]``), ones that were not among the 38 misses measured above; their setup is 0.1 to 0.8 ps flat, less than the 8.9 ps that the margin was sized for, so their gap between flat timing and the views is larger than the 36.1 ps of the 38 measured paths; it was not measured.
* ``make flat-timing`` at FF passes: setup +293.1 ps, hold +4.3 ps (inside the slices, from ``update_word[37]`` into the egress macro ``u_eg_ram2``, as on the earlier database), the slices' clocks -9.0 to +12.1 ps from the strip's mean; so ``make flat-timing`` passes at both corners.
* ``make scan-flush-top`` passes: 117 chains, 433 shifts.
* ``make targets`` (with the slice's sign-off report of ``signoff_slice_2``): utilization, SLVT share (slice 8.8%, top 9.4%), M6 reservation and gaps pass; the top's cells, 49,276 placed, are over the ceiling of 32,000 (``signoff/pending``); the IR share fails, since no whole sign-off run of the top stands on this database.

The whole sign-off run of the top on this database (about 2.6 hours), the top's hand-off views and ``make targets-fails`` and ``make flat-timing-fails`` on it were not run in this working session, which ended its route at 22:03.

Rebuild on a new machine, with one ECO stage
---------------------------------------------

The next working session began on a new machine whose build folder was empty, so that the final database of flow f6ef1c2 was not at hand.
That flow takes five route sessions on the top (the first stage, then the second stage, the ECO stage, the route fix stage and the open-net route stage), about ten hours at the earlier machine's pace, while the steps of the last four are one clock balance, one timing ECO with the port margins, a guide check and a route.
So the ECO stage now runs them on the first stage's database in one route session (commit 5b16a6e): the clock balance, the timing ECO through ``flow/epm_top/eco_open_nets.tcl`` with the port margins of ``flow/epm_top/eco_port_margin.sdc`` and the pins of ``flow/epm_top/drt_no_access.txt``, the guide check of ``flow/epm_top/route_open_nets.tcl``, which gives a global route to the nets without wire or guides and stops unless each then has guides, and one route session of the INCR pass and up to twelve repair passes through ``flow/epm_top/route_session.sh``, which starts the session again with the net's wires destroyed where the router stops at its start on a pin without an access point.
The port setup margin rose from 40 to 55 ps, since on the final database of flow f6ef1c2 flat setup at SS was +0.1 ps on a path (``eg_src_ecid[67]`` into slice 3) that the ECO had held to at least 45 ps by the views.
The stages that the new ECO stage replaces stay in ``flow/epm_top/earlier_layout.mk``; they run as part of ``flow/epm_top/top.mk`` at commit d795d79.
Before the run, the guide check was tried on a database whose nets all had guides (the slice at global route: it left it as it was) and on one without (it went on to the global route); ``flow/epm_top/unwire_pins.tcl`` on two pins and on a missing instance (it stopped); and ``flow/epm_top/route_session.sh`` with a stub router that stops once on DRT-1231 (one restart, then a pass) and with one that fails otherwise (it stopped).

This machine is about 2.2 times as fast as the last: the slice's first route pass took 10 minutes against 23.

* Slice, ``make route`` (8 threads), 06:08 to 07:16: every figure repeated those of the earlier builds (29,738 cells at global route, no routing violation, 256,495 um of wire and 351,470 vias, setup +11.0 ps at SS and hold +4.5 ps at FF); synthesis to global route 11 minutes, detailed route 52 minutes.
* Slice, ``signoff run signoff/epm_slice.toml -j 8 --record`` (``signoff_slice``), 07:16 to 07:32, beside the top's first stages: ``SIGNOFF PASS epm_slice``, 27 groups passed and frozen, antenna, rebuilt, levels, goals, faults and record did not apply; its figures in ``runs/signoff.csv`` were unchanged.
* Top, synthesis to global route (6 threads), to 07:39: 34,440 cells at synthesis, 39,188 top cells at placement, and at global route no overflow, setup +15.3 ps at SS, hold +14.9 ps at FF and 48,170 cells, as in the earlier rebuild.
* First route stage (14 threads), 07:42 to 09:05: passes of 26.0, 28.6, 16.1 and 12.1 minutes left 29,040, 3,936, 3,118 and 421 violations, as in the earlier rebuild, the router peaking at 29.0 GB.

The ECO stage (commit 5b16a6e, 14 threads), 09:03 to 10:47:

* clock balance on the first stage's extracted wires: the slices' registers -21.3 to +78.3 ps from the strip's mean at first; 29 delay buffers, the slices' registers then -1.2 to +23.1 ps from the strip's mean at SS and -6.3 to +17.8 ps at FF;
* timing ECO with the port margins: setup +10.6 ps at SS and hold -17.8 ps at FF (TNS -2,418.7 ps) at first, so no setup repair; hold repair added 721 hold buffers and ended at +5.7 ps against its 8 ps margin (RSZ-0064, on a path from ``eg_src_ecid`` into slice 2, where the hold margin meets the setup margin); 1,438 nets to route, 717 of them with wires; the hook put 721 nets without wire or guides on the global router's list;
* guide check: 1,474 nets without a wire, 224 of them without guides, so the global route ran ("Routed nets: 1474") and gave every one guides;
* route session, peak 30.9 GB, no pin without an access point:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations
   * - INCR
     - 23.1
     - 1,219
   * - repair, pass 3
     - 26.6
     - 378
   * - repair, pass 4
     - 8.8
     - 179
   * - repair, pass 5
     - 6.2
     - 45
   * - repair, pass 6
     - 5.8
     - 30
   * - repair, pass 7
     - 5.4
     - 30
   * - repair, pass 8
     - 21.3
     - 0

  The 30 violations that passes 6 and 7 left were spacing, short and cut-spacing markers on M2 to M4 in the strip, around the gated clock nets of ``u_event_queue`` and ``u_free_list``.

It ended with no violation, 638,181 um of wire and 567,020 vias.
The final stage (flow of commit 5b16a6e, 10:47 to 10:55; picture ``top_eco_stage.png``) found every net of two or more pins with a wire, and read setup +10.8 ps and hold +36.5 ps at SS and hold +11.2 ps at FF on the extracted wires with the slices' views; 48,859 cells without taps and fill.
From an empty build folder the slice and the top were built to their final databases in 4 hours 47 minutes.

Sign-off and checks of the current top
--------------------------------------

On the final database of the flow of commit 5b16a6e (sources of that commit; the run record and README edits of commit 2bdc325 touched no file that the runs read but ``signoff/pending``, whose row text changed during the run):

* ``signoff run signoff/epm_top.toml -j 10 --record`` (``signoff_top``), 10:55 to 12:21, beside the checks below: ``SIGNOFF PASS epm_top``, 29 groups passed and frozen, antenna, rebuilt, faults and record did not apply.
  Slack in every mode: setup +10.8 ps at SS (``access_addr[3]`` to ``rdata_held[2]``, in func and capture), hold +11.2 ps at FF and +36.5 ps at SS; IR 0.71% on VDD and 0.75% on VSS; drc no marker in the 520 of 2,600 windows that the deck ran (258 rules); lvs by trace 0 shorts and 0 of 50,965 nets open; coverage 98.0% of lines and 97.3% of branches; mutants 28 of 30 and 17 of 20, the survivors 3, 15, 93, 101 and 106 as before; gatesim 24 of 24.
  Its figures replaced the top's rows of ``runs/signoff.csv``, which were of the layout of the RTL before commit 4aeadc2.
* ``make flat-timing`` passes at both corners: at SS setup +10.8 ps, hold +35.4 ps, the slices' clocks -6.4 to +22.1 ps from the strip's mean; at FF setup +294.0 ps, hold +4.3 ps, clocks -9.3 to +12.2 ps; every driver with a wire annotated. ``make flat-timing-fails`` passes (each bad input fails).
  The flat setup at SS equals the views' +10.8 ps, so the port paths no longer set it.
* ``make scan-flush-top`` passes: 117 chains, 433 shifts; ``make scan-flush-top-fails`` passes.
* ``make handoff-top``: GDS, abstract, pin order, netlist, SPEF, Liberty at SS, TT and FF (a session each) and one SDC a mode, in ``build/handoff/epm_top``.
* ``make targets`` (with this session's ``signoff_slice`` and ``signoff_top``): utilization, SLVT share (slice 8.8%, top 9.3%), M6 reservation, gaps and the IR share pass (top 0.715% and 0.745%, slice and top together 1.007% and 1.041%, limit 2.0%); the top's cells, 48,945 placed, are over the ceiling of 32,000 (``signoff/pending``). ``make targets-fails`` passes.

So ``make signoff``'s parts ran one after another from an empty build folder in one working session, 06:08 to 12:24, 6 hours 16 minutes on this machine; the command itself was not run as one.

``.ci/run`` on a clean clone of commit 0dbbdef (empty ``HOME``, beside no other run) passed in 17 minutes 40 seconds.
