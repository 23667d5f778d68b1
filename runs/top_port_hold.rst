Port hold stage on the final top (``top_port_hold``)
====================================================

This record takes the top of ``top_signoff_final`` (final database of ``top_clock_eco``: flow of commit 0689c97 on the design of commit aed7c39, the signed-off slice of ``clean_build_2``) through one more stage ahead of the final stage, and signs it off again.
signoff 1.6d, flow of commit 93ed01a.

Cause
-----

Sign-off timed that database with the slices' views and passed hold at FF by 7.3 ps, but flat timing (``make flat-timing``, every slice copy's own netlist and parasitics) missed hold at 105 endpoints at FF (-9.6 ps, TNS -249.5 ps) and 4 at SS (-3.2 ps).
Every miss was a path from an input port into a slice, and each read 17.4 to 21.2 ps less hold flat than in the views' timing.
The ports' budgets count from the mean clock arrival at the registers, and in the views' timing that mean takes in the strip's registers alone, while flat timing takes in every slice register too (slices 4 to 7 arrive about 14 ps before the strip's mean at FF).
The slices' views themselves are each written in a session of their own corner, from an SDC with no driving cell on the clock port, so each view carries its own corner's clock-to-output delays.

Fix
---

The new stage ``8_hold.odb`` (``flow/epm_top/top.mk``) runs the timing ECO on ``8_fix.odb`` with ``flow/epm_top/eco_port_hold.sdc`` read over the sign-off SDC for the repair only: a minimum input delay 16 ps earlier on the ingress and egress data ports and on the slices' scan inputs.
With the ECO's own 8 ps hold margin, that asks the views' timing for 24 ps on those paths.
The ECO (6 threads) found 230 endpoints under the margin and inserted 236 hold buffers, 472 nets to route.
The final stage now reads ``8_hold.odb``.

The ECO ran as the trial target of commit ed962ea, whose scripts the stage takes unchanged but for its name and comments (``eco_trial.tcl`` became ``eco_port_hold.tcl``); the route session ran as the stage runs it, rows 0 to 6 of ``flow/epm_top/drt_steps.tcl`` with 14 threads, alone on the machine, peak 29.2 GB.

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
   * - INCR (router's pass 0 parameters)
     - 37.0
     - 364
   * - repair, router's pass 3
     - 39.5
     - 32
   * - repair, pass 4
     - 2.8
     - 1
   * - repair, pass 5
     - 0.6
     - 1
   * - repair, pass 6
     - 4.8
     - 0

The route ended with no violation, and ``check_antennas`` found no net or pin over the rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_final``
     - This run
   * - setup, SS, final stage
     - +26.3 ps
     - +27.2 ps
   * - hold, FF, final stage
     - +8.4 ps
     - +11.0 ps
   * - hold, SS, final stage
     -
     - +30.8 ps
   * - flat timing, setup at SS
     - +11.0 ps
     - +11.0 ps
   * - flat timing, hold at SS
     - -3.2 ps (4 endpoints)
     - +9.6 ps
   * - flat timing, hold at FF
     - -9.6 ps (105 endpoints)
     - +1.5 ps (``eg_src_ecid[51]`` into slice 2)
   * - slice clock offsets from the strip's mean, SS
     - -4.2 to +25.6 ps
     - -4.1 to +25.7 ps
   * - slice clock offsets from the strip's mean, FF
     - -15.7 to +4.8 ps
     - -15.6 to +4.9 ps
   * - cells without taps and fill
     - 47,214
     - 47,450

Flat timing passes at both corners.
The worst hold left flat at FF is 1.5 ps, less than the 8 ps that the ECO keeps in hand, because the -16 ps covers the mean offset of 18.8 ps only in part.
``make scan-flush-top`` on the new final database passed: 117 chains, 433 shifts.

Bench: the expiring-report counter past its lower half
------------------------------------------------------

The mutants check had left a broken reset of the expiring-report counter's upper half alive at both levels (top 29, slice 93).
From the check's all-ones start, the carry that is pending at power-up wraps that half from FFFF to 0 in the first cycle, before the reset, so the fault shows only once the lower half has carried and a reset follows.
Both benches now do that (commit 568a377, design unchanged):

- the top's ``tables`` run ends with slices 0 and 4 learning about 600 keys of one LAG whose mask then moves to slice 5, both sweeping at interval 1 while pipe 5 takes a lookup in every cycle, so that the top drops and counts every report after the in-flight table's 8; it checks that the two counters add up to the top's report-drop count plus 8 and that each is over 65,535, then that a core reset clears every counter of both slices and the drop count (132,868 reports in 356,644 cycles; the run went from about 44,000 to 434,000 cycles, about 47 s alone in Verilator)
- the slice bench's new run ``counter`` installs 1,024 entries and checks every expiring report against its key and VP, the counter against the reports seen, and the counter after a reset (65,666 reports in 359,000 cycles, 2.3 s)

Each was seen to fail on its mutant, applied by hand to a scratch copy of the RTL (top: ``slice 4 counter 2 reads 10000 after the core reset``; slice: ``counter 2 reads 10000 after the reset``), and to pass on the unchanged RTL from an all-ones and a random start.
The top's exact count leans on pipe 5 holding slice 5 busy in every cycle, and the top's gate-level runs of ``tables`` grow with it.

``signoff run ... --only lock,design,bench,coverage,mutants,gatesim`` on commit 568a377, beside the whole run below (``function_top_counter``, ``function_slice_counter``), passed at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (sign-off function runs, f27ce08)
     - After
   * - top mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - slice mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - top coverage, lines and branches
     - 97.5%, 96.5%
     - 97.6%, 96.8%
   * - slice coverage, lines and branches
     - 98.4%, 97.0%
     - 98.8%, 97.9%
   * - top bench runs together
     - under the 40 s above which the tool adds a note
     - 66 s (the tool notes that over 40 s slows gatesim and mutants)

The top's mutants group took 2,212 s and its gatesim 1,188 s with 4 jobs on a loaded machine.
The slice's mutants check counts the slice bench as an extra bench; on the design's own bench alone it catches 86.7% and 85.0%, the figures that bind at a release.

Whole sign-off run
------------------

``signoff run signoff/epm_top.toml -j 14 --record`` on the final database of commit 93ed01a (the benches of that commit), 9,432 s, with the pending list empty.
It ended ``SIGNOFF PASS epm_top`` and wrote the top's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2529 s
   PASS  slack        57 of 57 items passed, 3721 s
   PASS  power        4 of 4 items passed, 3973 s
   PASS  drc          3 of 3 items passed, 4487 s
   PASS  clocks       24 of 24 items passed, 8124 s
   PASS  ir           2 of 2 items passed, 8722 s
   PASS  routing      6 of 6 items passed, 9432 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS epm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``top_signoff_final``
     - This run
   * - setup, SS, every mode but shift
     - +26.3 ps
     - +27.2 ps (``access_addr[2]`` to a LAG-mask clock gate's enable)
   * - hold, FF, every mode
     - +7.3 ps (``scan_in[88]`` into slice 5)
     - +11.0 ps (a free-list scan path in the strip)
   * - hold, SS and TT
     - +16.4 ps at SS
     - +28.3 ps at SS (``scan_in[91]`` into slice 5), +20.0 ps at TT
   * - drc
     - no marker in 520 of 2,600 windows
     - no marker in 520 of 2,600 windows (258 rules)
   * - routing
     - 0 violations, 0 shorts, 0 opens; 639,306 um
     - 0 violations, 0 shorts, 0 of 49,554 signal nets open; 639,445 um
   * - ir, static
     - 0.62% VDD, 0.64% VSS
     - 0.62% VDD, 0.64% VSS
   * - clocks
     - port registers within 18 ps of the mean
     - port registers within 17.8 ps of the mean at SS; clock-pin slew 37.3 ps at TT
   * - power, TT, workload
     - 521 mW
     - 521 mW
   * - cell area
     - 7,104 um2
     - 7,121 um2

Sign-off times the slices by their views, as its note says, and the flat timing above is our own check beside it.
Our own target checks (``make targets`` with this run's report) pass but for the top's cells: 47,536 placed, over the ceiling of 32,000.
The function groups of this run used the benches before commit 568a377; the function runs above repeat them on the new benches.
