Run closure6: from an empty build folder with the wider macro straps and repair margins
======================================================================================

The build folder of the earlier runs was lost with the machine that held it, so this run built the
design from an empty build folder at commit ``73149b6`` (RTL ``94c9026``): synthesis, floorplan and
placement at 8 threads, the clock tree at 8, global routing with its repair at 8, and detailed
routing and the final steps at 14 (``ROUTE_CORES``). Against run ``closure4`` it changes two
things.

- The macro straps are 0.312 um wide instead of 0.216 um (floorplan chapter, Power grid), so that
  the M7 pads of their stacks are no longer 0.192 um wide, which broke M7.W.3 at 222 places in
  ``closure3`` and ``closure4``.
- The repair after global routing aims 50 ps of setup, 25 ps of hold and 25% of the slew limit
  inside the limits (``flow/post_global_route.tcl``). The sign-off of the routed databases of
  ``closure3`` and ``closure4`` had read setup 48 and 58 ps worse than this repair left it, hold at
  FF 13 ps worse and about 300 pins over the slew limit where it had left none.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Notes
   * - synthesis
     - 6.5
     -
   * - floorplan and placement
     - 13.4
     - global placement 7.6
   * - clock tree and repair after it
     - 19.1
     - setup from 1,974 failing endpoints to +0.5 ps; hold from 3,903 failing endpoints to +10.0 ps
       with 1,227 hold buffers (``closure4``: 4,761)
   * - global routing and its repair
     - 104.3
     - repair of slew 16.0, of setup 36.1, then hold until its buffer cap
   * - detailed routing
     - 96.0
     - eight iterations to no violation, peak 47.6 GB with swap in use
   * - filler, final report, GDS
     - 8.4
     -

Global routing
--------------

The global route kept 214 overflowing edges after its 15 iterations (M4 132, M6 72, M5 6, M2 3,
M7 1), the same figures as run ``closure5``, whose placement was made at 2 threads. Its congestion
report places the last overflow at x 91 um, y 162 um, beside save-list bank 3, and none over the
slices. ``CSE_ALLOW_OVERFLOW`` let the flow go on to detailed routing::

   [INFO FLW-0977] global route: setup -143.0 ps at the slow corner (1444 endpoints), hold -31.9 ps at the fast corner (210 endpoints), 616 slew and 0 capacitance misses
   [INFO FLW-0976] margins at global route: setup 50 ps, hold 25 ps, slew 25%
   [INFO RSZ-0038] Inserted 681 buffers in 384 nets.
   Took 958 seconds: repair_design -verbose -slew_margin 25
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 2164 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 22416 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 692 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0978] hold repair stopped: RSZ-0060
   [INFO FLW-0977] global route repaired: setup -10.0 ps at the slow corner (1 endpoints), hold 10.8 ps at the fast corner (0 endpoints), 22 slew and 0 capacitance misses

The setup repair reached +12.1 ps against its 50 ps aim: its worst endpoint,
``u_save_mover/line_address[29]``, stayed at +8.7 ps for most of its 1,190 iterations, and 57
endpoints stayed inside the margin. With a 25 ps hold margin 22,416 endpoints counted as failing,
and the hold repair stopped at its cap of 0.5% of the instances (692 buffers) with every endpoint
at +10.8 ps or better at FF. Those hold buffers took one setup endpoint to -10.0 ps. The margins
cost 36 minutes of setup repair and 16 of slew repair.

Leaf clock nets wider than their clusters (trial ``closure6_split``)
--------------------------------------------------------------------

On this run's clock tree database, the register clock pins were timed at TT on the placement
estimate (a script of the session, not part of the flow). The worst pins were on leaves whose
registers spread far wider than the tree builder's cluster diameter of 20 um: 1,019 leaf nets were
wider than that, most of them under the save mover's entry gates, and one leaf of a resume arbiter
entry reached from x 72 to x 206 um (130.9 ps). Branch ``clock-split`` halves such a leaf along its
longer side until each part spans at most 20 um, and gives each part a ``BUFx12`` of its own on the
leaf's input net (``flow/clock_spread.tcl``). The trial ran the clock tree on this run's placed
database at 4 threads, then global routing with its repair at 2::

   [INFO FLW-0974] 1020 leaf clock nets wider than 20.0 um split, 2531 buffers added

.. list-table::
   :header-rows: 1

   * - Clock tree database, placement estimate
     - ``closure6``
     - ``closure6_split``
   * - register clock pins over 30 ps at TT
     - 869
     - 0
   * - worst register clock pin slew at TT
     - 130.9 ps
     - 22.9 ps
   * - hold buffers of the tree step
     - 1,227
     - 2,216
   * - ``clk`` insertion delay spread at SS (all registers)
     - 214.4 ps
     - 242.8 ps
   * - port register offset from the mean at SS
     - 37.0 ps
     - 36.6 ps
   * - overflowing edges after global routing
     - 214 (M4 132, M6 72)
     - 20 (M6 13, M4 5)
   * - global route wire length
     - 2,139,170 um
     - 2,108,683 um
   * - global routing, setup at SS before and after repair
     - -143.0 ps (1,444 endpoints) to -10.0 ps (1 endpoint)
     - -212.8 ps (1,403 endpoints) to +14.8 ps
   * - global routing, hold at FF before and after repair
     - -31.9 ps (210 endpoints) to +10.8 ps, 692 hold buffers
     - -36.3 ps (315 endpoints) to +2.6 ps, 714 hold buffers
   * - slew misses after the repair at global routing
     - 22
     - 43
   * - time of the repair at global routing
     - 16.0 min slew, 36.1 min setup (8 threads)
     - 11.7 min slew, 74.2 min setup (2 threads)

The trial was not routed in detail in this session, so its clock pin slew after routing is not
known.

Detailed routing
----------------

Detailed routing ran at 14 threads and ended without a violation after eight iterations (the
flow's limit is 64)::

   iteration   0       1       2      3    4    5    6    7
   violations  67,822  13,779  10,899 553  8    6    6    0

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1847549 um.
   Total number of vias = 1897214.
   Elapsed time: 1:35:59[h:]min:sec. CPU time: user 55945.48 sys 3831.20 (1037%). Peak memory: 47562368KB.

``closure4`` needed the same eight iterations from 52,136 violations. The 214 overflowing edges of
the global route did not keep the router from ending clean. The peak of 47.6 GB is again over the
target of about 40 GB; the global route and repair of the trial ``closure6_split`` ran beside it
at 2 threads, and up to 28 GB of swap were in use.

Sign-off of the final database
------------------------------

``make -k -j3 signoff-frozen FINAL_VARIANT=base SIGNOFF_ARGS='--record -j 8'`` started on the final
database of ``base`` (with its GDS, from ``make final``) at 22:07 UTC. The checks that had ended
when this record was written::

   PASS  lvs          7 of 7 items passed, 609 s
   OPEN  electrical   7 of 13 items passed, 860 s
         fail slew/func/SS: 61 pins over; worst u_regs/_6959_/A2 0.4424 ns (at most 0.32)
         fail slew/func/TT: 16 pins over; worst u_regs/_6959_/A2 0.4379 ns (at most 0.32)
         fail slew/func/FF: 18 pins over; worst u_regs/_6959_/A2 0.4404 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 867 s
         fail setup/func/SS: -0.019462 ns (at least 0), u_drain_ctrl/queue_limit[2]$_DFF_P_/QN to u_drain_ctrl/state[3][0]$_DFFE_PP_/D; 5 of 59814 endpoints miss, by 0.04317 ns in all
         fail hold/func/FF: -0.006311 ns (at least 0), u_drain_ctrl/table_lines[7]$_DFF_P_/QN to u_save_mover/g_buffer[0].g_entry[5].lines[7]$_DFF_P_/D; 14 of 59814 endpoints miss, by 0.02221 ns in all
   PASS  ir           2 of 2 items passed, 1286 s
   FAIL  drc          3 of 4 items passed, 1446 s
         fail pending/*: nothing fails under the pending row bernina_cse:drc: remove the row
   OPEN  clocks       14 of 16 items passed, 2851 s
         fail slew/func/TT: 219.37 ps (at most 60), u_save_lists/held_wave[0]$_DFF_P_/CLK; 168 of 28634 pins over

(the shift mode's slew, hold and clock slew items fail alike). Lock, size, placement, structure,
design, bench, grid, crossings, equiv, coverage, gatesim, macros, parasitics, corners, power,
mutants, rtl, exceptions, constrained and sdc passed, and the scan shift passed through all 16
chains with its faulty chains failing.

- DRC is clean: the 222 M7.W.3 markers of ``closure4`` are gone with the 0.312 um macro straps,
  and no other rule fails. The drc pending row is removed.
- LVS is clean again.
- Setup went from -59.7 ps (176 endpoints) in ``closure4`` to -19.5 ps (5 endpoints), and the slew
  misses at SS from 288 to 61, both from the margins of the repair at global routing and without
  the repair after routing. Hold is -6.3 ps at FF (14 endpoints; ``closure4`` -7.1 ps, 9).
- Port skew passes (``closure4``: 63.2 ps against 58.8 ps); the flow's own clock report on the
  final database gives the port registers of ``clk`` 42.6 ps from their mean at SS.
- Clock pin slew: 168 pins over 60 ps at TT (``closure4``: 249), but the worst is now 219.4 ps, on
  the 13 ``held_wave`` registers of the save lists. Their leaf buffer stands at x 95.9 um, y 162.3
  um, where the global route kept its overflow, and the registers spread over 31 x 27 um, wider
  than the 20 um cluster diameter, so the leaf split of ``closure6_split`` cuts this leaf too.

The run went on to its end, and ``--record`` wrote ``runs/signoff.csv`` from it (setup -0.019462 ns,
hold -0.006311 ns, 186.7 mW, 1.848 m of wire), which is committed. The machine that held the run was
then shut down before its report was read, so the routing check's verdict of this run is not known.
