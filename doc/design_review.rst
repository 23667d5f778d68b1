Design review
=============

The plan was reviewed before design work by reading the requirements and the plan only, working concrete cases through it.
Each row gives a failing case that was shown, its severity, the fix now in the specification, and the test or run that covers it.
A row is closed only when its test or run exists and passes.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An install is written in idle cycle m and retired at once.
       A lookup of its key that read the old word in I3 at m-1 compares in I5 at m+1 and finds the key in neither the RAM data nor the pending buffer, so it misses.
       Egress fails the same way between E2 and E4.
     - high
     - An update stays in the pending buffer until two cycles after its write.
       I5 applies the slot masks found in I3 and those of a decision made while the lookup is in I4.
       An egress write is seen from its arrival.
     - pipeline model; ``test=line_rate``; ``test=egress``
   * - R2
     - Late misses of a new key reach the top after the key has left the in-flight table, each takes a new VP, and VPs leak.
     - high
     - Every install is answered behind the slice's older learn requests, and the key leaves the in-flight table only when every slice of the LAG has answered.
       An answer also removes a request for the same key waiting in the top's learn buffer of that slice.
     - message model (VP invariant); ``test=learn``
   * - R3
     - A key installed in two slices and hit on one only is aged out by the other, which breaks the binding or gives the key a second VP.
     - high
     - Aging is decided for the whole LAG at the top (query, conditional delete, set back to old, re-install on a kept copy).
     - message model; ``test=aging``
   * - R4
     - The sweep's invalidation took a pending entry that the top held as a credit, so a learn burst overflowed the buffer.
     - high
     - The sweep never writes the ingress macros, and deletes come from the top under credits.
       The slice returns one credit for each operation.
     - message model (credit conservation); ``test=aging``
   * - R5
     - A new flow at line rate fills the learn queue with copies of its own key, and the next new keys are dropped.
     - medium
     - A miss is not queued when its key equals a queued request, the upstream output register or a pending install.
     - ``test=learn``
   * - R6
     - The core_clk spine gets later toward the east, so pipe 7's outputs miss their budget and its inputs miss hold at FF.
     - high
     - A balanced tree with equal wire and buffer count to every slice and to the strip, placed by our own script.
       Every slice's registers are within 30 ps of the strip's mean arrival.
     - flat timing at SS and FF and the skew script, after the top's clock stage (not yet run)
   * - R7
     - Cells were sized at synthesis, leaving out the top's repeaters and port buffers and the SRAM hold buffers.
     - medium
     - Cells are counted as placed, without fill, taps or decap, and ``PENDING_DEPTH`` is set from the first placed run.
     - placed cell counts in the runs table
   * - R8
     - The egress read-modify-write would merge into only the 32 bits that the lane select passes, and overwrite three other VPs.
     - medium
     - Each egress pin channel holds the whole word read for an update and merges there.
     - ``test=egress``
   * - R9
     - A transfer in the first cycles after a reset rises is sampled while the logic is still in reset and is lost silently.
     - medium
     - Every port has a stated release latency, and nothing is accepted before it.
     - ``test=core_reset``; ``test=fabric_reset``
   * - R10
     - A throughput window that is not a whole number of 16-cycle periods reads 937.06 and fails the 937.5 goal.
     - low
     - The figure is counted over whole 16-cycle periods in steady state.
     - ``test=workload``
   * - R11
     - The locked cell ceilings are twice the planned sizes, so the size check alone would pass a slice of 78,000 cells.
     - medium
     - No change to the ceiling, which allows for synthesis settings.
       The planned sizes are held by our own placed counts against 26,000 and 16,000.
     - placed cell counts in the runs table and the README
   * - R12
     - Learn requests that wait for credits block the install answers that would return those credits.
       With one slice in the LAG and four installs pending, a fifth new key waits at the top while later requests fill the channel, and learning stops for good.
     - high
     - The top can always take an upstream message.
       Learn requests are metered by learn credits into a learn buffer for each slice, answers only update the in-flight table, and an expiring report that cannot enter the table is dropped and sent again by the next sweep.
     - message model with more keys than credits; ``test=credits``
   * - R13
     - A key held in part of its LAG misses in a slice newly added to the LAG, gets a second VP, and the extended port then has two VPs.
     - high
     - Learning first queries every slice of the LAG and reuses a VP that any of them holds.
     - message model (mask grows); ``test=partial_lag``
   * - R14
     - The VP of a failed install goes straight back to the free list while the switch may still direct traffic to it, so another port's E-TAG is sent.
     - medium
     - The top never frees such a VP.
       The ``INSTALL_FAILED`` event carries it, and software returns it after flushing the switch's references.
     - ``test=errors``
   * - R15
     - The sweep reads a word with a free slot, an install then sets the slot fresh, and the sweep's write-back sets it free again.
       The key is then valid with the age code for free and never expires.
     - high
     - The sweep writes back only slots that nothing else wrote since its read.
       Every valid entry keeps a nonzero age.
     - pipeline model (nonzero age invariant); ``test=aging``
   * - R16
     - The moment at which a conditional delete takes effect was open, and a hit whose age write was still in the pipeline could be missed, so a copy just hit was deleted.
     - medium
     - The delete is decided once, and counts hits whose age write is still in the pipeline.
       Lookups before the decision hit, and later ones miss if it deletes.
     - pipeline model; ``test=aging``
   * - R17
     - Found by the message model: ``INSTALL_FAILED`` queued together with the deletes lets software return the VP, and learning gives it to another key while a slice still holds the first key with it.
     - high
     - The event is queued only when every delete has been answered.
     - message model; ``test=errors``
   * - R18
     - Found by the message model: an expiring report that leaves after the conditional delete's answer starts a second exchange and a second ``AGED_OUT`` for a VP already given to software.
     - medium
     - Aging takes the VP from the query's ``FOUND`` answers, and an exchange with no ``FOUND`` answer ends without an event.
     - message model; ``test=aging``
   * - R19
     - Found by the pipeline model: a slot mask taken after the word write outlasts the two-cycle hold and hides the new entry, and a decision in a lookup's I3 cycle is seen by neither compare.
     - high
     - One operation is in effect at a time and its bucket is compared in I4, which covers both.
     - pipeline model; ``test=line_rate``
   * - R20
     - Found by the pipeline model: a hit whose fresh age is written in the cycle of the conditional delete's age read is lost, because the read returns the old word, so a copy just hit is deleted.
     - medium
     - A hit counts against the delete when its age write has not landed before the age read.
     - pipeline model; ``test=aging``
   * - R21
     - Found by the message model: a learn request removed from the top's learn buffer by an answer returned no learn credit, so the slice lost the credit for good.
     - high
     - A removed request returns its credit as a taken one does.
     - message model (credit conservation); ``test=credits``
   * - R22
     - Found by a bench probe: a busy pipe delays its slice's report reads, so the sweeps of the slices of one LAG drift apart.
       A key held in several slices is then never expiring in all of them when the top asks, each report ends with ``SET_OLD``, and the idle key never ages out.
     - high
     - The top deletes when no copy is fresh (every ``FOUND`` copy old or expiring), and the slice's conditional delete (now ``DELETE_IF_IDLE``) removes an old or expiring copy that no lookup hit since.
       A key now ages out within about two sweep passes of the slowest slice after its last hit.
       The probe's bench, with the sweeps out of step, passes on the fixed RTL.
     - ``test=aging`` with the sweeps of the slices out of step
