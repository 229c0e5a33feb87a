==========================
Choice of ``INBUF_DEPTH``
==========================

The specification sets ``INBUF_DEPTH`` from 8, 10 and 12 to bring the bank
nearest 22,000 cells. Both depths were synthesized by ORFS at the slow corner
from the RTL of commit 8301f57, with the flow's settings unchanged.

.. list-table::
   :header-rows: 1

   * - ``INBUF_DEPTH``
     - Synthesized cells
     - Distance from 22,000
   * - 8
     - 21,340
     - -660
   * - 10
     - 23,109
     - +1,109

Depth 12 adds two more entries of 296 bits a port and is further still. The
depth stays at 8. The first synthesis of the bank, before the drain and issue
changes, gave 23,550 cells at depth 8. A clean checkout of commit 477e155
synthesized the bank to 21,340 cells and the top's own logic to 11,810.
