Integration notes
=================

These notes are for the team that places ``epm_top`` in the switch and writes its driver.
Ports, registers and outcomes are given in the interface document, and budgets in the specification.

Placement in the chip
---------------------

``epm_top`` is one row of eight slices with the shared logic in a strip to the west.
Pipe p connects on the south edge under slice p (ingress) and on the north edge above it (egress), so each pipe's wiring stays short and within its own column.
The AHB-Lite port, both clocks, both resets and the scan ports are on the west edge.
The top routes signals up to M7 and takes power on M7 to M9 from bump points on M9.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 250 MHz, and they are asynchronous.
Both run at 100 MHz in scan shift.
The port budgets count from the mean arrival of ``core_clk`` at the strip's registers, and every slice's registers see the clock within 30 ps of that mean.

Each reset is asserted asynchronously and released inside the block, so the resets need no synchronization outside.
Either may be asserted alone, and the other domain keeps running.
The pipes accept requests from the 4th ``core_clk`` edge after ``core_rst_n`` rises, and AHB from the 3rd ``fabric_clk`` edge after ``fabric_rst_n`` rises.

Bring-up
--------

After a core reset the slices clear their tables for 256 cycles.
Software then does these steps.

#. Poll ``STATUS`` until ``ready`` is 1.
#. Write ``LAG_MASK`` for each LAG in use.
#. Set each slice's port table with the ``SET_PORT_LAG`` command (one command for each port, with the slice mask of the slices that use it).
#. Push virtual ports onto the free list with ``FREE_PUSH`` (64 at most at a time) and keep it topped up.
#. Start aging with the ``SET_SWEEP`` command to every slice.
#. Set ``CONTROL.irq_enable`` and serve the event queue.

Lookups of a port whose table entry is not enabled miss and start no learning, so traffic may run from the first step.

Software duties
---------------

The block never returns a virtual port to the free list by itself.
After an ``AGED_OUT`` event, software invalidates the egress entry (``EGRESS_WRITE`` with the valid bit clear), flushes the switch's references to the VP, and then pushes it.
After an ``INSTALL_FAILED`` event without ``bound``, software does the same.
With ``bound`` set, the VP is still held by some slice and must not be pushed.
Software must read events often enough that the 32-entry queue does not fill, since an event that finds it full is lost (``COUNT_EVENT_DROP`` counts them).

Test
----

``scan_mode`` high bypasses both reset synchronizers and opens every clock gate, and ``scan_en`` selects shift.
With ``scan_mode`` high each reset reaches its own domain's registers from the port: the tester drives ``core_rst_n`` against ``core_clk`` and ``fabric_rst_n`` against ``fabric_clk`` in shift, at most 40% of the shift period after the edge like every test input, and holds both high through each at-speed capture.
Chains hold at most 400 flip-flops and never mix the two clocks.
The top's own core chains come first on ``scan_in`` and ``scan_out``, then its fabric chain, then the chains of each slice in slice order.
The scan flip-flops have only an inverted output, so each chain inverts the shifted data once for each flip-flop.
The order of each chain is written with the layout (``scan_chains.txt`` in the level's build folder).

Hand-off views
--------------

``make`` builds the views of both levels into ``build/``: the GDS, the LEF abstract of the slice (every third M6 track left open for the top), the Liberty models of the slice at SS, TT and FF, the netlists, the SPEF of each corner, and the SDC of each mode.
The slice's abstract and timing models are made from its routed database, one corner for each run of the tool.
