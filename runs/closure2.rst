Run closure2: the reworked flow to GDS and sign-off of its routed database
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit ``0ca5c20`` (RTL ``94c9026``)
with an empty build folder, at 8 threads up to the clock tree and 14 from global routing on. Against
run ``route_closure1`` it has the power grid with 0.216 um M5 straps over the macros (run
``trial_gridnarrow``) and a bounded hold repair at global routing. The flow reached the final
database and GDS of ``base``. The repair on the routed database (``make route-repair``) then stopped
at its first command, so ``signoff run`` was started by hand on ``base`` with ``-D variant=base
--record``. The project's own checks on the final database were not run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Notes
   * - synthesis
     - 5.3
     -
   * - floorplan and placement
     - 14
     - contexts fenced, 16 chains stitched by location
   * - clock tree and repair after it
     - 7.8
     - setup -129.6 ps (2,439 endpoints) to +0.27 ps, hold -87.1 ps (3,483 endpoints) met with
       about 1,980 hold buffers
   * - global routing and its repair
     - 57.5
     - run again once (see below); shared the machine with other jobs
   * - detailed routing
     - 63.6
     - two iterations, 80,552 and then 20,488 violations; peak 48.8 GB with up to 21 GB of swap in use
   * - filler, final report, GDS
     - 8.7
     -

Hold repair at global routing
-----------------------------

The first attempt of the run passed ``-max_iterations 300`` to the hold repair, which ignored it. From
its tenth iteration the worst endpoint stayed at -44.3 ps while every other endpoint was fixed, and
the repair went on inserting a buffer at each iteration::

   440 |       2 |     474 |            0 |    +0.2% | -44.278 | -44.278 | u_drain_ctrl/over_snapshot[4]$_DFFE_PP_/D

It was stopped after 450 iterations, the repair was bounded to two passes and 0.5% of the instances
in buffers (``CSE_HOLD_BUFFER_PERCENT``), and the global routing step ran again from the clock tree
database. The second pass ended at 662 buffers. A session on the global route database shows the
cause: the endpoint's register hangs on the tree of the free registers (``clk_regs``, 12,394 sinks),
whose clock arrives at 398 ps at FF, while the launching counter ``u_drain_ctrl/g_queue[4].count[4]``
sits behind its clock gate on the tree of the gates (721 sinks) and is clocked at 293 ps. The short
path (an inverter, a majority gate and an OA21) therefore needs about 105 ps of delay, while the long
path into the same OA21 from the gang timers misses setup by 30 ps at SS. The tree builder balances
the two trees only at their roots, where the gates are the sinks, so the gated branches below the
gates come out early. That imbalance is the cause to remove, not the path.

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - ``route_closure1``
     - ``closure2``
   * - overflowing routing cells
     - 646 (M4 66, M5 382, M6 76, M7 122)
     - 414 (M2 1, M4 56, M5 226, M6 59, M7 72)
   * - setup at SS before and after repair
     - -415.0 to -0.03 ps
     - -349.3 ps (3,921 endpoints) to -19.8 ps (12 endpoints)
   * - hold at FF before and after repair
     - -180.8 ps, stalled at -124.8 ps
     - -29.4 ps (193 endpoints) to -44.3 ps (1 endpoint)
   * - slew misses before and after repair
     - 1,163, 554 buffers
     - 943, 402 buffers, 117 left

Detailed routing
----------------

The router kept its iteration limit of two. Its violations after the second iteration by layer and
region, from ``make drc-png`` (``runs/route_closure2_drc1.png``)::

   layer       west    slices  channels      east     north     total
   M2          1724         0       425      1251      4103      7503
   M3          1019         0       343       751      3956      6069
   M4           587         5       151       303      3009      4055
   total       3683        12      1084      2472     13237     20488

Only 12 violations lie over the staging slices, against most of them in run ``route_clean``. Two
thirds lie in the north region among the control units, in two dense clusters north-west and
north-east of the save-list banks and the descriptor table, and most of the rest in the two context
regions, on M2 to M4 (end-of-line keep-out, spacing and shorts). With the grid narrowed, the
routing problem has moved from the M6 crossings of the bands to pin access in the densest
standard-cell regions. The next step is to spread those regions (placement density, cell padding,
or a wider fence for the contexts) and to judge that at the router's first iterations.

Repair on the routed database
-----------------------------

``make route-repair`` stopped at its first repair command::

   [INFO FLW-0977] routed database: setup -90.4 ps at the slow corner (507 endpoints), hold -38.7 ps at the fast corner (21 endpoints), 535 slew and 0 capacitance misses
   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

``flow/route_repair.tcl`` estimates the parasitics of every net from placement and then reads the
extracted SPEF for both corners, so that nets changed by the repair keep an estimate. This OpenROAD
refuses to repair on that mixture. The stage has not run on any routed database yet.

Sign-off
--------

``signoff run signoff/bernina_cse.toml -D variant=base --record`` on the final database of ``base``
(``build/signoff/full``) took 70 minutes, most of it in the routing check. Its verdict::

   SIGNOFF FAIL bernina_cse (not signed off): 19 passed; failed: rtl, ir, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

rtl, ir and record failed only because their rows in ``signoff/pending`` had nothing left under
them; the rows are removed. The run wrote ``runs/signoff.csv`` (19 figures). The goals, among them
the outline (62,494 um2, height over width 1.396), pass. lock is not applicable in the checkout
that the run used, which had no locked copies beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_clean``
     - ``closure2``
   * - rtl
     - 2 of 29,022 registers unpaired
     - pass (208 of 90,391 compare points rest on 20,000 random cycles)
   * - ir
     - 7.74% VDD, 7.03% VSS
     - 1.09% on each rail, pass
   * - setup at SS
     - -415.6 ps, 910 endpoints
     - -90.4 ps, 507 endpoints, worst into a staging slice's write enable
       (``u_save_mover/ingress_tag[10]`` to ``u_save_mover/u_stage/u_slice0/u_macro/wen_in``)
   * - hold at FF
     - -132.9 ps, 681 endpoints
     - -38.7 ps, 13 endpoints, worst ``u_drain_ctrl/over_snapshot[4]`` (above)
   * - lvs
     - 832 shorts
     - 1,042 shorts
   * - clock pin slew at TT
     - 81 pins over 60 ps, worst 419.4 ps
     - 413 pins over, worst 147.7 ps (``u_save_mover/g_buffer[0].g_entry[33].lines[7]``)
   * - slew at SS
     - 1,600 pins over 320 ps
     - 528 pins over, worst 470.2 ps
   * - routing
     - 14,928 router violations
     - 35 of 39 items fail, from the 20,488 router violations
   * - drc
     - 17 rules, 859 markers
     - 15 of 18 judged rules fail (M4.S.2 279, M7.W.3 228, M4.AUX.3 212, M4.S.1 128)
   * - power at the workload
     - 193.4 mW
     - 186.5 mW

The clock pins over the slew limit were under 45 ps with placement parasitics after the tree. The
clock nets are routed without their non-default rule among the router's violations, which is the
likely cause and has not been analysed. The 228 M7.W.3 markers near x 77 to 80 um, y 47 um lie over
the outer save slice of band 0 and are not yet traced to the grid's stacks or to signal wires.

Not run: the repair after routing (see above), and the project's own checks on the final database
(scan shift through every chain, four-state simulation, SLVT share and utilization, clock report),
which ``make signoff`` runs after the repair.
