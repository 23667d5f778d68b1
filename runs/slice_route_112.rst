Slice on the 112.32 by 224.64 um outline
========================================

The slice was rebuilt from RTL on the outline derived for 52% routed utilization, with register arrays mapped to per-word names ahead of synthesis, with 8 threads (``make route THREADS=8``), on commit 96549cb.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Note
   * - detailed placement
     - -4.9
     - not repaired
     - 22,908
     - 49% utilization
   * - clock tree
     - +0.3
     - +13.0
     - 28,813
     - 51% utilization
   * - global route
     - +3.9
     - +14.5
     - 29,653
     - no overflow
   * - detailed route, extracted
     - -19.4 (TNS -495.7)
     - +6.1
     - 29,653
     - 0 DRC markers, 256,355 um of wire, 0 antenna violations

The repair stage on extracted wires added 2 cells and resized 16, and its incremental detailed route then stopped with a connectivity break on ``bc_addr[10]`` and a segmentation fault.
The nets next to the changed ones need their wires destroyed as well before the router runs again.
No final database, GDS or sign-off run was made from this build.
