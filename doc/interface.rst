Interface of the extended-port mapper
=====================================

This document gives what is seen at the ports and registers of both levels, ``epm_top`` and ``epm_slice``.
It is written so that a testbench can be built from it alone.
Codes and field widths are also held in ``rtl/epm_pkg.sv`` under the names used here.

Clocks and resets
-----------------

All pipe, broadcast and upstream ports are synchronous to ``core_clk`` (1.0 GHz).
The AHB-Lite ports are synchronous to ``fabric_clk`` (250 MHz), which is asynchronous to ``core_clk``.
Both resets are active low and asynchronous at the top's ports.
Each is synchronized in its own domain by two flip-flops.

Release latency is counted in rising edges of the port's clock after the reset input rises.
A transfer presented before the release latency is not accepted and gives no result.

.. list-table:: Release latency
   :header-rows: 1

   * - Port
     - Reset
     - First edge that accepts a transfer
   * - ingress request (``ig_*``)
     - ``core_rst_n``
     - 4th rising edge of ``core_clk``
   * - egress request (``eg_*``)
     - ``core_rst_n``
     - 4th rising edge of ``core_clk``
   * - AHB-Lite (``ahb_*``)
     - ``fabric_rst_n``
     - 3rd rising edge of ``fabric_clk`` (address phase)
   * - AHB-Lite accesses that reach the core side
     - ``core_rst_n``
     - answered with ERROR until the 4th rising edge of ``fabric_clk`` after the crossing's own core reset has released, which is the 3rd ``core_clk`` edge after ``core_rst_n`` rises
   * - learning, aging and table commands
     - ``core_rst_n``
     - after the table clear, when ``STATUS.ready`` reads 1 (about 262 core cycles)

The edge count for the pipes is two synchronizer stages at the top, one register at the slice's reset pin, and the input register itself.
At the slice's own ports (``epm_slice`` alone), ``core_rst_n`` is already synchronous and the ingress and egress requests are accepted from the 2nd rising edge after it rises.

A reset of one domain alone leaves the other running.

* ``core_rst_n`` alone returns every core-side register to its reset value (``CONTROL`` reads 1, the sweeps stop) and clears every table, the in-flight table, the free list, the event queue, the LAG masks, the counters and every credit.
  Results due at the first two ``core_clk`` edges after it falls may still leave, and the requests behind them are lost.
  An AHB transfer that meets a core reset is either carried out and answered OKAY with its own result, or answered ERROR with no effect.
  One whose address phase is taken before the 4th rising edge of ``fabric_clk`` after ``core_rst_n`` falls may still be carried out, before the reset reaches the crossing or, after a reset that has ended by then, after the crossing's release.
  From that edge until the release latency of the table, every transfer to a register other than ``ID`` and ``STATUS`` is answered ERROR and has no effect, when ``core_rst_n`` stays low for at least one ``fabric_clk`` period.
  A shorter reset may pass unseen by the fabric side, and transfers after it are then carried out from the crossing's release, or answered ERROR with no effect where their request reaches the crossing in reset.
* ``fabric_rst_n`` alone resets the AHB slave and its side of the crossing.
  A transfer that was in progress is abandoned.
  If its request had already reached the core side, a write may have taken effect and a read of ``EVENT_POP`` may have popped an event.
  Core-side state, learning and traffic go on.

After ``core_rst_n`` is released, each slice writes zero to every word of its macros (256 cycles).
Lookups and bindings in that time are accepted, answer a miss, and start no learning.
The slice then gives the top ``PENDING_DEPTH`` (8) credits of each kind, and the top sends it nothing before that.

Top ports
---------

Pipe p uses bits ``[p*W +: W]`` of each vector, where W is the width of one pipe's field.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Width per pipe
     - Direction
     - Clock
     - Use
   * - ``ig_valid``
     - 1
     - in
     - core
     - lookup request valid
   * - ``ig_tag``
     - 8
     - in
     - core
     - request tag, returned with the result
   * - ``ig_port``
     - 6
     - in
     - core
     - cascade port of the pipe
   * - ``ig_grp``
     - 2
     - in
     - core
     - GRP of the E-TAG
   * - ``ig_ecid``
     - 20
     - in
     - core
     - E-CID, extension in bits 19:12 and base in bits 11:0
   * - ``ig_res_valid``
     - 1
     - out
     - core
     - result valid, exactly 7 cycles after the request
   * - ``ig_res_tag``
     - 8
     - out
     - core
     - the request's tag
   * - ``ig_res_hit``
     - 1
     - out
     - core
     - 1 on a hit
   * - ``ig_res_vp``
     - 12
     - out
     - core
     - virtual port on a hit, 0 on a miss
   * - ``eg_valid``
     - 1
     - in
     - core
     - binding request valid
   * - ``eg_vp``
     - 12
     - in
     - core
     - virtual port
   * - ``eg_src_ecid``
     - 20
     - in
     - core
     - source E-CID, placed in the ingress E-CID fields
   * - ``eg_pcp``
     - 3
     - in
     - core
     - E-PCP
   * - ``eg_dei``
     - 1
     - in
     - core
     - E-DEI
   * - ``eg_res_valid``
     - 1
     - out
     - core
     - result valid, exactly 6 cycles after the request
   * - ``eg_res_hit``
     - 1
     - out
     - core
     - 1 when the virtual port has a valid binding
   * - ``eg_res_etag``
     - 64
     - out
     - core
     - E-TAG on a hit, 0 on a miss
   * - ``eg_res_lag``
     - 7
     - out
     - core
     - cascade LAG on a hit, 0 on a miss

.. list-table:: Top ports, shared
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Use
   * - ``core_clk``, ``fabric_clk``
     - 1
     - in
     -
     - clocks
   * - ``core_rst_n``, ``fabric_rst_n``
     - 1
     - in
     -
     - resets, active low, asynchronous
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - slave select
   * - ``ahb_haddr``
     - 16
     - in
     - fabric
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - write
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - size, only 2 (word) is accepted
   * - ``ahb_hburst``
     - 3
     - in
     - fabric
     - not used
   * - ``ahb_hprot``
     - 4
     - in
     - fabric
     - not used
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - bus ready
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - slave ready
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - 1 for ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - read data
   * - ``ahb_irq``
     - 1
     - out
     - fabric
     - high while ``CONTROL.irq_enable`` is set and the event queue is not empty
   * - ``scan_en``
     - 1
     - in
     - both
     - shift
   * - ``scan_mode``
     - 1
     - in
     - both
     - test mode: bypasses the reset synchronizers and opens the clock gates
   * - ``scan_in``, ``scan_out``
     - ``TOP_SCAN_CHAINS``
     - in, out
     - both
     - chain c of slice p is bit ``TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS + p*SLICE_SCAN_CHAINS + c``; the top's core chains come first, then its fabric chains

Scan ports carry no function outside test: each ``scan_out`` follows the last flip-flop of its chain in every mode.

Pipe timing
-----------

A request is accepted in every cycle in which its valid is high, after the release latency.
A pipe presents at most 15 requests in any 16 consecutive cycles.
A pipe that presents more still gets every result, but table updates in its slice wait until it leaves a cycle idle.

The ingress result of a request accepted at edge t changes at edge t+6 and is valid in the cycle that follows it, so that the receiver samples it at edge t+7.
The egress result changes at edge t+5 and is sampled at edge t+6.
The bench measures both from the accepting edge to the sampling edge (7 and 6 cycles), within the limits of 8 and 7.
Results leave in request order, one for each request.

Lookup
~~~~~~

The key is ``{lag[6:0], grp[1:0], ecid[19:0]}`` (29 bits).
The LAG comes from the slice's port table, indexed by ``ig_port``.
A port whose table entry is not enabled gives a miss and no learning.

A lookup hits when the key is held in one of its two buckets, or in an update that is pending in the slice and has taken effect.
A miss on an enabled port starts learning, unless the slice is clearing its tables.

Binding
~~~~~~~

The egress entry of ``eg_vp`` gives the E-TAG and LAG.
When the entry is not valid, the result is a miss with ``eg_res_etag`` and ``eg_res_lag`` at 0.

.. list-table:: E-TAG as sent on ``eg_res_etag``
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - 63:48
     - TPID
     - 0x893F
   * - 47:45
     - E-PCP
     - ``eg_pcp``
   * - 44
     - E-DEI
     - ``eg_dei``
   * - 43:32
     - ingress E-CID base
     - ``eg_src_ecid[11:0]``
   * - 31:30
     - reserved
     - 0
   * - 29:28
     - GRP
     - entry
   * - 27:16
     - E-CID base
     - entry ``ecid[11:0]``
   * - 15:8
     - ingress E-CID extension
     - ``eg_src_ecid[19:12]``
   * - 7:0
     - E-CID extension
     - entry ``ecid[19:12]``

Tables
------

.. list-table:: Table formats
   :header-rows: 1

   * - Table
     - Word
     - Entry
   * - ingress bank b (b = 0, 1), 256 words
     - entry s (s = 0 to 2) in bits ``[42*s +: 42]``, bits 127:126 zero
     - ``{valid[41], lag[40:34], grp[33:32], ecid[31:12], vp[11:0]}``
   * - egress, four macros of 256 words
     - macro ``vp[11:10]``, word ``vp[9:2]``, entry in bits ``[32*vp[1:0] +: 32]``
     - ``{valid[31], lag[30:24], grp[23:22], ecid[21:2], reserved[1:0]}``
   * - age, 64 words of 64 bits
     - word ``{bank, index[7:3]}``
     - 2 bits at ``[8*index[2:0] + 2*slot +: 2]``; slot 3 is unused and stays 0

A key is held in bucket ``hash0(key)`` of bank 0 or ``hash1(key)`` of bank 1, never both.
``hash0`` is the XOR of key bits 7:0, 15:8, 23:16 and ``{000, key[28:24]}``.
``hash1`` is the CRC-8 of the key with the polynomial x^8 + x^2 + x + 1, a zero start value, key bit 28 first and no final inversion.

The age codes are 0 (free), 1 (fresh), 2 (old) and 3 (expiring).
Every valid ingress entry has a nonzero age.

Slice ports
-----------

``epm_slice`` has the pipe ports of one pipe under the same names as the top (scalars and vectors of one pipe's width), and these ports to the top.
Every port is registered at the slice's pin, and every output comes straight from a flip-flop.

.. list-table:: Slice ports to the top
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``core_clk``
     - 1
     - in
     - clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset from the top, active low
   * - ``bc_valid``
     - 1
     - in
     - broadcast operation valid for this slice
   * - ``bc_op``
     - 4
     - in
     - operation
   * - ``bc_addr``
     - 12
     - in
     - tag or table address
   * - ``bc_data``
     - 42
     - in
     - key, virtual port or entry
   * - ``up_valid``
     - 1
     - out
     - upstream message valid
   * - ``up_ready``
     - 1
     - in
     - the top can take a message
   * - ``up_type``
     - 3
     - out
     - message type
   * - ``up_data``
     - 42
     - out
     - message fields
   * - ``crd_ig``
     - 1
     - out
     - one pulse for each retired ingress-kind operation, and ``PENDING_DEPTH`` pulses after the table clear
   * - ``crd_eg``
     - 1
     - out
     - the same for egress-kind operations
   * - ``crd_lrn``
     - 1
     - in
     - one pulse for each learn request that the top has taken from its learn buffer for this slice
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - test
   * - ``scan_in``, ``scan_out``
     - ``SLICE_SCAN_CHAINS``
     - in, out
     - chains of the slice

A message moves on ``up_*`` in every cycle in which the slice drives ``up_valid`` high and sampled ``up_ready`` high at the previous edge.
Because ``up_ready`` is registered at both ends, the slice may send up to two more messages after the top lowers it, and the top must take them.

Broadcast operations
--------------------

The top sends at most one operation a cycle, on the shared ``bc_op``, ``bc_addr`` and ``bc_data``, with ``bc_valid`` high for each slice that it addresses.
Each operation needs one credit of its kind in every addressed slice, and the slice returns that credit with one pulse when the operation retires.
Ingress-kind operations are carried out in arrival order, one at a time, and so are egress-kind operations.
The two kinds are independent.

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Kind
     - ``bc_addr``
     - ``bc_data``
     - Effect
     - Answer
   * - 0
     - ``QUERY``
     - ingress
     - tag
     - key in 28:0
     - none
     - ``FOUND`` with VP and age, or ``ABSENT``
   * - 1
     - ``INSTALL``
     - ingress
     - tag
     - key in 28:0, VP in 40:29
     - if the key is held: none; else the lowest free slot of the emptier bucket (bank 0 on a tie) takes the entry, its age set to fresh
     - ``PRESENT`` with the held VP, ``DONE`` with the VP, or ``FAILED`` when both buckets are full
   * - 2
     - ``DELETE``
     - ingress
     - tag
     - key in 28:0
     - clears the entry to 0 and sets its age to free
     - ``DONE`` with the VP, or ``ABSENT``
   * - 3
     - ``DELETE_IF_IDLE``
     - ingress
     - tag
     - key in 28:0
     - as ``DELETE``, only if the copy is old or expiring and no lookup has hit it since (see below)
     - ``DONE`` with the VP, ``KEPT`` with VP and age, or ``ABSENT``
   * - 4
     - ``SET_OLD``
     - ingress
     - tag
     - key in 28:0
     - an expiring copy is set to old
     - ``DONE``, ``KEPT`` with the age when it was not expiring, or ``ABSENT``
   * - 5
     - ``READ_INGRESS``
     - ingress
     - bits 7:0 index, bit 8 bank, bits 10:9 slot
     - none
     - none
     - read data: the 42-bit entry
   * - 6
     - ``READ_AGE``
     - ingress
     - bits 5:0 word, bit 6 half (0 for bits 31:0, 1 for bits 63:32)
     - none
     - none
     - read data: bits 31:0 hold the word's half
   * - 7
     - ``SET_PORT_LAG``
     - ingress
     - bits 5:0 port
     - ``{enable[7], lag[6:0]}``
     - writes the port table
     - none
   * - 8
     - ``SET_SWEEP``
     - ingress
     - none
     - bits 15:0 interval in cycles, 0 stops the sweep
     - sets the sweep interval
     - none
   * - 9
     - ``READ_COUNTER``
     - ingress
     - bits 1:0 counter
     - none
     - none
     - read data: bits 31:0 hold the counter
   * - 12
     - ``EGRESS_WRITE``
     - egress
     - VP
     - entry in 31:0
     - writes the egress entry
     - none
   * - 13
     - ``READ_EGRESS``
     - egress
     - VP
     - none
     - none
     - read data: the 32-bit entry

Other codes are ignored and return their credit (ingress kind for codes below 12, egress kind otherwise).

Slice counters for ``READ_COUNTER``: 0 counts misses dropped because the learn queue was full, 1 counts learn requests sent, 2 counts expiring reports sent and 3 counts lookups that hit.
Counters are 32 bits, saturate, and clear only at reset.

Taking effect
~~~~~~~~~~~~~

An install, delete or conditional delete takes effect in one cycle of the slice, its decision, after the slice has read both buckets.
A lookup sees the change from its decision on, through the pending buffer, until two cycles after the table write, and from the table after that.
So once one lookup of a key has hit with VP v, every later lookup of that key in that slice hits with v until a delete of the key takes effect.
Lookups between the arrival of the operation and its decision see the old state.

A conditional delete is decided once.
It deletes only if the copy's age is old or expiring and no lookup has hit the copy before the decision, counting hits whose age write is still in the pipeline.
Lookups that compare before the decision hit; if one of them hits, the answer is ``KEPT``.
Lookups that compare after a delete decision miss.

An egress write is seen by bindings from the cycle after it arrives at the slice's pins (``bc_valid`` registered), so a binding accepted two or more cycles after the operation left the top gets the new entry.

Upstream messages
-----------------

.. list-table:: Upstream messages
   :header-rows: 1

   * - ``up_type``
     - Name
     - ``up_data``
   * - 0
     - ``LEARN``
     - key in 28:0
   * - 1
     - ``ANSWER``
     - tag in 7:0, status in 10:8, age in 12:11, VP in 24:13
   * - 2
     - ``EXPIRING``
     - key in 28:0, VP in 40:29
   * - 3
     - ``READ_DATA``
     - data in 41:0 (narrower data in the low bits, the rest 0)

The status codes are ``ABSENT`` 0, ``FOUND`` 1, ``DONE`` 2, ``PRESENT`` 3, ``FAILED`` 4 and ``KEPT`` 5.

An answer or read data leaves when its operation retires.
Every answer follows every learn request that the slice sent before the operation's decision.
A slice sends a learn request only while it holds a learn credit.
It holds ``LEARN_CREDITS`` (2) after reset, spends one for each request sent, and gets one back for each ``crd_lrn`` pulse.

Learn queue
~~~~~~~~~~~

A miss on an enabled port queues its key, unless the key equals a queued request, the request in the upstream output register, or a pending install of the same slice.
The queue holds ``PENDING_DEPTH`` keys.
A miss that finds it full is dropped and counted, since the next frame misses again.
A queued request whose key equals an install arriving from the top is removed.

Aging
~~~~~

A hit sets its slot's age to fresh.
The sweep reads one age word each interval, starting at word 0 after reset and wrapping after 63.
It moves every valid slot from fresh to old and from old to expiring, and leaves expiring slots expiring.
It writes back only the slots whose age was not written by anything else since its read.
Each slot that is expiring after the step is reported to the top with an ``EXPIRING`` message, which carries its key and VP.
The sweep reads the next word only after the reports of the current word have been sent and the interval that was set at its last read has passed since that read.
A new interval therefore counts from the next read, and ``SET_SWEEP`` that starts a stopped sweep makes it read at once, or when that interval ends if it is still running.
The sweep never changes an ingress entry.

Top behaviour
-------------

Learning
~~~~~~~~

The top keeps a learn buffer of ``LEARN_CREDITS`` requests for each slice, and takes requests from the eight buffers in round-robin order.
A taken request returns a ``crd_lrn`` pulse to its slice, and so does a request removed by an answer.
The request is dropped without a count when learning is disabled (``CONTROL.learn_enable`` low).
Otherwise it is dropped and counted when its key is in the in-flight table, or, with a ``WRONG_LAG`` event, when its slice is not in the LAG mask of the key's LAG, the first that applies deciding.
A request that is not dropped enters the in-flight table, which holds ``INFLIGHT_ENTRIES`` (8) keys, once it has a free entry, and these steps follow.

#. ``QUERY`` to every slice of the LAG mask.
#. If some slice answers ``FOUND``, its VP is used (the lowest slice's), and step 3 is left out.
   Otherwise the top takes a VP from the free list.
   An empty list drops the request, which is counted.
#. ``EGRESS_WRITE`` of ``{1, lag, grp, ecid, 00}`` at that VP to all eight slices.
#. ``INSTALL`` of the key and VP to every slice of the LAG mask.
#. When all have answered: if none answered ``FAILED``, a ``LEARNED`` event is queued (with ``bound`` set when the VP came from a ``FOUND`` answer).
   Otherwise ``DELETE`` goes to each slice that answered ``DONE``, and once every delete has been answered an ``INSTALL_FAILED`` event is queued with the VP, with ``bound`` set when another slice still holds it (it answered ``PRESENT``).
   The top never returns such a VP to the free list; software does, after it has flushed the switch's references.
#. The key leaves the in-flight table when all answers of its last step are in.

When an answer from slice s arrives, any request for the same key in slice s's learn buffer is removed, because it is older than the answer.
A key in flight never gets a second VP, and a late request for it is dropped while it is in flight or removed with the answer.

Aging at the top
~~~~~~~~~~~~~~~~

An ``EXPIRING`` report is dropped and counted when its key is in flight or the in-flight table is full.
The sweep reports the copy again on its next pass.
Otherwise the key enters the in-flight table.

#. ``QUERY`` to every slice of the LAG mask.
#. With no ``FOUND`` answer the exchange ends.
   If every ``FOUND`` answer gives the age old or expiring, so that no copy is fresh: ``DELETE_IF_IDLE`` to those slices.
   Otherwise ``SET_OLD`` to the slices whose copy is expiring, and the exchange ends.
#. If every answer is ``DONE`` or ``ABSENT``, an ``AGED_OUT`` event is queued with the key and the VP of the lowest slice that answered ``FOUND``.
   The VP is not returned to the free list; software does that after it has invalidated the egress entry.
#. If some slice answered ``KEPT``, ``INSTALL`` of the key and VP goes to each slice that answered ``DONE``.
   A ``FAILED`` answer here queues ``INSTALL_FAILED`` with ``bound`` set, and nothing is deleted.

Broadcast
~~~~~~~~~

The top's credit counters start at 0 after reset and count the slices' pulses.
An operation waits until every addressed slice has a credit of its kind.
Operations leave in the order in which the learn unit and the command unit present them, one a cycle, the two taking turns when both wait.

Registers
---------

Addresses are byte addresses on ``ahb_haddr``.
Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are accepted.
Any other size, an unaligned or unmapped address, a write to a read-only register and, except for ``ID`` and ``STATUS``, any access while the core side is in reset, get a two-cycle ERROR response and have no effect.
``ahb_hburst`` and ``ahb_hprot`` are ignored, and IDLE and BUSY transfers get a zero-wait OKAY.
``ID``, and ``STATUS`` while the core side is in reset, are answered on the fabric side with no wait states.
Every other access inserts wait states while it crosses to the core side.
A read of a write-only register returns 0 with OKAY.
Once a transfer's request has been raised, the core side alone decides it: a request that reaches the crossing in reset is answered ERROR and never carried out, and any other is carried out and answered with its own result.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45504D01
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``learn_enable`` (reset 1), bit 1 ``irq_enable`` (reset 0)
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``ready``, bit 1 ``command_busy``, bit 2 event queue not empty, bit 3 free list empty, bit 4 free list full, bit 5 ``core_in_reset``. ``ready`` is set once every slice has granted its ``PENDING_DEPTH`` credits of each kind after the table clear, and stays set until the next core reset. While the core side is in reset, ``STATUS`` reads 0x28 (free list empty and ``core_in_reset``).
   * - 0x00C
     - ``FREE_PUSH``
     - WO
     - bits 11:0 VP pushed on the free list; ERROR when the list is full
   * - 0x010
     - ``FREE_COUNT``
     - RO
     - VPs on the free list (depth ``FREE_LIST_DEPTH``, 64)
   * - 0x014
     - ``EVENT_COUNT``
     - RO
     - events queued (depth ``EVENT_DEPTH``, 32)
   * - 0x018
     - ``EVENT_HEAD0``
     - RO
     - bit 31 valid, bits 30:28 type, bit 27 ``bound``, bits 26:24 slice, bits 11:0 VP
   * - 0x01C
     - ``EVENT_HEAD1``
     - RO
     - bits 28:0 key
   * - 0x020
     - ``EVENT_POP``
     - WO
     - any write removes the head event; no effect when empty
   * - 0x024
     - ``COMMAND``
     - WO
     - bits 3:0 operation, bits 15:8 slice mask; starts a command; ERROR while a command is busy
   * - 0x028
     - ``COMMAND_ARG0``
     - RW
     - bits 31:0 key, address or entry, as ``bc_data`` or ``bc_addr`` needs
   * - 0x02C
     - ``COMMAND_ARG1``
     - RW
     - bits 15:0 VP, address or value; bits 31:16 read 0
   * - 0x030
     - ``COMMAND_STATUS``
     - RO
     - bit 31 busy, bits 2:0 result: 0 done, 1 key busy, 2 failed, 3 absent, 7 bad operation
   * - 0x034
     - ``COMMAND_DATA0``
     - RO
     - read data bits 31:0
   * - 0x038
     - ``COMMAND_DATA1``
     - RO
     - read data bits 41:32
   * - 0x040
     - ``COUNT_DUPLICATE``
     - RO
     - learn requests dropped because the key was in flight
   * - 0x044
     - ``COUNT_NO_VP``
     - RO
     - learn requests dropped on an empty free list
   * - 0x048
     - ``COUNT_WRONG_LAG``
     - RO
     - learn requests from a slice outside the LAG mask
   * - 0x04C
     - ``COUNT_REPORT_DROP``
     - RO
     - expiring reports dropped
   * - 0x050
     - ``COUNT_EVENT_DROP``
     - RO
     - events lost on a full event queue
   * - 0x054
     - ``COUNT_LEARNED``
     - RO
     - ``LEARNED`` events queued
   * - 0x400 + 4*lag
     - ``LAG_MASK``
     - RW
     - bits 7:0 the slices of LAG ``lag`` (0 to 127), reset 0

Counters are 32 bits, saturate, and clear at core reset.

Commands
~~~~~~~~

Software writes the arguments, then ``COMMAND``, and polls ``COMMAND_STATUS`` until busy is 0.

.. list-table:: Commands
   :header-rows: 1

   * - Operation
     - Arguments
     - Outcome
   * - ``INSTALL`` (1)
     - key in ARG0, VP in ARG1; the mask is the key's LAG mask
     - through the in-flight table: key busy when in flight; else installs in every slice of the LAG mask; on a ``FAILED`` answer deletes where it went in and ends failed, and ends done otherwise, also with an empty mask or a ``PRESENT`` answer, where the slice keeps its own VP; no event
   * - ``DELETE`` (2)
     - key in ARG0
     - through the in-flight table: key busy when in flight; else deletes in every slice of the LAG mask; absent when no slice held it
   * - ``READ_INGRESS`` (5), ``READ_AGE`` (6), ``READ_COUNTER`` (9), ``READ_EGRESS`` (13)
     - address in ARG0; the lowest slice of the mask
     - read data in ``COMMAND_DATA0`` and ``COMMAND_DATA1``
   * - ``SET_PORT_LAG`` (7)
     - port in ARG0, ``{enable, lag}`` in ARG1; the slice mask
     - done once sent
   * - ``SET_SWEEP`` (8)
     - interval in ARG1; the slice mask
     - done once sent
   * - ``EGRESS_WRITE`` (12)
     - entry in ARG0, VP in ARG1; all eight slices
     - done once sent
   * - other codes, or a read with an empty mask
     -
     - bad operation

Events
~~~~~~

.. list-table:: Events
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 1
     - ``LEARNED``
     - key, VP, requesting slice, ``bound`` when an existing VP was reused
   * - 2
     - ``AGED_OUT``
     - key, VP, reporting slice
   * - 3
     - ``INSTALL_FAILED``
     - key, VP, requesting slice, ``bound`` when some slice still holds the key with this VP
   * - 4
     - ``WRONG_LAG``
     - key, requesting slice

Fields that an event does not list read 0.
An event that finds the queue full is lost and counted.

Requests that meet
------------------

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - a lookup and an install of the same key in one slice
     - lookups before the install's decision miss, later ones hit; a miss while the install is pending starts no learn request
   * - a lookup and a delete or conditional delete of its key
     - lookups before the decision hit, later ones miss; a hit before a conditional delete's decision makes it answer ``KEPT``
   * - two slices missing one key at once
     - the top takes the first request in round-robin order; the other is dropped as in flight or removed by the answer; one VP, one ``LEARNED`` event
   * - two misses of one key in one slice
     - the learn queue drops the second while the first is queued or in the output register, or while an install of the key is pending; a later one reaches the top and is dropped as in flight or removed by the answer; one VP, one ``LEARNED`` event
   * - a hit and an expiring report of the same copy
     - the order is free; the top's query sees the hit's fresh age and sets the other copies back to old
   * - a key already held in part of its LAG, missing in another slice
     - the query finds it and the held VP is installed; no VP is taken from the free list
   * - a software ``INSTALL`` or ``DELETE`` and learning or aging of the same key
     - whichever enters the in-flight table first proceeds; the command ends key busy, or the learn request or report is dropped
   * - an egress write and a binding of that VP
     - a binding accepted two or more cycles after the write left the top gets the new entry; earlier ones may get either
   * - two egress writes of one VP
     - carried out in order; the later one stays
   * - a software read and a pending update of the same word
     - the read is carried out after every older operation of its kind, and sees them
   * - an AHB transfer and a core reset
     - carried out and OKAY with its own result, or ERROR with no effect; section "Clocks and resets" gives which transfers may still be carried out
   * - a fabric reset during an AHB transfer
     - the transfer is abandoned; a write that had reached the core side may have taken effect
   * - ``FREE_PUSH`` and a learn taking a VP in one cycle
     - both happen; the list is first in, first out
   * - ``EVENT_POP`` and a new event in one cycle
     - both happen, except on a full queue, where the new event is lost and counted
