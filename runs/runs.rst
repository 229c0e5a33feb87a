=============
Run table
=============

Every run that decided something, at the slow corner in ``func`` mode unless
stated. Placement runs use ideal clocks, 5% OCV and 30 ps setup uncertainty,
with scan flops swapped in. Overflow and DRC count come from routing, which no
run has reached yet. Areas are standard-cell areas. Figures that cross the
register-file macros rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - ``synth-bank-1``
     - rmu_bank
     - before ceee332
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,550
     - 4,331
     - bank-place.rst
   * - ``place-bank-1``
     - rmu_bank
     - before ceee332
     - placement
     - -155.3
     - -19,127
     - -4.4
     - 
     - 
     - 23,615
     - 3,652
     - bank-place.rst
   * - ``place-bank-2``
     - rmu_bank
     - ceee332
     - placement
     - -51.6
     - -4,796
     - -4.5
     - 
     - 
     - 
     - 
     - bank-place.rst
   * - ``synth-bank-2``
     - rmu_bank
     - 8301f57
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,340
     - 
     - inbuf-depth.rst
   * - ``synth-bank-depth10``
     - rmu_bank
     - 8301f57, INBUF_DEPTH 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,109
     - 
     - inbuf-depth.rst
   * - ``place-bank-3``
     - rmu_bank
     - 8301f57
     - placement
     - +79.4
     - 0
     - -4.2
     - 
     - 
     - 20,594
     - 
     - bank-place.rst
   * - ``synth-top-2``
     - rmu
     - 8301f57
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,810
     - 1,652
     - top-place.rst
   * - ``place-top-1``
     - rmu
     - ceee332
     - placement
     - -1,553.6
     - 
     - -1,204.5
     - 
     - 
     - 17,876
     - 2,879
     - top-place.rst
   * - ``place-top-2``
     - rmu
     - 8301f57
     - placement
     - -74.6
     - -395.3
     - -8.7
     - 
     - 
     - 16,751
     - 
     - top-place.rst
   * - ``place-top-3``
     - rmu
     - 8301f57, credit pins of B2 and B3 under their banks
     - placement
     - -41.8
     - -224.1
     - -8.8
     - 
     - 
     - 16,694
     - 2,367
     - top-place.rst
   * - ``mutants-rmu-1``
     - rmu
     - d965ba9
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``mutants-rmu-2``
     - rmu
     - 8301f57
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``mutants-rmu-3``
     - rmu
     - 8301f57, bench of the next commit
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
