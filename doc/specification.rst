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

I5 compares the key against the three entries of each bucket, each masked when a pending update has replaced or removed that slot, and against the pending installs that have taken effect.
The slot masks are found by an index compare in I3, so I5 holds only the key compares and the select.
An update whose decision falls after the lookup's I3 is caught by a second index compare in I4, against the decision made in that cycle.
This keeps the rule of the interface document: a lookup sees every update whose decision came before its I5.

The cycle after a lookup's I3 with ``ig_valid`` low at I1 two cycles before is an idle slot.
The update engine uses the idle slot's macro access, and its key travels through I3 to I5 in that slot, so the engine shares the lookup's compare.

Update engine
~~~~~~~~~~~~~

Every ingress-kind operation goes into the ingress pending buffer of ``PENDING_DEPTH`` entries in arrival order.
The engine carries out one operation at a time, from the oldest not yet carried out.

#. In an idle slot it reads both candidate buckets of the key.
#. In that slot's I5 it finds the key, the free slots and the fuller bucket.
#. Where the operation needs the age (``QUERY``, conditional delete, ``SET_OLD``), it reads the age word in the next cycle in which the sweep does not read.
#. It decides: the new word, the age write, and the answer.
   From this cycle, its decision, lookups see the change through the pending buffer.
#. In a later idle slot it writes the whole merged word to the bank that changes, and in a cycle without a hit's age write it writes the age through the mask.
#. Two cycles after the word write the entry retires: the answer is queued for the upstream channel and ``crd_ig`` pulses.

Because one operation at a time is carried out, a read always follows the previous write, and no merge of several updates into one word is needed.
The 256x128 macros have no write mask, so every update writes the whole word.
At 15 lookups in 16 cycles one operation takes about 32 cycles, so a slice carries out about 31 million updates a second, which is far above the rate at which new E-CIDs appear.

A conditional delete is decided in the cycle in which the age word's read data is registered.
At that cycle it deletes only if the age reads expiring and no lookup of the same slot hit in I5 between the age read and the decision, and no hit's age write to that slot is still waiting.
A hit in that window, or an age other than expiring, gives ``KEPT``.

Pending entries
~~~~~~~~~~~~~~~

An entry holds the operation, key, VP, tag, bank, index and slot, its state (waiting, read, decided, written) and the cycle count since its write.
From its decision until it retires, an install that placed its key makes the lookup hit through the pending compare, and it masks the slot's RAM entry.
A delete that removed its key masks the slot in the same way.
Entries that change no word (``QUERY``, reads, ``SET_OLD``, a present or failed install) never mask or hit.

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

The sweep reads one word, forms the stepped word, and keeps a mask of slots written since its read by any writer.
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
A pending write is seen by bindings from its arrival: E2 compares the VP against every pending write, and E4 takes the newest match in place of the RAM entry.
The entry retires two cycles after the word write, and ``crd_eg`` pulses.

Upstream channel and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One output register drives ``up_*``.
When it is free or its message is taken, it loads, in order of priority, a queued answer or read data, a learn request (with a learn credit), or an expiring report.
Answers and read data wait in a queue of ``2*PENDING_DEPTH`` entries, so retiring never waits.
``crd_ig`` and ``crd_eg`` each pulse at most once a cycle, since at most one entry of each kind retires in a cycle.

Table clear
~~~~~~~~~~~

For 256 cycles after reset the slice writes zero to word n of each 256-word macro in cycle n, and to word n of the age macro for n below 64.
During the clear a lookup or binding is accepted and answers a miss, and no miss is learned.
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

Reset and test
--------------

Each reset is asynchronous at its top port and is synchronized in its own domain by ``epm_reset_sync``.
All other flip-flops use synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous reset.
The top registers the synchronized core reset once more at each slice's pin.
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
