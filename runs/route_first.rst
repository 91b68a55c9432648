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
(``SKIP_ANTENNA_REPAIR``). The fourth try, with that setting, wrote the global route database
(``5_1_grt.odb``) after 30 minutes, with the same 426 overflowing routing cells.

Layer use over the bands
------------------------

``make congestion-png`` reads the router's counts from the global route database. In them, tracks
under macros and supply straps count as used, so the shares are higher than in the router's own
report above. Over the datapath bands (between the faces of the outer staging slices, south of the
north macros) M2 to M5 are 74 to 83% used and M6 58%:

.. code-block:: text

   layer   capacity     usage  use %  bands %  full gcells
   M2       2809583   1996277   71.1     80.3        47619
   M3       3044286   2056459   67.6     83.2        39788
   M4       2283502   1361527   59.6     73.5        34745
   M5       2283344   1281224   56.1     75.1        12537
   M6       1712165    624547   36.5     58.3         4007
   M7       1712508    640437   37.4     42.0          636

.. image:: route_base_M6.png

The picture (``runs/route_base_M6.png``) shows M6 by routing cell, white when empty and red when
full. The supply straps show as the rows of short red marks. The busiest M6 lies in the gaps between
the slice columns and at the band ends, where the crossing nets turn up to it.

Detailed routing
----------------

At 14 threads, the first iteration of the detailed router grew to 46 GB and was stopped by the kernel
halfway through, on a machine of 48 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:37, memory = 19058.00 (MB).
       Completing 30% with 17024 violations.
       elapsed time = 00:08:13, memory = 40119.28 (MB).
       Completing 50% with 17024 violations.
       elapsed time = 00:14:44, memory = 43656.22 (MB).
   Command terminated by signal 9

A second try at 8 threads grew just as fast (31.9 GB at 20%, 42.7 GB at 50%), so the memory follows
the routed part of the design and not the thread count. It finished the first iteration only with a
32 GB swap file added to the machine, at 46 GB resident and 16 GB swapped:

.. code-block:: text

       Completing 100% with 54053 violations.
       elapsed time = 01:04:04, memory = 45540.71 (MB).
   [INFO DRT-0199]   Number of violations = 73003.
   [INFO DRT-0267] cpu time = 07:52:00, elapsed time = 01:04:16, memory = 45506.14 (MB), peak = 46068.84 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 73003 violations.
       elapsed time = 00:05:36, memory = 45086.16 (MB).

The second iteration would have taken about another hour, and the two after it about as long, so
that try was stopped. The first pass stops after two iterations (``DETAILED_ROUTE_END_ITERATION`` of
1, since the router counts from 0), at 14 threads again, and carries its violations into sign-off. Routing this database needs about 62 GB
of memory, more than the machine has without swap.

Open
----

- Detailed routing beyond the first iteration, and its 73,003 violations.
- The 426 overflowing routing cells, most of them on M5 and M6 over the bands. Wider band gaps, or
  slices turned so that their pins face a shared channel, would give the crossings more room. That
  needs the floorplan again.
