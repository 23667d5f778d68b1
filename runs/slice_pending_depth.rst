Slice placement and the pending depth
=====================================

The first full slice went through synthesis and placement at ``PENDING_DEPTH`` 4 and again at 8, on the 108 by 216 um floorplan, with 8 threads.
Both runs are ``make place`` from an empty ``build/epm_slice``.
Timing is at SS with estimated parasitics, 30 ps uncertainty and 5% derates, ideal clocks.

.. list-table::
   :header-rows: 1

   * - ``PENDING_DEPTH``
     - cells after synthesis
     - cells placed, without taps
     - utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - 4
     - 16,342
     - 17,168
     - 49.3%
     - -1.5
     - -5.3
     - 11.0%
   * - 8
     - 21,925
     - 22,806
     - 53%
     - -2.4
     - -12.8
     - 10.7%

The planned slice is about 26,000 cells as placed, with the clock tree and the hold buffers of the SRAM inputs.
The placed count at depth 8 lies nearest it once those are added, so ``PENDING_DEPTH`` is set to 8.
The scan chains at depth 8 hold 359 flops each (12 chains, limit 400).

The worst path at both depths runs from the broadcast data pin register to the learn queue's key registers, through the removal compare of a queued request against an arriving install.
At depth 8:

::

   Startpoint: bc_data_q[26]$_DFF_P_
   Endpoint: u_learn_queue.key[0][35]$_DFF_P_
     62.5   62.5 ^ bc_data_q[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    949.1   data arrival time
     -2.4   slack (VIOLATED)

That path is within the 50 ps that placement may miss by.
Hold, the clock tree and routing were not run here.
The placement-time estimate of static IR drop was 2.0% on VDD, against the slice's limit of 0.5%, and the grid is the next thing to strengthen.
