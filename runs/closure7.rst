Run closure7: the leaf split routed, and threshold-voltage swaps after routing
==============================================================================

The machine that held run ``closure6`` was replaced, so this run again built the design from an
empty build folder, at commit ``581a6a3`` (RTL ``94c9026``): synthesis, floorplan, placement and
the clock tree at 8 threads, and global routing with its repair, detailed routing and the final
steps at 14 (``ROUTE_CORES``). Against ``closure6`` it changes one thing: the clock tree step
halves every leaf clock net whose registers span more than 20 um (``flow/clock_spread.tcl``),
which trial ``closure6_split`` had judged only up to global routing. The repair after routing is
new in this run: threshold-voltage swaps on the routed database (``flow/vt_repair.tcl``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Notes
   * - synthesis
     - 5.6
     -
   * - floorplan and placement
     - 13.4
     - global placement 7.0
   * - clock tree and repair after it
     - 25.6
     - 1,020 leaves split with 2,531 buffers; 2,216 hold buffers (``closure6``: 1,227)
   * - global routing and its repair
     - 104.1
     - routing 9.6, repair of slew 12.9, of setup 25.1, then hold until its buffer cap
   * - detailed routing
     - 89.7
     - eight iterations to no violation, peak 47.7 GB with swap in use
   * - filler, final report, GDS
     - 11
     -

Global routing
--------------

The global route kept 20 overflowing edges after its 15 iterations (M6 13, M4 5, M2 1, M7 1),
against 214 in ``closure6``; the figures equal those of trial ``closure6_split``, which ran the
same flow from the same placement at other thread counts::

   [INFO FLW-0977] global route: setup -212.8 ps at the slow corner (1403 endpoints), hold -36.3 ps at the fast corner (315 endpoints), 486 slew and 0 capacitance misses
   [INFO FLW-0976] margins at global route: setup 50 ps, hold 25 ps, slew 25%
   [INFO RSZ-0038] Inserted 711 buffers in 403 nets.
   Took 772 seconds: repair_design -verbose -slew_margin 25
   [INFO RSZ-0051] Resized 804 instances: 113 up, 0 up match, 0 down, 691 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 1505 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 22499 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 714 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0978] hold repair stopped: RSZ-0060
   [INFO FLW-0977] global route repaired: setup 14.8 ps at the slow corner (0 endpoints), hold 2.6 ps at the fast corner (0 endpoints), 43 slew and 0 capacitance misses

Detailed routing
----------------

Detailed routing ran at 14 threads and ended without a violation after eight iterations, as in
``closure6``::

   iteration   0       1       2      3    4   5  6  7
   violations  66,723  12,619  10,632 368  16  1  1  0

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1804617 um.
   Total number of vias = 1922525.
   Elapsed time: 1:29:40[h:]min:sec. CPU time: user 52166.72 sys 3590.40 (1036%). Peak memory: 48831252KB.

The router's own peak was 47.7 GB (DRT-0267), in its first iteration, again over the target of about
40 GB; the later iterations held 38 to 42 GB. A run of the project's CI and trials of the swap
repair ran beside it at low priority, and up to 25 GB of swap were in use. The wire is 1.805 m
against 1.848 m in ``closure6``.
