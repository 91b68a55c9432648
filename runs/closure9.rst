Run closure9: the mended RTL from an empty build folder
=======================================================

The RTL of commit ``82352c6`` mends the three faults of design review rows DR-26 to DR-28, and the
machine that held ``closure8``'s databases was replaced, so this run builds the design again from an
empty build folder with ``make final`` and then ``make route-repair`` in a clean clone at that
commit, with the flow of ``closure8`` unchanged: synthesis, floorplan, placement and the clock tree at
8 threads (``NUM_CORES``), global routing with its repair, detailed routing and the final steps at 14
(``ROUTE_CORES``).

A first start at commit ``59fde95`` was stopped in the repair after the clock tree. There the worst
setup endpoint was ``u_regs/axi_released[0]`` at -72.4 ps: the mended register block sampled the AXI
port enable, whose pin has an input delay of 1,050 ps against ``axi_clk``, on ``clk`` half an
``axi_clk`` cycle after launch, and no repair can close such a path. Commit ``82352c6`` feeds it from
both stages of the reset pipe instead, which fall at the edge at which the slave resets, and the run
started again from synthesis.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - ``closure8`` (min)
     - Notes
   * - synthesis
     - 6.9
     - 8.2
     -
   * - floorplan and placement
     - 18.1
     - 21.2
     - global placement 11.1
   * - clock tree and repair after it
     - 50.2
     - 52.6
     - 1,008 leaves split with 2,579 buffers (``closure8``: 1,020 and 2,531); hold at FF +5.7 ps after
       its repair, within the 10 ps margin
   * - global routing and its repair
     - 239.0
     - 165.9
     - routing 13.0, slew 23.0, setup 59.9, hold to its buffer cap (723 buffers), second slew pass 2.8

The sign-off command's gate-level check (``signoff run --only gatesim``) ran the twelve bench runs on
this run's synthesis netlist: each passes from all four starting states (three seeds and all ones).
Its part on the final netlist stopped with an error, since the run has no final database. ``make
check-gates`` with the clock tree database as ``SCAN_ODB`` (5 minutes) shifted through all 16 chains
(28,666 scan flops), and the four-state run of the synthesis netlist left all 15 control outputs
known after reset; both faulty cases failed as they must.

The clock tree step split 1,008 leaves, and its repair took setup at SS to +0.3 ps with placement
parasitics and hold at FF to +5.7 ps.

Global routing
--------------

The global route overflows on 9 edges (M4 3, M6 6) with the M6 margin at 10%, against 20 in
``closure8``. Its first estimate, from the stage log (``logs/asap7/bernina_cse/base/5_1_grt.log``)::

   [INFO FLW-0977] global route: setup -115.4 ps at the slow corner (1817 endpoints), hold -64.9 ps at the fast corner (228 endpoints), 477 slew and 0 capacitance misses
   Took 1378 seconds: repair_design -verbose -slew_margin 25
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 3593 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 22961 endpoints with hold violations.

   [ERROR RSZ-0060] Max buffer count reached.
   [INFO FLW-0977] global route after hold repair: setup 28.0 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 102 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 60 buffers in 39 nets.
   [INFO FLW-0977] global route repaired: setup -51.9 ps at the slow corner (14 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 6 slew and 0 capacitance misses

The hold repair reached -15.2 ps within 50 iterations and stayed there, on the scan input of
``u_save_mover/g_slot[75].stored[18]`` and one more endpoint (total -30.7 ps), while it went on
adding buffers at endpoints inside its 25 ps margin. A scratch OpenROAD session read the path on
the clock tree database with placement parasitics (-4.5 ps at FF there). The launching flop,
``g_slot[11].stored[13]``, drives the scan input directly, and the capture clock is late: the first
net below slot 75's clock gate, driven by ``clkbuf_0_u_save_mover/g_slot[75].slot_clk`` (a ``BUFx24``
with 15 loads), reaches the split buffer ``clkbuf_split_307`` with 118.6 ps of slew and 38.5 ps of
wire delay. This is the case of design review row DR-25 at another slot of the save mover.

The second slew pass took setup from +28.0 to -51.9 ps. A scratch OpenROAD session read the 14
failing endpoints on this stage's database with global routing parasitics: all are bits of
``u_regs/rsp_rdata``, the register block's read of its local and status registers, from
``u_regs/held_addr`` through the address decode. On the worst path the setup repair's clone
``clone40700`` (a ``BUFx8``) stands at x = 37.8 um beside its 27 loads, and it is fed over about
100 um from ``wire43601``, a ``BUFx16f`` of ``repair_design`` placed beside the decode at
x = 137.9 um; the arc into and through the clone takes 290.2 ps at SS. Whether the second pass
placed that buffer was not traced. This stage's script runs no setup repair after its second slew pass,
which ``closure8`` did not need (setup rose there from 14.8 to 19.6 ps).

Trials on this database
-----------------------

Two scratch OpenROAD sessions on the database of this stage, with global routing parasitics, tried
what the stage lacked. ``repair_timing -setup`` with the stage's margins took setup from -51.9 to
+50.0 ps (0 endpoints) and slew misses from 6 to 3 in about 10 minutes. An ``HB2xp67`` delay cell in
front of each of the three scan inputs of slot 75 that still missed hold (-15.3, -9.9 and -4.8 ps)
took hold to +4.6 ps with setup unchanged. Both in that order, as they now close
``flow/post_global_route.tcl``, left setup at +50.0 ps, hold at +4.6 ps and 3 slew misses by this
estimate::

   [INFO FLW-0977] after setup repair: setup 50.0 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 3 slew and 0 capacitance misses
   [INFO FLW-0977] after scan input delay cells: setup 50.0 ps at the slow corner (0 endpoints), hold 4.6 ps at the fast corner (0 endpoints), 3 slew and 0 capacitance misses

The next run therefore redoes global routing and its repair from the recorded clock tree.

The late remap ECO's edit (``make do-eco-edit`` with this database as its start, so without routes)
ran in 5 minutes as a trial of its new start positions. Against this database its half-perimeter
wire length rose from 1,540.7 to 1,711.1 mm (+11%): 83.6 mm on the 3,202 nets of copied gates, 32.8
mm on frozen nets that repair had made, and 19.3, 16.7 and 8.7 mm on the 1,024 live, 1,280 unit map
and 240 unit free bits, against about 55 mm on the last three in ``closure8``'s ECO. Whether that is
enough for the detailed route is not known until the ECO routes on a routed database.

What is open
------------

The run was stopped at the start of detailed routing, which (164 minutes in ``closure8``) could not
end within the working session, and the stages up to global routing are recorded, so ``make final``
goes on from there in the same build folder. This database is not fit to route as it is: setup is
-51.9 ps by the estimate, which lay about 30 ps above the routed figure in ``closure8``, and three
scan inputs of DR-25 keep up to -15.3 ps of hold. The change to ``flow/post_global_route.tcl`` above
makes the flow start again at global routing (four hours here). DR-25's cause, the split buffers on
the first net below a clock gate, stays in ``flow/clock_spread.tcl``; removing it would redo the
clock tree as well. Nothing of this run has been signed off.
