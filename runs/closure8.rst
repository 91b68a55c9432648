Run closure8: a second slew pass after the hold repair at global route
======================================================================

The machine that held run ``closure7`` was replaced, so this run again builds the design from an
empty build folder, with ``make signoff SIGNOFF_ARGS='--record -j 10'`` at commit ``f6cb60e`` (RTL
``94c9026``) in a clean clone: synthesis, floorplan, placement and the clock tree at 8 threads
(``NUM_CORES``), global routing with its repair, detailed routing and the final steps at 14
(``ROUTE_CORES``). Against ``closure7`` it changes one thing, chosen from that run's sign-off: the
repair at global route (``flow/post_global_route.tcl``) routes the hold buffers incrementally and
then repairs slew, capacitance and fanout a second time, since the hold repair had left 43 slew
misses at that stage's estimate and sign-off read 59 slew misses at SS on the routed database, 41
of them on one scan enable net on which a ``BUFx2`` hold buffer drove 40 loads. The patched RTL of
the late remap change was synthesized beside the run (``make eco-source eco-synth``).

This machine ran every stage slower than the one of ``closure7`` at the same thread counts (the
clock tree 2.1 times, the setup repair at global route 2.3 times), so the run reached its final
database in one working session and its repair after routing and sign-off in the next, from the
same build folder, whose stage records matched their inputs. The stages up to global routing repeat
``closure7``'s figures, as they should at the same thread counts. Its sign-off passed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - ``closure7`` (min)
     - Notes
   * - synthesis
     - 8.2
     - 5.6
     - beside the ECO's synthesis
   * - floorplan and placement
     - 21.2
     - 13.4
     - global placement 11.3
   * - clock tree and repair after it
     - 52.6
     - 25.6
     - 1,020 leaves split with 2,531 buffers, 2,216 hold buffers, as in ``closure7``
   * - global routing and its repair
     - 165.9
     - 104.1
     - routing 14.8, slew 15.1, setup 58.2, hold to its buffer cap, second slew pass 1.3
   * - detailed routing
     - 164.3
     - 89.7
     - nine iterations to no violation, peak 47.7 GB with swap in use

Global routing
--------------

The global route kept the 20 overflowing edges of ``closure7`` (M2 1, M4 5, M6 13, M7 1) with the
M6 margin at 10%. From the stage log (``logs/asap7/bernina_cse/base/5_1_grt.log``)::

   [INFO FLW-0977] global route: setup -212.8 ps at the slow corner (1403 endpoints), hold -36.3 ps at the fast corner (315 endpoints), 486 slew and 0 capacitance misses
   [INFO FLW-0976] margins at global route: setup 50 ps, hold 25 ps, slew 25%
   [INFO RSZ-0038] Inserted 711 buffers in 403 nets.
   Took 906 seconds: repair_design -verbose -slew_margin 25
   [INFO RSZ-0051] Resized 804 instances: 113 up, 0 up match, 0 down, 691 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 3493 seconds: repair_timing -setup_margin 50 -hold_margin 25 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 22499 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 714 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0978] hold repair stopped: RSZ-0060
   [INFO FLW-0977] global route after hold repair: setup 14.8 ps at the slow corner (0 endpoints), hold 2.6 ps at the fast corner (0 endpoints), 43 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 24 buffers in 19 nets.
   Took 77 seconds: repair_design -verbose -slew_margin 25
   [INFO FLW-0977] global route repaired: setup 19.6 ps at the slow corner (0 endpoints), hold 2.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses

The line after the hold repair equals the last line of ``closure7``'s stage. The second pass took
the 43 slew misses at this estimate to none with 24 buffers in 19 nets, left hold at 2.6 ps and
raised setup from 14.8 to 19.6 ps; the design holds 136,399 cells after it (136,375 in
``closure7``). Whether the routed database keeps the slew limit is judged only by the sign-off of
the next routed run. The 18 slew misses of ``closure7`` off the scan enable net were not traced
back to this stage's estimate, so some of them may stay.

The hold repair's own iterations show where the 714 buffers went. From about iteration 1,800 to
its cap it worked on one endpoint, the scan enable of ``u_restore_mover/credits_owed[3]``, whose
hold slack stayed at 2.4 ps against the 25 ps margin while a buffer was added in each iteration,
as runs ``route_closure1`` and ``closure2`` had shown at other endpoints. Those buffers lie on the
scan enable nets of the restore mover, which is where ``closure7``'s ``BUFx2`` hold buffer drove 40
loads. The second slew pass repairs what they leave; that the hold repair spends about half of its
buffers on one endpoint within its margin is a weakness of this stage that stays open, with two
ways to remove it: a hold margin at this stage nearer the 13 ps by which sign-off has read hold
worse, now that the threshold-voltage swaps after routing take what is left, or scan enable
endpoints left out of this repair once their hold slack is positive.

Detailed routing
----------------

Detailed routing started at 18:44 UTC at 14 threads. Its first iteration took 43.4 minutes and
left 67,375 violations (``closure7``: 66,723), its second 61.9 minutes and 12,630 (12,619); the
router's peak was 47.7 GB (DRT-0267), as in ``closure7``, on a machine of 48 GB, with 22 to 24 GB of
swap in use from the first iteration on, which slowed the later iterations. It ended without a
violation after nine iterations, one more than ``closure7``, in 2 h 44 min (``5_2_route.log``)::

   iteration   0       1       2       3    4   5  6  7  8
   violations  67,375  12,630  10,142  397  15  8  7  7  0

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1804046 um.
   Total number of vias = 1921471.
   Elapsed time: 2:44:18[h:]min:sec. CPU time: user 111145.55 sys 3878.29 (1166%). Peak memory: 48812980KB.

The filler, final report and GDS steps followed, and the final database of ``base`` was written at
21:41 UTC. The repair after routing then started, and its first line gives the flow's timing of
the routed database with its extracted parasitics, which in ``closure7`` agreed with sign-off's
(``6_0_route_repair.log`` of variant ``repaired``)::

   [INFO FLW-0977] routed database: setup -9.9 ps at the slow corner (2 endpoints), hold -16.0 ps at the fast corner (8 endpoints), 0 slew and 0 capacitance misses

By this reading the routed design has no slew miss, against 63 at the same point of ``closure7``;
setup is 4.8 ps and hold 10.8 ps worse than there, before the threshold-voltage swaps.

Repair after routing, first pass
--------------------------------

``make route-repair`` at commit ``476d983`` (``flow/route_repair.tcl`` as in ``f6cb60e``) swapped
threshold-voltage flavours on the routed database of ``base`` (``6_0_route_repair.log`` of
``repaired``)::

   [INFO FLW-1030] threshold-voltage swaps for setup, round 1: 95 cells faster, 0 undone for hold
   [INFO FLW-1031] threshold-voltage swaps for hold, round 1: 126 cells slower, 0 undone for setup
   [INFO FLW-1031] threshold-voltage swaps for hold, round 2: 6 cells slower, 0 undone for setup
   [INFO FLW-1031] threshold-voltage swaps for hold, round 3: 1 cells slower, 0 undone for setup
   [INFO FLW-1033] 228 threshold-voltage swaps kept, 0 undone; SLVT 43194 of 410353 standard cells (10.5%)
   [INFO FLW-0977] threshold-voltage swaps: setup 23.5 ps at the slow corner (0 endpoints), hold -0.9 ps at the fast corner (1 endpoints), 0 slew and 0 capacitance misses

``make -k -j3 signoff-frozen SIGNOFF_ARGS='--record -j 10'`` then ran on that database from 23:12
UTC and was stopped after 42 minutes, once its slack check had ended, so that the repair could be
run again with the fix below. By then size, design, structure, bench, equiv, coverage, placement,
crossings, gatesim, lvs, mutants, parasitics, corners, drc, grid and rtl had passed, the project's
scan shift through all 16 chains, four-state run and SLVT share (11.2% of 136,399 cells) had passed
with their failing cases failing, and::

   FAIL  electrical   13 of 14 items passed, 1665 s
         fail pending/*: nothing fails under the pending row bernina_cse:electrical: remove the row
   FAIL  slack        34 of 36 items passed, 1675 s
         fail hold/func/FF: -0.000883 ns (at least 0), u_save_mover/line_address[35]$_DFF_P_/QN to u_save_mover/g_slot[41].stored[35]$_DFF_P_/D; 1 of 59814 endpoints miss, by 0.000883 ns in all

So the slew, capacitance and fanout limits hold at every corner in both modes (``closure7``: 59
slew misses at SS), the second slew pass at global route having removed the cause, and the
electrical pending row is removed. Setup is met. Hold misses by 0.9 ps at one endpoint in both
modes, which is the endpoint and the figure that the repair stage read.

The path, timed by a scratch OpenROAD session on the same database and extraction: the launching
register, an ``HB4xp67`` hold buffer, an ``INVx4`` and a ``BUFx5`` are all of the slowest flavour
(R), so the data path swaps had nothing left. The capture clock reaches entry 41's store 141 ps
after the launch clock. Its gated tree's first net, ``clknet_0_u_save_mover/g_slot[41].slot_clk``,
is driven by one ``BUFx24`` and carries 17 buffers spread over 64 x 78 um: the four leaves that the
tree builder made and the 13 buffers with which the flow split those leaves wider than 20 um
(``flow/clock_spread.tcl`` hangs each added leaf buffer on the leaf's input net). It has no
non-default rule, and at FF its farthest buffer sees 295 ps of slew and 98.6 ps of wire delay::

   BUFx24 clkbuf_0_u_save_mover/g_slot[41].slot_clk/Y   cap 82.4 fF, slew 14.5 ps   270.9 ps
   BUFx12 clkbuf_2_2_0_u_save_mover/g_slot[41].slot_clk/A  slew 294.9 ps, wire 98.6 ps   369.5 ps
   BUFx12 clkbuf_2_2_0_u_save_mover/g_slot[41].slot_clk/Y  34.9 ps                       404.4 ps

The sign-off's clock check of ``closure7`` judged register clock pins, which this net does not reach.
That the leaf split loads its parent net in this way is a weakness of the clock tree stage, open
for the next run from the tree: the split buffers want a level of their own, or their parent net
the clock rule and layers.

Repair after routing, second pass
---------------------------------

``flow/vt_repair.tcl`` now ends with a step for such endpoints (commit ``03bc2cd``): the buffer that
clocks the capturing register goes one flavour faster, or else the one that clocks the launching
register one flavour slower, and the swap is kept only if the hold slack below zero summed over the
endpoints rises, the worst hold does not fall and setup stays at or above its margin. ``make
route-repair`` ran again at ``03bc2cd`` from 23:55 UTC (33 minutes with the final report and
GDS)::

   [INFO FLW-1034] clock buffer clkbuf_2_2_0_u_save_mover\/g_slot\[41\].slot_clk one flavour faster for hold: hold -0.9 to 2.8 ps (total -0.9 to 0.0 ps), setup 23.5 to 23.5 ps
   [INFO FLW-1033] 229 threshold-voltage swaps kept, 0 undone; SLVT 43195 of 410353 standard cells (10.5%)
   [INFO FLW-0977] threshold-voltage swaps: setup 23.5 ps at the slow corner (0 endpoints), hold 2.8 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses

The other 228 swaps are those of the first pass.

Sign-off of the repaired database
---------------------------------

``make -k -j3 signoff-frozen SIGNOFF_ARGS='--record -j 10'`` ran at commit ``77c0f6a`` on the final
database of ``repaired`` (``build/signoff/full``) from 00:33 UTC, with the ECO beside it (below),
and ended at 02:58 with::

   PASS  electrical   13 of 13 items passed, 2218 s
   PASS  slack        36 of 36 items passed, 2226 s
   PASS  clocks       16 of 16 items passed, 6296 s
   PASS  ir           2 of 2 items passed, 7248 s
   PASS  routing      6 of 6 items passed, 7924 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS bernina_cse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Size, structure, design, bench, equiv, placement, coverage, grid, gatesim, crossings, mutants, lvs,
drc, rtl, parasitics, corners, macros, exceptions, constrained, sdc and power passed too. The run was
made in a clone outside the project's folder, where the command found no lock to compare ("there is
no ../shared/lock, so nothing was compared"); ``signoff lock`` in the project's folder at the same
commit passed (``LOCK PASS``, and ``signoff run --only lock``: 2 of 2 items). The make target's
own checks passed, each failing on its faulty case: the scan shift through all 16 chains of 28,634
scan flops (2,168 cycles), the four-state run of the synthesized and the final netlists (15 control
outputs known after reset), and the SLVT share, 11.2% of 136,399 cells at 51.6% utilization.
``--record`` wrote ``runs/signoff.csv``. The figures, each from ``report.json`` of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure8``
     - ``closure7`` (``repaired``)
   * - setup at SS, both modes
     - +23.5 ps (``u_qdt/g_member[22].gang[0]`` to ``u_drain_ctrl/state[1][0]``)
     - +22.4 ps
   * - hold at FF, both modes
     - +2.8 ps (a scan hop from entry 33 to entry 41 of the save mover)
     - -1.7 ps at 2 endpoints
   * - slew, capacitance at SS, TT and FF
     - no pin over; worst slew 313.6 ps at SS against 320 ps
     - 59 slew misses at SS, worst 400.4 ps
   * - clock pin slew at TT
     - 32.1 ps, no pin over 60 ps
     - 32.7 ps
   * - port skew of ``clk`` at SS (at most 58.8 ps)
     - 40.8 ps
     - 41.2 ps
   * - IR drop
     - 0.89% on VDD, 0.92% on VSS
     - 0.89%, 0.92%
   * - power at the workload (TT)
     - 187.0 mW, 156.9 mW of it in the macros
     - 187.0 mW
   * - routing
     - 0 opens of 137,995 nets, 0 shorts, 0 rule violations; 1,804,047 um, 1,921,471 vias
     - 0, 0, 0 of 137,971 nets

The flow's clock report (``make clock-report``) of the same database gives ``clk`` an insertion
delay of 402.3 to 592.2 ps at SS over its 28,533 registers (spread 189.8 ps), and its 2,324 port
registers lie within 44.7 ps of their mean by the flow's own extraction.

The late remap ECO on the repaired database
-------------------------------------------

``make eco`` ran at commit ``77c0f6a`` from 00:39 UTC on the final database of the second repair
pass, beside its sign-off. The edit session (``eco/eco.tcl``, 44 minutes with its incremental global
route) gave, before any of its nets was routed in detail (``6_0_eco.log`` of ``eco``)::

   [INFO FLW-1002] 687 register, macro and output pins with new logic, 293 new registers, 0 registers removed
   [INFO FLW-1004] 3178 gates copied from the ECO netlist
   [INFO FLW-1022] 1820 of 3477 new cells lie in the area beside the banks
   [INFO FLW-1013] 3652 added, 796 removed, 8 resized, 1 moved: 4457 of 135139 placed cells (3.30%, limit 5%)
   [INFO FLW-1014] demand_unit, 24 bits: worst setup slack at the slow corner 400.7 ps
   [INFO FLW-1014] command_unit, 6 bits: worst setup slack at the slow corner 138.1 ps
   [INFO FLW-0977] ECO: setup -39.5 ps at the slow corner (128 endpoints), hold -3.9 ps at the fast corner (1 endpoints), 174 slew and 0 capacitance misses

The routing session (``eco/eco_route.tcl``) removed the wires of 134,854 signal nets and started
detailed routing at 01:24 at 14 threads. Its first iteration took 59.3 minutes and left 209,416
violations, three times ``base``'s 67,375, with 2,166,781 um of wire against 1,808,200 um, and
every layer from M2 to M7 more crowded (shorts on M6 5,969 against 127). Beside the sign-off, the
machine then had 43 of its 56 GB of swap in use, and the second iteration could not end within the
session, so it was stopped at 02:43. No database of the routed ECO exists, and no check of its
configuration ran.

The wire comes from the change's placement. A comparison of the global routes of every net in the
ECO's checkpoint (``6_0_eco_grt.odb``) with those of the frozen final database, by a scratch
OpenROAD session, gives 2,084,313 guide boxes against 1,755,864 (+19%): 177,733 on the 3,640 new
nets and 155,239 more on nets that both databases hold. Of the half-perimeters that grow by more than
20 um, 410 are ``queue_live`` bits (+36.3 mm in all), 206 ``unit_map`` and 179 ``unit_free`` bits
(+11.0 and +7.8 mm): nets of three pins spanning 4 to 25 um in the frozen design now reach a fourth
pin about 180 um away. They feed the busy flag of the table's write rule and the status reads that
the patch forms in ``cse_regs``, whose 1,629 copied gates the script places in the area beside the
banks with the table, away from the register block. The next step is to place each copied gate of
the register block beside the frozen pins that it reads, and only the table's own registers and
lookup beside the banks, and to judge the result at global route by these counts before the router
runs.
