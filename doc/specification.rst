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

The slice is 112.32 by 224.64 um, twice as tall as wide, and its core is inset 0.54 um (two rows) from every edge.
The outline is sized so that the routed slice comes to the specification's 52% utilization, counted as standard cells, taps and macros over the core, without fill or decap.

We size it from the first routed slice on the earlier 108 by 216 um outline (run record "Slice clock tree and routing"), because only a routed slice includes the clock tree, the hold buffers and the repair cells.
Its cells, taps and macros are divided by 52% to give the core, and the core, (w - 1.08) by (2w - 1.08) um with the inset, gives the width w.
The width then moves in steps of 4.32 um, the smallest step that keeps the width on whole sites (0.054 um) and the height on whole rows (0.27 um) and on whole triples of M6 tracks (0.192 um).
One step narrower, at 108.00 um, that slice routed at 55.5%, so the width is rounded up to 112.32 um.
The rebuild on the current RTL (same run record, section "Rebuild on the current RTL with the re-split budgets") routed at 55.6% of the old core, which is 51.4% of the new one.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macros
     - six of 16.72 x 84 um and one of 8.36 x 28 um, 8,661 um2
   * - cells, taps and macros of the first routed slice
     - 55.5% of its 106.92 x 214.92 um core, 12,753 um2 (4,093 um2 of cells and taps)
   * - core for 52%
     - 12,753 / 0.52 = 24,526 um2
   * - width for that core
     - 111.55 um
   * - width on the 4.32 um step
     - 26 x 4.32 = 112.32 um
   * - height
     - 2 x 112.32 = 224.64 um, or 832 rows of 0.27 um
   * - M6 tracks
     - 224.64 / 0.064 = 3,510, of which every third (1,170) is the top's
   * - core
     - 111.24 x 223.56 um (2,060 sites by 828 rows), 24,868.8144 um2
   * - routed utilization expected
     - 12,753 / 24,868.8 = 51.3%
   * - outline area
     - 112.32 x 224.64 = 25,231.5648 um2

On this outline the slice placed at 49% and reached 51% after its clock tree and hold buffers (run record "Slice on the 112.32 by 224.64 um outline").
Our own utilization check accepts the routed slice within 2 points of 52%.

The four egress macros stand along the north edge as two mirrored pairs.
Macros 0 and 1 face each other across the west channel and macros 2 and 3 across the east one, since the macros have all their pins on one edge.
The lane selects, the E3 registers and the update words stand in these channels, and the E4 select and the E-TAG logic just south of them.
The two ingress macros stand in the south half against the west and east edges, with their pins toward the centre, so the central channel between them holds the I4 registers and the I5 compare.
Macros stand flush with the core edge, because a row segment under 14 um beside a macro gets no tap cell.
The age macro stands in the band between the halves, with the sweep, the broadcast decode, the pending buffers and the upstream queue around it.

Ingress pins lie on the south edge on M5, egress pins on the north edge on M5, the top's ports on the west edge and the scan pins on the south edge.
The slice routes on M1 to M6.
M6 is horizontal with a pitch of 0.064 um, and every third track is left to the top.
The slice's origin sits on a multiple of 0.192 um (three M6 pitches), so the reserved tracks line up across every slice.
The grid has M1 and M2 rails, M5 straps at 1.08 um over the logic and denser over the age macro, and M6 straps that avoid the reserved tracks and are the slice's supply pins.

Top
~~~

The top is one row of eight slices in one orientation, with the shared logic in a strip west of slice 0.
The slice pitch is the largest multiple of 0.192 um that leaves a gap of at most 10 um, 637 x 0.192 = 122.304 um, so the gaps between slices are 9.984 um.
The channels to the south, north and east die edges are the largest multiple of 0.192 um within 10 um, 52 x 0.192 = 9.984 um.
The strip is sized so that the top's logic as synthesized fills 40% of it over the whole die height, because placement pads each cell by a site on both sides, and scan, the clock tree and repair add cells.
Slice 0 stands one gap east of the strip, on the next multiple of 0.192 um, which for the top's logic puts it at 58.752 um and makes the strip 48.768 um wide.

.. list-table::
   :header-rows: 1

   * - From west to east
     - Width (um)
   * - strip
     - 48.768
   * - gap between the strip and slice 0
     - 9.984
   * - slices 0 to 6 at their pitch
     - 7 x 122.304 = 856.128
   * - slice 7
     - 112.32
   * - channel to the east edge
     - 9.984
   * - die
     - 1037.184

The die is as tall as a slice and its south and north channels, 9.984 + 224.64 + 9.984 = 244.608 um, and its area is 1037.184 x 244.608 = 253,703.503872 um2.
Ingress ports of pipe p lie on the south edge under slice p and egress ports on the north edge above it, so a pipe's port wiring stays within 10 um.
The AHB, clock and reset ports and the top's own scan ports lie on the west edge.

The broadcast and upstream nets cross the slices on the reserved M6 tracks.
Over slice 0 they are 7 upstream channels of 51 wires, a broadcast of 58 and the reset, 416 nets in all (run record "First placement of the top"), which take 36% of the slice's 1,170 reserved tracks.
They are repeated only in the gaps, one hop for each slice pitch.
Each net has its own height over the slices, the nets in the order of their slice pins, spread over the slice's height with a whole number of reserved tracks between neighbours (two, 0.384 um, for 468 nets), and each repeater reaches its slice's pin up or down its gap.
On the first placement, at the earlier pitch of 117.888 um, an LVT BUFx12f repeater in each gap took 52 ps a hop at SS on M6 (run record "First placement of the top"), so the eight hops to slice 7 take about 420 ps.
On the first global route the nets stood 0.25 um apart about the middle of the slice pins, the router found too few reserved tracks there, and sent hops down to M2 in the south channel, where a hop took up to 260 ps and the eight hops to slice 7 more than a cycle (run record "Top on views of the routed slice, trial to global route").
The router counts about three free M6 tracks in a cell over a slice, about what the reserved third gives, and many more on M2 and M4 in the channels, so after its congestion passes it still moves some hops there.
Spread over the slice's height, 841 of the 2,316 hop nets still ran more than 20 um on M2 or M4 with the router's usual quarter of every layer held back, and 449 with all of M6 counted, which the flow now does (run record "Top sign-off run").
Route guides of our own that kept every hop on M6 were tried and left out: the detailed router met about 60,000 violations in the first half of its first pass, and about 20,000 in its first tenth with the hops alone.

Clocking
--------

``core_clk`` enters on the west edge and runs in a trunk and H-tree that our own script places before the tree builder runs, because the tree builder balances only within a tap net.
Four BUFx16f buffers, one a slice pitch, take the clock along the south channel to the centre of the tree under slice 3.
The H-tree goes one pitch to each first branch, one more to each second, one more to each third and half a pitch to each leaf, which stands in the gap west of its slice and drives the wire up that gap to the slice's clock pin.
The strip's root has its own branch of the same lengths and buffer count, ending in the gap west of slice 0 at the height of the slice clock pins.
So every slice pin and the strip root see nine buffers, and from the centre every path runs 3.5 pitches (428.064 um) along the south channel before it turns north.
The tree builder then builds the strip's trees from the strip root, gated branches included, and the ``fabric_clk`` tree, which stays in the strip.
It leaves the trunk and the slice leaves as placed.

Every slice's registers must see the clock within 30 ps of the mean arrival at the strip's registers, at SS and FF, because the top's port budgets count from that mean.
A slice's register arrival is the arrival at its clock pin plus the slice's own insertion delay, which is read from the slice's timing view at each corner.
After the strip's trees are built, the offsets of every slice are measured at both corners.
Delay buffers then go ahead of the strip root when the slices are late, or ahead of every slice's clock pin when they are early, and the offsets are measured again, in at most four rounds.
The offsets are measured and balanced again after global route, on routed wires, where the two halves of the H-tree reach their slices about 13 ps apart: in the first round a slice more than 10 ps earlier than the latest gets a BUFx2 ahead of its pin, and delay buffers on the strip root are taken out before any slice pin is delayed.

Budgets
-------

Timing
~~~~~~

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and nets, 10% on the macros, whose views are typical only, and 30 ps of uncertainty on ``core_clk`` and 100 ps on ``fabric_clk``.
Hold is timed at SS and FF with 10 ps of uncertainty.
Crossings between the clocks, and the reset inputs in functional mode, are bounded by ``set_max_delay`` of 1.0 ns without clock latency, and have no hold check.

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
That holds in the shift and capture modes as well, since the strip's registers launch these inputs on the same tree there, except for ``core_rst_n``, which the top takes from its own port around the synchronizer when ``scan_mode`` is high, and whose minimum in those two modes is given in section "Reset and test".
The first whole sign-off of the slice held shift mode to -30 ps on all these inputs and missed hold there by 27.1 ps at FF (run record "Slice to GDS and its first whole sign-off run").
The first routed slice missed hold on these inputs by up to 84 ps with a minimum of -30 ps and a maximum of 850 ps, because the hold delay did not fit in the 120 ps that the slice then kept (run record "Slice clock tree and routing").

Power
~~~~~

The static IR drop is limited to 2% of the supply on each rail in all, because the drops of the levels add.
The slice takes 0.5% and the top 1.5%.
A slice draws about 57 mW (32 mW in its macros, by the estimates of 5 mW for each 256x128 macro and 2 mW for the 64x64 one, and about 25 mW of logic), and the top's own logic about 21 mW, so the block draws about 0.48 W over its 0.254 mm2 die, or 1.9 W/mm2.
Drop on the thin M9 grows with power density and with the square of the bump pitch.
From a reading of 1.3% at 1.6 W/mm2 with each rail's bumps 50 um apart, the top's 1.5% allows 50 x sqrt(1.5/1.3 x 1.6/1.9) = 49 um, and the bumps are set at 40 um for each rail, the two rails offset by 20 um.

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
Chains hold at most 400 flip-flops, and every chain runs on one clock.
The chain counts are declared in ``epm_pkg``, and each level's chains are stitched by our own script after placement.
The flip-flops of one clock are ordered in a snake over bands of 10 rows, west to east and back, and the snake is cut into chains of nearly equal length (the top's differ by one at most, and the slice's last chain takes what is left).
No chain ends on the first stage of a synchronizer.
The slice has none, and at the top they are the first stages of ``epm_sync`` and any flip-flop whose data comes only from flip-flops of the other clock, so the last flip-flop of a chain that is not one of them is moved to its end.
The flip-flops of ``epm_reset_sync`` have an asynchronous clear, which no ASAP7 scan flip-flop has, so they stay off the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains in ``epm_pkg``
     - Flip-flops a chain
   * - slice
     - ``core_clk``
     - 12 (``SLICE_SCAN_CHAINS``)
     - at most 359
   * - top
     - ``core_clk``
     - 20 (``TOP_CORE_SCAN_CHAINS``)
     - 368 to 369
   * - top
     - ``fabric_clk``
     - 1 (``TOP_FABRIC_SCAN_CHAINS``)
     - 96

The slice's lengths are those of the placed slice at ``PENDING_DEPTH`` 8 (run record "Slice placement and the pending depth"), and the top's those of the placed top.
The top's scan ports carry 117 chains, its own 21 and the 12 of each slice, so every slice chain has its own top ports.

The tester holds ``scan_mode`` for a whole test and changes ``scan_en`` only between a shift and a capture, with idle clock cycles on each side.
Sign-off times each mode with both inputs held by case analysis, so it never times a change of either.
The layout flow, however, runs in a mode of its own in which both inputs are free, because repair neither buffers a net held constant nor repairs hold on the shift paths behind it.
The slice's flow gives the paths from both inputs ten cycles for setup and keeps their hold at the launch edge, and the top's flow leaves them untimed, since at the top their hold repair would buffer some 7,400 scan enables that no sign-off mode times.
Both rest only on the tester's protocol above and on sign-off timing every mode with the inputs held.
No testbench checks that protocol, since the bench and the scan flush hold ``scan_en`` constant through each shift.

With ``scan_mode`` high, ``core_rst_n`` reaches the top's core registers and every slice's ``core_rst_n`` pin from the port, around its synchronizer.
The tester drives it against ``core_clk`` in shift, at most 40% of the shift period after the edge like every test input, and holds it high through each at-speed capture.
The top's constraints time it so in shift, with its hold check into the slices' pins, and hold it at 1 by case analysis in capture; in functional mode it stays an asynchronous input with a bound on its wire.
The slice's constraints give its ``core_rst_n`` pin a minimum delay of 0 in shift and 10 ps in capture, and the top's hold check through the slice's timing views makes good on the shift figure.
The top's flow times the port for hold as in shift, so that hold repair reaches the slice pins, and keeps the functional bound in place of its setup check.

With ``scan_mode`` high, ``fabric_rst_n`` reaches the AHB slave's registers from the port, around its synchronizer, as their synchronous reset.
The tester drives it against ``fabric_clk`` in shift, at most 40% of the shift period after the edge, and holds it high through each at-speed capture.
The top's constraints time it so in shift and in the flow's mode, with its hold check, and hold it at 1 by case analysis in capture; in functional mode it stays an asynchronous input with a bound on its wire.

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
