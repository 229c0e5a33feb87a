=====================================
Top placement: the bank's timing view
=====================================

Runs ``place-top-1`` to ``place-top-3``. Slow corner, ``func`` mode, ideal
clocks at the top, the banks by their timing views written from the placed
bank.

``place-top-1``: the bank's first timing view was written from the placed bank
without a clock tree, so its clock pin drove thousands of flops unbuffered and
the view carried 1.4 to 3.0 ns of insertion delay::

   g_bank[3].u_bank/clk (rmu_bank)
                     -1383.7 -470.7   macro clock tree delay
                     -1553.6   slack (VIOLATED)

The abstract stage now builds a clock tree in a scratch session before it
writes each view, one corner a session. The views then carry 227 to 318 ps of
insertion delay. This is an estimate until the bank's real tree is built.

``place-top-2`` missed by 74.6 ps (TNS -395.3 ps) on the credit of bank 3,
whose flop drives ``ret0_credit[3]`` with no top register, across the long leg
to the return pins under B0::

   ret0_credit[3] (output)               533.0  607.6  -74.6 (VIOLATED)
   u_reissue_output.reissue_data[49]$_DFF_P_/D  881.1  921.9  -40.8 (VIOLATED)

The credits of B2 and B3 now leave on the south edge under their own banks,
which keeps them on the return side as the floorplan requires. The reissue
paths into the skid carry the bank's estimated insertion delay against the
top's ideal clock; the top's clock tree will move them.

``place-top-3`` misses by 41.8 ps (TNS -224.1 ps), within the 5% that this
stage allows. Every failing endpoint is in the reissue output, fed over the
AND-OR bus from the banks' output registers::

   u_reissue_output.reissue_data[35]$_DFF_P_/D   881.9  923.8  -41.8 (VIOLATED)
   u_reissue_output.stall$_SDFFE_PN0P_/D         889.3  909.5  -20.2 (VIOLATED)

The excerpt is in reports/rmu_place_worst.txt.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Placed cells
   * - ``place-top-1``
     - -1,553.6
     - 
     - -1,204.5
     - 17,876
   * - ``place-top-2``
     - -74.6
     - -395.3
     - -8.7
     - 16,751
   * - ``place-top-3``
     - -41.8
     - -224.1
     - -8.8
     - 16,694
