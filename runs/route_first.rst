First routing of the whole block
================================

The clocked database of ``cts_balance`` was routed by the flow's own steps (``make do-route``, 14
threads): pin access, global routing, detailed routing and filler cells. Timing repair at global
routing is left out (``SKIP_INCREMENTAL_REPAIR``), because the repair after the tree took 72 minutes
at this size. What timing misses remain goes to the ECO stage.

Global routing
--------------

A first try used the platform's margin of 25% on every layer. After 5 of its 30 iterations, 8,317
routing cells still overflowed, and after 10 of them 5,238. Counted in squares of 30 um, they lay
over the datapath bands and where band 3 meets the control region:

.. code-block:: text

   y (um)    x:  0   30   60   90  120  150  180
   270-300       0    0    0    0    0   40    0
   240-270       8  339    0    0    0  420    0
   210-240       3  107    0    0    0   80    1
   180-210       0    0    0    0    0    0    0
   150-180       0    0  232  329   39    0    0
   120-150     121    0  749 1454  675    0    0
    90-120       3    0  763  948  277   55    8
    60-90        0    0  641   95  365    0    0
    30-60        0    0  456   14   95    0    0
     0-30        0    0    0    0    0    0    0

Nearly all of it was horizontal, on nets that cross the bands (``queue_gang``, ``queue_saved``,
context and save-list nets) and on the slices' own data. The staging slices block M2 to M4, so M6 is
the only horizontal layer over them, as design review row DR-10 expected. That try was stopped, and
``flow/pre_global_route.tcl`` lowers the margin of M6 alone to 10%. The router is also allowed to
finish with what overflow remains (``-allow_congestion``), so that this first pass reaches every
later check.

.. list-table::
   :header-rows: 1

   * - Routing cells that overflow
     - M6 margin 25%
     - M6 margin 10%
   * - after 5 iterations
     - 8,317
     - -
   * - after 10 iterations
     - 5,238
     - 181
   * - after 20 iterations
     - -
     - 62

With the lower M6 margin the router came down to 62 overflowing routing cells after 20 iterations and
then no further. At its last iteration it dropped the clock tree's double-spacing rule from one
net (``GRT-0273``) and started its 30 iterations again, which ended the same way and dropped the rule
from one more net. Each round took about 40 minutes. That run was stopped, and the rule is now taken
off every net before routing (``flow/pre_global_route.tcl``), with 15 iterations. Clock nets are
therefore routed at the usual spacing in this pass.

Without the rule, 15 iterations ended at 426 overflowing routing cells over all layers, and the
router kept them (``-allow_congestion``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2             1301551        495813           38.09%             2 /  0 / 15
   M3             1827343        845388           46.26%             0 /  0 /  0
   M4             1412275        496450           35.15%             2 /  0 / 31
   M5             1438313        440597           30.63%             1 /  6 / 228
   M6             1488450        405446           27.24%             3 /  0 / 107
   M7             1151004         82236            7.14%             0 /  2 / 45
   ---------------------------------------------------------------------------------------
   Total          8618936       2765930           32.09%             8 /  8 / 426

   [INFO GRT-0018] Total wirelength: 1917885 um
   [INFO GRT-0014] Routed nets: 142110

That step then stopped in the flow's incremental route around its power recovery, which is called
without ``-allow_congestion`` (``GRT-0116``), before the database was written. Given the flag, the
same call ended the next try with the same congestion, but dropped the routes, so that the
parasitic estimate after it stopped (``EST-0005``). Power recovery and the repair before it are off
in this flow, so nothing changes between the two incremental calls, and the hook now skips them.
The third try ended global routing in 18 minutes with the same congestion and skipped the pair, and
then stopped at the same estimate (``EST-0005``), after the flow's antenna repair, which had found
nothing to repair. Antenna repair was also the step between the route and the failing estimate in
the second try. The technology has no antenna rules, so the repair is now left out
(``SKIP_ANTENNA_REPAIR``). A fourth try with that setting was started at the end of this record and
has no result here. Detailed routing has not run.

.. list-table::
   :header-rows: 1

   * - Try
     - Global routing
     - Stopped at
   * - M6 margin 25%, 30 iterations
     - 5,238 cells overflowing after 10 iterations
     - stopped by hand
   * - M6 margin 10%, 30 iterations
     - 62 after 20, then restarted twice on the clock rule
     - stopped by hand
   * - no clock rule, 15 iterations
     - 426
     - incremental route after power recovery (``GRT-0116``)
   * - the same, incremental route with ``-allow_congestion``
     - 426
     - parasitic estimate after antenna repair (``EST-0005``)
   * - the same, incremental pair skipped
     - 426
     - parasitic estimate after antenna repair (``EST-0005``)

Open
----

- The global route database, and detailed routing with its violations after 8 iterations.
- The layer use over the bands (DR-10) from ``make congestion-png`` on the global route database.
- The 426 overflowing routing cells, most of them on M5 and M6 over the bands. Wider band gaps, or
  slices turned so that their pins face a shared channel, would give the crossings more room. That
  needs the floorplan again.
