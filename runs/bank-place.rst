=====================================
Bank placement: closing setup at SS
=====================================

Runs ``place-bank-1`` to ``place-bank-3``. Slow corner, ``func`` mode, ideal
clocks, 5% OCV and 30 ps uncertainty, scan flops swapped in, after
``repair_design``. The register-file macros have only a typical view, so the
figures are estimates.

Cause
=====

The first placement missed setup by 155 ps. Every failing path began at a
bank input that the top drives late. ``reissue_grant`` reached the drain
queue's pop and the read registers through about 620 ps of logic::

   Startpoint: reissue_grant (input port clocked by clk)
   Endpoint: u_drain.read_lanes[7]$_DFF_P_
        400.0  400.0 v input external delay
                  1044.0   data arrival time
                  -155.3   slack (VIOLATED)

After the drain was reworked (commit ceee332), 242 endpoints still failed, all
from the issue inputs into the merge table's clears (``u_merge.written``,
``u_merge.missing``)::

   Startpoint: issue_slot[1] (input port clocked by clk)
   Endpoint: u_merge.missing[1][3]$_DFFE_PP_
        500.0  500.0 v input external delay
    50   37.3   83.6   69.1  727.3 v place1593/Y (BUFx5_ASAP7_75t_L)
                   941.1   data arrival time

Fix
===

The issue enters 36 bank flops with no logic in front of them and writes its
slot one edge later. The protocol's one-cycle gap between an issue and its
first fragment allows it (see the specification, *Pipeline and latency*). The
drain queue computes its next state for both values of the grant, and the
grant selects at the flop. The issue budget of the bank's constraints rose
from 500 to 650 ps, the arrival that the top's placement showed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
     - Placed cells
   * - ``place-bank-1``
     - before ceee332
     - -155.3
     - -19,127
     - -4.4
     - 20 reported
     - 23,615
   * - ``place-bank-2``
     - ceee332
     - -51.6
     - -4,796
     - -4.5
     - 242
     - not recorded
   * - ``place-bank-3``
     - 8301f57
     - +79.4
     - 0
     - -4.2
     - 0
     - 20,594

The worst paths of ``place-bank-3`` are the trunk (``ret1_valid`` into the
input stage register, +79 ps), the grant (+115 ps) and register to register
(+137 ps). Hold is not repaired before the clock tree.
