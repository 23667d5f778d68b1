Dubbo-EPM specification
=======================

Dubbo-EPM is the IEEE 802.1BR extended-port mapper of a 6.4 Tb/s data-center switch with eight 800 Gb/s pipes.
Each pipe owns one slice.
On ingress a slice maps an arriving E-TAG (cascade port, GRP and 20-bit E-CID) to a 12-bit virtual port (VP), or reports a miss.
On egress it maps a VP back to the 8-byte E-TAG and the cascade LAG.
Shared logic at the top learns new E-CIDs, hands out VPs from a free list that software refills, decides aging for each LAG, and gives software access to the tables over AHB-Lite.

The block is built on ASAP7 at 1.0 GHz in two levels.
``epm_slice`` is hardened once and placed eight times (``u_slice_0`` to ``u_slice_7``) by ``epm_top``.
The ports, registers, message formats and outcomes are given in the interface document, and are not repeated here.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Clocks
     - Planned size
     - Macros
   * - slice
     - ``epm_slice``
     - 8
     - ``core_clk``
     - about 26,000 cells
     - 2 ingress and 4 egress ``fakeram_256x128``, 1 age ``fakeregfile_64x64``
   * - top
     - ``epm_top``
     - 1
     - ``core_clk``, ``fabric_clk``
     - about 16,000 cells of its own
     - none

Throughput follows from the pipes: each slice takes 15 lookups and 15 bindings in every 16 cycles, so the chip makes 8 x 15/16 x 1.0 GHz = 7.5 G lookups/s.
An 87-byte frame with its 20 bytes of preamble and gap takes 107 bytes, or 1.07 ns, on an 800 Gb/s pipe, so 15/16 of a 1.0 GHz pipe carries line rate at that frame size.

Slice
-----

Ingress pipeline
~~~~~~~~~~~~~~~~

A lookup is accepted when ``ig_valid`` is high, and its result leaves exactly 7 cycles later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I1
     - input register at the south pins
   * - I2
     - port table read (64 entries in flip-flops), key formed
   * - I3
     - both hashes, macro address and enable, index compare against the pending buffer
   * - I4
     - read data of both banks registered beside the macros
   * - I5
     - key compare against the six entries and the pending installs, with select
   * - I6
     - hit or miss registered, age write issued, learn request offered to the queue
   * - I7
     - output register at the south pins

I5 compares the key against the three entries of each bucket and against the install of the operation in effect, if any.
An entry of the RAM data is masked when the operation in effect has replaced or removed that slot.
Only one operation is in effect at a time, so the mask needs one bucket compare, which is done in I4, and I5 holds only the key compares and the select.
The target bucket of an operation is fixed three cycles before its decision, so the I4 compare covers every lookup that read the old word.
This keeps the rule of the interface document: a lookup sees every update whose decision came before its I5.

A cycle whose I1 valid was low gives an idle slot at I3.
The update engine and the sweep's report reads use the idle slot's macro access, taking turns when both wait.
The engine's key travels through I3 to I5 in that slot, so the engine shares the lookup's compare.

Update engine
~~~~~~~~~~~~~

Every ingress-kind operation goes into the ingress pending buffer of ``PENDING_DEPTH`` entries in arrival order.
The engine carries out one operation at a time, and the next one starts only when the previous one has retired.
For an operation whose compare is in I5 at cycle e the steps are these.

#. In an idle slot it reads both candidate buckets of the key, and in that slot's I5 (cycle e) it finds the key, the free slots and the emptier bucket.
#. It reads the age word of the slot in cycle e+1, and the read data is registered in e+2.
   The engine has priority over the sweep on the age read port.
#. It decides in cycle e+3: the new word, the age write, and the answer.
   Lookups whose I5 is in the decision cycle or later see the change, and earlier ones see the old state.
#. It writes the age through the mask in a cycle without a hit's age write, and then the whole merged word in a later idle slot, to the bank that changes.
#. Two cycles after the word write the operation retires: the answer is queued for the upstream channel and ``crd_ig`` pulses.
   An operation that writes no word retires after its decision, or after its age write for ``SET_OLD``.
   A hit on the slot while the engine waits to write its age wins: the engine drops that age write, so a fresh age is never set back to old.

Because one operation at a time is carried out, a read always follows the previous write, and no merge of several updates into one word is needed.
The 256x128 macros have no write mask, so every update writes the whole word.
At 15 lookups in 16 cycles one operation takes about 32 cycles, so a slice carries out about 31 million updates a second, which is far above the rate at which new E-CIDs appear.

A conditional delete or ``SET_OLD`` counts the hits on its slot whose compares fall in cycles e+1 and e+2, because earlier hits are already in the age word that it reads.
A conditional delete deletes only if the age reads old or expiring and no such hit came, and otherwise answers ``KEPT``.
The top sends it only when no copy of the key in its LAG is fresh, so a key ages out at most about two sweep passes of the slowest slice after its last hit, even when the slices' sweeps have drifted apart.
A copy hit in one slice just before the sweep there sets it to old can go sooner, when another slice reports its own copy, so the passes give an upper bound and not a lower one.
The age in an answer is the copy's age as read, given as fresh when a lookup hit the copy after the read, and 0 when the key is absent.
The VP in an answer is the held VP, the install's own VP for ``DONE`` and ``FAILED`` of an install, and 0 for ``ABSENT``.
``READ_INGRESS`` of slot 3 returns 0.

Pending entries
~~~~~~~~~~~~~~~

An entry holds the operation, key, VP and tag in arrival order.
The operation in effect also holds its bank, index and slot and its state.
From its decision until it retires, an install that placed its key makes the lookup hit through the compare against the operation in effect, and it masks the slot's RAM entry.
A delete that removed its key masks the slot in the same way.
Operations that change no word (``QUERY``, reads, ``SET_OLD``, a present or failed install) never mask or hit.

Learn queue
~~~~~~~~~~~

A miss in I6 on an enabled port offers its key to the learn queue of ``PENDING_DEPTH`` entries.
The key is compared against every queued key, the request in the upstream output register and every valid pending install of the slice, and it is dropped on any match.
A new install arriving on the broadcast port removes the queued request with its key in the same cycle.
The queue sends its oldest request upstream while it holds a learn credit.

Age and sweep
~~~~~~~~~~~~~

The age macro has one read and one write port, with a write mask.
Writers in order of priority are the hits (one slot, fresh, in the cycle after I6), the update engine (install fresh, delete free, set old) and the sweep.
Readers in order of priority are the update engine and the sweep.

The sweep interval is 0 after reset, so the sweep is stopped until ``SET_SWEEP`` starts it.
After each read it waits the interval before the next.
The sweep reads one word, forms the stepped word, and keeps a mask of slots written since its read by any writer, including a write in the read's own cycle.
It writes back only the changed slots outside that mask, in a cycle without a hit write.
Each slot that is expiring after the step is then reported.
For each report the slice reads the slot's bucket in an idle slot to get the key and VP, and sends an ``EXPIRING`` message.
A slot that was deleted or changed before its report is read is skipped.

Egress pipeline
~~~~~~~~~~~~~~~

A binding is accepted when ``eg_valid`` is high, and its result leaves exactly 6 cycles later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E1
     - input register at the north pins
   * - E2
     - VP decode, one macro enabled, VP compare against the egress pending buffer
   * - E3
     - read data lane-selected to 32 bits and registered in its macro's pin channel
   * - E4
     - four-to-one macro select, pending bypass
   * - E5
     - E-TAG assembled
   * - E6
     - output register at the north pins

The lane select sits in each macro's pin channel, so four 32-bit buses meet at the E4 select rather than four 128-bit ones.

Every egress-kind operation goes into the egress pending buffer of ``PENDING_DEPTH`` entries, and the egress engine carries them out one at a time in idle slots of the egress pipe.
For a write it reads the word into its pin channel's 128-bit update register, replaces the lane there, and writes the word back in a later idle slot.
A pending write is seen by bindings from its arrival: E2 compares the VP against every pending write, the newest match is registered at E2 and travels with the binding, and E4 takes it in place of the RAM entry.
Each pin channel serves one pair of macros, macros 0 and 1 in the west channel and 2 and 3 in the east one.
A ``READ_EGRESS`` reads the table after every older write has been written, so it needs no bypass.
The entry retires two cycles after the word write, and ``crd_eg`` pulses.

Upstream channel and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One output register drives ``up_*``.
When it is free or its message is taken, it loads, in order of priority, a queued answer or read data, a learn request (with a learn credit), or an expiring report.
Answers and read data wait in a queue of ``2*PENDING_DEPTH`` entries.
An ingress operation waits to retire while the queue could not also take the egress reads on their way, which happens only if the top holds ``up_ready`` low for a long time.
``crd_ig`` and ``crd_eg`` each pulse at most once a cycle, since at most one entry of each kind retires in a cycle.

Table clear
~~~~~~~~~~~

For 256 cycles after reset the slice writes zero to word n of each 256-word macro in cycle n, and to word n of the age macro for n below 64.
During the clear a lookup or binding is accepted and answers a miss, and no miss is learned.
A request belongs to the clear when its input register took it during the 256 cycles.
Then the slice pulses ``crd_ig`` and ``crd_eg`` in each of ``PENDING_DEPTH`` consecutive cycles.

Top
---

The shared logic stands in the west strip.
The AHB-Lite slave runs on ``fabric_clk``, and everything else on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - AHB slave and crossing
     - word accesses, errors, one transfer at a time crossing by a four-phase request and acknowledge with two-flop synchronizers
   * - registers
     - control, status, free list, event queue, command, counters, LAG masks
   * - receivers
     - one receive buffer of ``RECEIVE_DEPTH`` messages for each slice, with ``up_ready`` registered at both ends
   * - learn unit
     - learn buffers, round-robin, in-flight table of ``INFLIGHT_ENTRIES`` keys, learning and aging steps
   * - event queue
     - ``EVENT_DEPTH`` events for software
   * - broadcast
     - one operation a cycle, credits for each slice and kind
   * - reset synchronizers
     - one for each clock, bypassed in test mode

The receivers take one message a cycle in round-robin order over the eight slices, and every message can always be taken.
A learn request goes to its slice's learn buffer, which has room because the slice holds a credit for it.
An answer only updates its in-flight entry.
An expiring report either enters the in-flight table or is dropped.
So the upstream channels never wait on a table or a credit, and the install answers that return credits always get through.

In-flight entries
~~~~~~~~~~~~~~~~~

Each entry holds the key, its LAG mask at entry, the VP, the step, the slices still to answer, the slices that answered each status, and the reporting or requesting slice.
The steps and their order are given in the interface document.
An entry waits for the broadcast of each step's operation and then for every addressed slice's answer, matched by tag (the entry's index).

Floorplan
---------

Slice
~~~~~

The slice is twice as tall as wide, and its first outline is 108 by 216 um.
The seven macros take 8,661 um2 (six 16.72 by 84 um macros and one 8.36 by 28 um register file).
At ``PENDING_DEPTH`` 8 the placed standard cells bring the utilization, counted as standard cells, taps and macros over the core, to 53% (run record "Slice placement and the pending depth").
The outline for 52% on the routed slice is set from the routed cell area, with the width in steps of 4.32 um, which keeps the height on whole rows (0.27 um) and on whole triples of M6 tracks.

The four egress macros stand along the north edge as two mirrored pairs.
Macros 0 and 1 face each other across the west channel and macros 2 and 3 across the east one, since the macros have all their pins on one edge.
The lane selects, the E3 registers and the update words stand in these channels, and the E4 select and the E-TAG logic just south of them.
The two ingress macros stand in the south half against the west and east edges, with their pins toward the centre, so the central channel between them holds the I4 registers and the I5 compare.
Macros stand flush with the core edge, because a row segment under 14 um beside a macro gets no tap cell.
The age macro stands in the band between the halves, with the sweep, the broadcast decode, the pending buffers and the upstream queue around it.

Ingress pins lie on the south edge on M5, egress pins on the north edge on M5, the top's ports on the west edge and the scan pins on the south edge.
The slice routes on M1 to M6.
M6 is horizontal with a pitch of 0.064 um, so the slice's 216 um hold 3,375 M6 tracks, and every third one, 1,125 in all, is left to the top.
The slice's origin sits on a multiple of 0.192 um (three M6 pitches), so the reserved tracks line up across every slice.
The grid has M1 and M2 rails, M5 straps at 1.08 um over the logic and denser over the age macro, and M6 straps that avoid the reserved tracks and are the slice's supply pins.

Top
~~~

The top is one row of eight slices in one orientation on a pitch of 117.888 um, the largest multiple of 0.192 um that leaves a gap of at most 10 um (9.888 um).
The gaps to the south, north and east die edges are 9.984 um.
The strip west of slice 0 is 50.4 um wide, so the die is 1003.5 by 236.0 um.
Ingress ports of pipe p lie on the south edge under slice p and egress ports on the north edge above it, so a pipe's port wiring stays within 10 um.
The AHB, clock and reset ports and the top's own scan ports lie on the west edge.

The broadcast and upstream nets cross the slices on the reserved M6 tracks.
Over slice 0 they are 7 upstream channels of 51 wires, a broadcast of 58 and the reset, 416 nets on 1,125 tracks (37%).
They are repeated only in the gaps, one hop for each slice pitch.
An LVT BUFx12f repeater with 118 um of M6 takes 52 ps at SS, an RVT BUFx8 about 69 ps, so the eight hops to slice 7 take about 420 ps (run record "First placement of the top").

Clocking
--------

``core_clk`` enters on the west edge and runs in a balanced trunk placed by our own script.
Four buffers take it along the south channel to the middle of the row, and an H-tree over the gaps feeds every slice's clock pin, with a branch of the same length and buffer count to the strip's root.
Every slice pin and the strip root see nine buffers and 980 um of wire, and the trunk's arrivals at its leaves differ by about 12 ps at SS and FF.
Every slice's registers must see the clock within 30 ps of the mean arrival at the strip's registers, at SS and FF, because the top's port budgets count from that mean.
``fabric_clk`` stays in the strip.

Budgets
-------

Timing
~~~~~~

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and nets, 10% on the macros, whose views are typical only, and 30 ps of uncertainty on ``core_clk`` and 100 ps on ``fabric_clk``.
Hold is timed at SS and FF with 10 ps of uncertainty.
Crossings between the clocks and from the reset inputs are bounded by ``set_max_delay`` of 1.0 ns without clock latency, and have no hold check.

The slice's port budgets follow from the top's.
A pipe port gets the top's budget plus 50 ps for the top's port buffer and up to 10 um of wire, and 30 ps for the clock offset allowed between a slice's registers and the strip.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input delay (ps)
     - Output delay (ps)
     - Reason
   * - ``ig_*``
     - 480
     - 530
     - top's 400 and 450, plus 80
   * - ``eg_*``
     - 480
     - 580
     - top's 400 and 500, plus 80
   * - ``bc_*``, ``up_ready``, ``crd_lrn``, ``core_rst_n``
     - 750
     -
     - the slice keeps 220 ps for its pin buffer, hold delay and register; the top keeps 720 ps for its register and the hops
   * - ``up_*``, ``crd_ig``, ``crd_eg``
     -
     - 790
     - the slice keeps 180 ps from its register; the top keeps the rest for the hops
   * - ``scan_*``
     - 40% of the period
     - 40% of the period
     - as at the top

The minimum delay of every slice port is -30 ps, which covers the clock offset either way, except for the inputs from the top.
These leave a register in the strip (at least 35 ps from clock to output at FF) and pass at least one repeater, so their minimum is +10 ps.
The first routed slice missed hold on these inputs by up to 84 ps with a minimum of -30 ps and a maximum of 850 ps, because the hold delay did not fit in the 120 ps that the slice then kept (run record "Slice clock tree and routing").

Power
~~~~~

The static IR drop is limited to 2% of the supply on each rail in all, because the drops of the levels add.
The slice takes 0.5% and the top 1.5%.
A slice draws about 57 mW (32 mW in its macros, by the estimates of 5 mW for each 256x128 macro and 2 mW for the 64x64 one, and about 25 mW of logic), and the top's own logic about 21 mW, so the block draws about 0.48 W over 0.237 mm2, or 2.1 W/mm2.
Drop on the thin M9 grows with power density and with the square of the bump pitch.
From a reading of 1.3% at 1.6 W/mm2 with each rail's bumps 50 um apart, the top's 1.5% allows 50 x sqrt(1.5/1.3 x 1.6/2.1) = 47 um, and the bumps are set at 40 um for each rail, the two rails offset by 20 um.

Size
~~~~

Cells are counted as placed, after repair, clock tree and hold buffers, without fill, taps or decap.
The plan is about 26,000 for a slice and 16,000 for the top with its repeaters and port buffers.
``PENDING_DEPTH`` is 8, which places the slice at 22,806 cells before the clock tree and hold buffers, the nearest to 26,000 of the depths allowed.
The top places at about 39,400 cells, 2.5 times its plan, because the storage that the interface sizes call for is in flip-flops.

Latency
~~~~~~~

Ingress takes 7 cycles and egress 6, against the limits of 8 and 7.
The seven ingress stages are the input register, the port table, the hashes and macro access, the registered read data, the compare that the requirements fix at one cycle after registered read data, the result register and the output register.
The egress stages are the same less the port table and the hash, plus the E-TAG assembly.

Protocol models
---------------

Two Murphi models check the learning protocol before and beside the RTL, and ``make model`` runs them with rumur, outside CI.

The message model has two slices in one LAG, three keys, two VPs, ``PENDING_DEPTH`` 2, ``LEARN_CREDITS`` 1 and two in-flight entries, so a request waits for a credit.
Every key hashes to a one-slot bucket in each bank, so a third key finds both buckets full and its install answers ``FAILED``.
The LAG mask starts with slice 0, and software may add slice 1 at any time, so a key can be held in only part of its LAG.
Lookups hit or miss in either slice, and the sweep ages and reports either slice's copies, so aging with hits on one slice only is covered.
The model covers learn requests and learn credits, the top's learn buffers, every table operation with its answers, egress writes, expiring reports and their drop, both kinds of credit, the in-flight table, the free list, and software returning VPs.
A message that a state does not expect is an error.
It checks that no key is held in two slots of a slice, that every valid entry has a nonzero age, that every key has one VP and every VP one key across both slices, that a VP is free, held by software, in flight or held in a table, that each key has at most one in-flight entry, that credits are conserved for each slice and kind, and that every exchange can drain.

It leaves out the slice's own timing (a slice decides and retires an operation in one step), the egress write's travel (it takes effect everywhere as it leaves the top), the separate upstream buffers (one queue of two messages for each slice), a full event queue, software commands, register reads, ``learn_enable`` and reset.
Even so, its state space is too large for five minutes.
The run is cut at 300 s, after about 12 million states, so every state up to the depth reached is checked, but the drain property is not concluded.

The pipeline model follows one slice cycle by cycle from I3 to I6, with two keys, one two-slot bucket in each bank, the age RAM with its writers in priority order, the update engine in idle slots with the two-cycle hold after the write, and the sweep with its written-since-read mask.
Only one operation is pending at a time, and the sweep's expiring reports are left out.
It checks that a lookup's result equals the table after every decision made before its I5, that a key that has hit keeps hitting until a delete takes effect, that no key is held in two slots, that every valid entry has a nonzero age, and that a ``DELETE_IF_IDLE`` never removes a copy that a lookup hit after the sweep last stepped its age.
A hit counts as before the step only when its age write is in the word that the sweep read.
It is searched to the end (about 1.08 million states in 15 s).

The models settled these rules, each of which failed in a run before it was stated:

* ``INSTALL_FAILED`` is queued only when every ``DELETE`` that followed the failure has been answered.
  Queued earlier, software could return the VP and learning could give it to another key while a slice still held the first key with it.
* Aging takes the VP from the ``FOUND`` answers, and an exchange with no ``FOUND`` answer ends without an event.
  An expiring report that leaves after the delete's answer would otherwise start a second exchange and a second ``AGED_OUT`` for the same VP.
* A slot mask taken for a lookup never outlasts the entry's hold after the write, and a decision made in a lookup's I3 cycle is applied to that lookup.
  In the RTL both follow from having one operation in effect, whose bucket is compared in I4.
* A hit counts against a conditional delete when its age write has not landed before the age read.
* The sweep's written-since mask starts with a hit write in the sweep's own read cycle, because the read returns the old age under that write.
  Without it the step overwrites the hit, and a ``DELETE_IF_IDLE`` can remove a copy that was hit a few cycles earlier.
* A learn request removed from the top's learn buffer by an answer returns its learn credit.

Reset and test
--------------

Each reset is asynchronous at its top port and is synchronized in its own domain by ``epm_reset_sync``.
All other flip-flops use synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous reset.
The synchronized core reset drives only the slices' reset pins, one net repeated in the gaps, and a registered copy for each unit of the top, so that no copy drives more than a few hundred flip-flops.
Each slice registers it once more at its pin, so the top's units and the slices leave reset at the same edge.
In test, ``scan_mode`` bypasses the reset synchronizers and opens the clock gates through their test pin, and ``scan_en`` selects shift.
Chains hold at most 400 flip-flops and never mix clock domains.
The chain counts are fixed in ``epm_pkg``, and every slice chain has its own top ports.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Holds
   * - ``epm_sram_256x128``
     - ``fakeram_256x128``: one port, read data registered in the macro and valid after the clock edge that follows the access, no write mask
   * - ``epm_sram_64x64``
     - ``fakeregfile_64x64``: one read and one write port with a bit mask; a read of a word written at the same edge returns the old data
   * - ``epm_clock_gate``
     - ``ICGx1_ASAP7_75t_R``, test enable on ``scan_mode``
   * - ``epm_sync``
     - two flip-flops for a level crossing clocks
   * - ``epm_reset_sync``
     - two flip-flops with asynchronous assertion and synchronous release, and the test bypass
