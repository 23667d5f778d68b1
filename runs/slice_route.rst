Slice clock tree and routing
============================

The placed slice (``PENDING_DEPTH`` 8, 108 by 216 um) went through ``make route`` with 8 threads: clock tree, global route, detailed route, then fill, the final database, netlist and GDS.
A whole sign-off run followed on ``build/epm_slice/9_final.odb`` and ``9_final.gds``.
The layout was built from the RTL as it stood before the aging change to the ingress engine and package, so it is older than the RTL now in the tree.

Figures by stage
----------------

Setup is at SS and hold at FF, in ps.
Up to global route the wires are estimated, and the final figures are on extracted wires.
Utilization counts standard cells, taps and macros over the core, without fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells without taps
     - WNS
     - TNS
     - Worst hold
     - Overflow or DRC
     - Utilization
     - Run time
   * - detailed placement
     - 22,805
     - -2.4
     - -12.8
     - not repaired
     -
     - 53.0%
     - 1 min
   * - clock tree and repair
     - 28,777
     - -0.8
     - -0.8
     - -67.1
     -
     - 55%
     - 2 min 20 s
   * - global route and repair
     - 29,218
     - +3.6
     - 0
     - -73.3
     - no overflow (M3 at 38%)
     - 55%
     - 2 min 9 s
   * - detailed route
     - 29,218
     -
     -
     -
     - 14,365 markers after the first pass, 0 after the seventh
     -
     - 59 min
   * - final, extracted
     - 29,218
     - -30.7
     - -1,167.8
     - -71.2
     - 0
     - 55.5%
     - 2 min with the GDS

The 52% of the routed target needs a width of 111.5 um at this cell area.
In steps of 4.32 um, 108.00 um gives 55.5% and 112.32 um gives 51.3%.

Grid and IR drop
----------------

The placement estimate of static drop was 2.0%, against the slice's 0.5%.
We repeated sign-off's method in a scratch session (the kit's sheet and cut resistances, the M6 pins as the only sources, the macros' figures added to their Liberty power), and with the old grid the worst drop, 0.89%, sat in the age macro.
Its 7 mW enter over M4 rails only 8 um long, and the supply pins on M6 stood only every 84 tracks, so the current ran far along the M5 straps.
The grid now has M6 pins every 24 tracks (still one track wide, on tracks 3k+1 and 3k+2), M5 straps every 1.08 um over the logic, and every 0.54 um over the age macro.
M3 straps were tried as well and changed nothing at the age macro, so they were left out.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop at the age macro
   * - M6 pins every 84 tracks, M5 every 2.16 um (estimate)
     - 0.89%
   * - M6 pins every 24 tracks, M5 every 1.08 um (estimate)
     - 0.47%
   * - same, with M5 every 0.54 um over the age macro (estimate)
     - 0.31%
   * - same, routed, sign-off
     - 0.308% (2.157 mV), the slice's worst

::

   PASS  ir           2 of 2 items passed, 593 s
           note: static, with ideal supplies: VDD over its 140 pin shapes on M6; VSS over its 140 pin shapes on M6

Sign-off's workload gives 63.7 mW, of which 54.4 mW are the macros' Liberty and stated figures, so the drop is an estimate in the same sense as those figures.

Clock tree
----------

The SRAM clock pins are taken off ``core_clk`` before the tree is built and put back afterwards.
Hung straight on the nearest register leaf, each 25 fF pin slowed that leaf's buffer to 52 ps, and the registers behind it missed hold by up to 94 ps:

::

     52.1  218.8 ^ clkbuf_leaf_108_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
      3.3  222.1 ^ u_egress.e1_vp[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -93.7   slack (VIOLATED)

Each SRAM clock pin now gets a copy of the nearest leaf buffer, fed from that leaf's input.
The tree builder stopped with ``CTS-0118`` on its dummy loads (``CKINVDCx5p33``, which the LEF has), so it runs with ``-dont_use_dummy_load``.
It splits ``core_clk`` into the 70 clock gates and the 3,410 registers, and puts five ``BUFx12f`` in front of the register tree to balance the two.
At sign-off the latency is 269 ps, the skew 57 ps, the clock-pin slew 32 ps and the port registers lie within 29 ps of the mean.

The SDC picks its reference register, the one nearest the mean arrival, at the moment it is read.
Read before the wires were estimated, it chose one about 20 ps off the mean at SS, and the repair chased a setup miss of 24.8 ps at ``crd_lrn_q`` that was not there.
Each stage now reads the SDC after its parasitics, as sign-off does after its SPEF.

The fakeram pins need 50 ps of hold at every corner, and the repair put 5,076 hold buffers on about a thousand macro inputs and the ingress and egress pin registers, which with the tree took the slice from 22,805 to 28,777 cells.

Routing
-------

The first detailed route ended after 64 passes (79 min) with two markers, both on the root clock net next to the reserved M6 tracks:

::

   violation type: Metal Spacing
       srcs: obstruction:  net:clknet_0_core_clk_regs
       bbox = (55.3330, 102.4960) - (58.2590, 102.5280) on Layer M6

The tree's root nets carry double spacing, which a wire on a free M6 track cannot keep from the reserved one beside it.
Clocks now route on M4 and M5 only, which also keeps them away from the top's buses, and the second route was clean after seven passes.

On the first routed database sign-off found 48 pins over the 320 ps slew limit at SS (worst 359.5 ps).
Global route now repairs with 20% of slew and capacitance in hand, which left none at SS and 9 pins at FF, up to 327 ps.
Those 9 are the buffers of tied-low egress bits, all fed from one ``TIELOx1``.

Sign-off results
----------------

``signoff run signoff/epm_slice.toml`` ended with ``SIGNOFF FAIL``: 21 checks passed, among them ir, routing, drc, lvs, grid, placement, clocks, equiv, bench and coverage.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, hold
     - -83.6 ps at SS, -73.9 at TT, -71.7 at FF, on 61 to 62 endpoints
     - west-edge pin registers (``bc_*``, ``up_ready``, ``crd_lrn``, ``core_rst_n``); see below
   * - slack, setup
     - -30.7 ps at SS on 115 endpoints, TNS -1,167 ps
     - extracted capacitance above the global-route estimate; see below
   * - electrical
     - 9 pins over 320 ps at FF, 7 at TT, worst 327 ps
     - buffers on a single tie-low net
   * - gatesim, rtl
     - ``test=aging`` fails on both netlists; 632 registers differ from the RTL
     - the layout predates the aging change in the RTL
   * - structure
     - 10 constant outputs (``eg_res_etag[30]`` and others), unread ``bc_data[41]``
     - the RTL's, not listed under ``[[allow]]``
   * - mutants
     - 24 of 30 caught (80%, at least 85)
     - bench
   * - record
     - no row for ``epm_slice`` in ``runs/signoff.csv``
     - no ``--record`` run yet

The west-edge inputs have -30 ps of hold and 850 ps of setup against the mean arrival.
The pin register needs about 70 ps more delay at FF to meet hold, which is about 130 ps at SS, while setup at SS has about 44 ps to spare with the pin buffer alone.
The reference register's clock path gets no reconvergence credit, so the 5% derates on 270 ps of latency narrow the window further.
The repair therefore leaves these holds open rather than break setup, and the budget has to change before this can close.

::

   fail hold/func/FF: -0.071706 ns (at least 0), bc_data[11] to bc_data_q[11]$_DFF_P_/D; 62 of 9652 endpoints miss, by 3.944 ns in all
   fail setup/func/SS: -0.030744 ns (at least 0), learn_key[13]$_DFF_P_/QN to u_learn_queue.key[1][93]$_DFFE_PP_/D; 115 of 9652 endpoints miss, by 1.167 ns in all

The setup miss is new with the second route.
At global route the same path met by 20.5 ps, and extraction then found 17.8 fF where the estimate had 15.8 on the ``INVx1`` that drives ten loads, and 25.6 fF where it had 21.9 behind it.
A repair on extracted wires after detailed routing, or a setup margin sized to this gap, is the next step, together with a rebuild on the current RTL.

Not run: the ``--record`` run, the check-floorplan script on the routed database (it passed on the placed one), and any flat timing with the top.

Rebuild on the current RTL with the re-split budgets
----------------------------------------------------

The slice was built again from RTL to GDS (``make route``, 8 threads, 66 minutes, most of it detailed routing) on the RTL with the ``DELETE_IF_IDLE`` aging rule, with the top-port inputs' minimum delay at +10 ps and maximum at 750 ps.
The figures are the flow's own final report on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed slice
     - Rebuild
   * - setup WNS / TNS at SS
     - -30.7 / -1,167.8 ps
     - -25.0 / -1,277.2 ps
   * - hold at SS
     - -81.1 ps
     - +4.0 ps
   * - hold at FF
     - -71.2 ps
     - -12.7 ps (one endpoint)
   * - cells without taps or fill
     - 29,218
     - 29,588
   * - utilization
     - 55.5%
     - 55.6%
   * - router markers
     - 0
     - 0

The hold misses on the top-port inputs are gone apart from one endpoint at FF.
Setup still misses after extraction, as in the first build, because the estimated wires at global route are 12 to 17% lighter than extracted ones on the learn key's fan-out; a repair pass on extracted wires after routing is the next step.

A sign-off run of the timing, logic and layout groups on the rebuild gave these misses, and everything else in those groups passed (size, structure, equiv, placement, parasitics, electrical, corners, crossings, grid, macros, exceptions, constrained, clocks, power, ir):

::

   FAIL  slack  setup/func/SS: -0.024997 ns, learn_key[15]$_DFF_P_/QN to u_learn_queue.key[0][84]$_DFF_P_/D; 118 of 9652 endpoints miss
                hold/func/FF: -0.013161 ns, scan_in[9] to u_upstream.queue_data[6][31]$_DFFE_PP_/SI; 1 of 9652 endpoints miss
   FAIL  rtl    registers: 121 of 4158 registers' next states differ from the RTL: u_learn_queue.key[1][0], ...
   FAIL  sdc    input_delay/shift: bc_addr[0], bc_addr[10], bc_addr[11] and 58 more: [0.01, 4] ns (min at most 0)

The ``sdc`` miss came from the +10 ps minimum on the top-port inputs, which shift mode must not take; the constraints now set it in the functional and capture modes only, and the early check passes.
The ``rtl`` miss is not explained yet.
Gate simulation, DRC and LVS were not run on the rebuild.
