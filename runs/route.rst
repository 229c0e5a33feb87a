==========================================
Clock trees, routing and the first GDS
==========================================

The first full pass carries both levels from the placed trial netlist through
scan stitching, clock trees, global and detailed routing to GDS. The bank was
built to GDS and signed off in full (``signoff-bank-2``). The top was built
through its clock tree; its global route overflows and was stopped there, so
the top has no routed database yet. The flow of these runs is that of 906a45e,
and the RTL is unchanged since 8301f57.

Bank
====

Scan stitching put 5,327 flops into chains of 1,332, 1,332, 1,332 and 1,331,
with no lockup latch, since the bank has one clock tree. The first stitch
ordered flops by location alone, and neighbours on different gated branches
differed in clock arrival by more than a scan path's delay: hold repair then
reached its buffer limit with 3,678 buffers inserted and hold still at
-46 ps (RSZ-0060). Keeping each gated branch together in the chain, and letting
repair use the kit's HB delay cells, brought hold repair down to 121 buffers
after the tree and 28 more at global route.

.. list-table:: Bank stages (SS, estimated parasitics until sign-off)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Clock tree and repair
     - +12.2
     - +6.7
     - 121 hold buffers; macros on register leaves
   * - Global route and repair
     - +15.7
     - +6.5
     - no overflow, M2 43%, M3 46% of derated tracks
   * - Detailed route
     -
     -
     - 0 violations after 6 iterations
   * - Sign-off, extracted
     - +26.3
     - -0.9 (FF)
     - ``signoff-bank-2``

The register-file macros were first hung on the nearest leaf named after the
clock, which matched a leaf of the clock-gate tree (``..._gated_clk`` ends in
``_clk``) and put the macros at 414 ps against about 255 ps for the registers.
The leaf is now chosen among nets that drive registers.

Top
===

Timing-driven placement stopped in the resizer on the top's scan enable
(RSZ-2008, wire step options empty), a net of 2,906 pins around the banks. The
top builds its own scan enable tree by location (167 and 24 buffers) and keeps
the resizer off the net until then.

With the banks on the stock tree, the builder put them on a macro tree with the
clock gates and inserted a chain of 23 delay buffers into the register tree,
which left the top's registers at 790 ps. Hung on the root net instead, the
banks' pins saw 240 ps of unbuffered wire. The banks now have a trunk of their
own, and each bank is delayed to the top's mean register arrival, net of its
own insertion delay (339 ps from the bank's slow view):

.. list-table:: Bank clock against the top's registers (``cts-top-1``, SS)
   :header-rows: 1

   * - Bank
     - Pin (ps)
     - Bank flops (ps)
     - Top registers (ps)
   * - B0
     - 340.1
     - 679.3
     - 681.4
   * - B3
     - 320.8
     - 660.0
     - 681.4
   * - B5
     - 344.9
     - 684.1
     - 681.4

All eight lie from -21 to +6 ps of the top's mean (runs/reports/rmu_cts_bank_clock.txt).
The price is depth: the farthest bank needs 332 ps of trunk, so the register
tree is delayed by 11 buffers and the top's insertion delay is 681 ps.

The reissue entries' clock gates each drove 275 flops behind a subtree of
several levels, so their clock came 290 ps ahead of the registers that launch
their enables. The top now splits each gate into copies of at most 32 flops
(120 copies). Setup after the tree is still -168 ps, on paths from a far bank's
``reissue_valid`` through the reissue bus into those gates' enables and the
skid's write pointer. This is the reissue bus risk that the requirements name,
and it needs an RTL change (a register stage before the entries' enables or
enables in place of the gates).

Global route of the top overflows (runs/reports/rmu_grt_congestion.txt): with no
rip-up iterations, 437,137 overflows on M2 to M6 and 2.8% use of M7. Most
overflowing cells have no capacity at all and lie over the banks, whose
abstract blocks M1 to M6 to the edge, at and next to the banks' pins. FastRoute
and CUGR both left about 200,000 overflows, and the stock run spent 30 minutes
in its rip-up iterations without converging, so it was stopped before detailed
routing. The pins also stood half outside the die (GRT-0036); the finish stage
now clips them. The next pass needs a bank abstract that leaves the pins'
surroundings open, and the top's west-edge pins spread over M4 and M6.

Flat timing
===========

``scripts/flat_sta.tcl`` timed the routed bank (its SPEF, eight copies) with the
top after its tree (placement parasitics), ``flat-cts-1``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``, SS
     - -264.7
     - -54.5
   * - ``shift``, SS
     - +65.1
     - -448.1

In ``func`` the worst paths are the scan ports that run from the north edge to
B3's chains (``scan_out[19]``), the reissue gates above, and hold on
``u_return1.bank_valid``. In ``shift`` the ``pclk`` tree is about 450 ps
shallower than the delayed ``clk`` tree, and the two are timed together there,
so the ``pclk`` tree needs the same root delay as the register tree.

Not run
=======

The top has no routed database, GDS, SPEF or full sign-off run. The scan shift
and four-state checks ran on the placed netlists only (see the checks' own
records in the README). The ``capture`` and ``mbist`` flat sessions and the
fast corner were not completed.
