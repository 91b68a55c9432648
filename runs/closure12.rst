Run closure12: the mended RTL from an empty build folder with the flow of closure11
===================================================================================

The machine that held the build folder of runs ``closure9`` to ``closure11`` was replaced, so this
run builds the mended RTL (commit ``82352c6``, design review rows DR-26 to DR-28) again from an empty
build folder, with the flow of commit ``239a0b1`` in a clean clone: ``make route-global`` at 8
threads (``NUM_CORES``), then ``make route``, ``make final`` and ``make route-repair`` at 14
(``ROUTE_CORES``). The flow is that of ``closure11`` (commit ``7db097a``; the later commits change
documents only). The patched RTL of the late remap change was synthesized beside it
(``make eco-source eco-synth``, 5 minutes). The routed database then showed a slew miss and hold
misses that threshold-voltage swaps cannot mend, so commit ``cc187d3`` makes the repair after
routing add one round of repair with new cells and a new detailed route by default (below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Earlier run (min)
     - Notes
   * - synthesis
     - 5.4
     - 8.2 (``closure8``)
     - beside the ECO's synthesis
   * - floorplan and placement
     - 13.5
     - 21.2 (``closure8``)
     - global placement 7.1
   * - clock tree and repair after it
     - 39.4
     - 52.6 (``closure8``)
     - 1,008 leaves split with 2,579 buffers, as in ``closure9``
   * - global routing and its repair
     - 105.5
     - 129.4 (``closure11``)
     - routing 9.1, first slew pass 14.3, setup 43.3, hold to its cap; hook 95.3
   * - detailed routing
     - 81.8
     - 164.3 (``closure8``)
     - eight iterations to no violation, peak 47.7 GB with swap in use

Up to global routing the run repeats the earlier runs of the same RTL and flow figure for figure,
as it should at the same thread counts: the clock tree's log gives the 1,008 split leaves of
``closure9``, and the global route's first estimate is ``closure9``'s::

   [INFO FLW-0977] global route: setup -115.4 ps at the slow corner (1817 endpoints), hold -64.9 ps at the fast corner (228 endpoints), 477 slew and 0 capacitance misses

From there to the end of the stage the log is ``closure11``'s apart from run times, and the stage
record (``make route-global``) has the same content key as ``closure11``'s (``grt 7abb7b153eeb``).
From the stage log (``logs/asap7/bernina_cse/base/5_1_grt.log``)::

   [INFO RSZ-0032] Inserted 289 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0978] hold repair stopped: RSZ-0060
   [INFO FLW-0977] global route after hold repair: setup 29.1 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 72 slew and 0 capacitance misses
   [INFO FLW-0977] global route after the second slew pass: setup 29.1 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (3 endpoints), 0 slew and 0 capacitance misses
   [INFO FLW-0989] 0 nets over the slew limit after the third slew pass, 0 given a repeater
   [INFO FLW-0977] global route after the repeaters: setup 47.2 ps at the slow corner (0 endpoints), hold -15.3 ps at the fast corner (4 endpoints), 0 slew and 0 capacitance misses
   [INFO FLW-0987] 4 scan inputs that missed hold given a delay cell
   [INFO FLW-0977] global route repaired: setup 50.2 ps at the slow corner (0 endpoints), hold 2.6 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses
   Took 5719 seconds: source /var/cache/bernina/wt/run/flow/post_global_route.tcl
   Elapsed time: 1:45:27[h:]min:sec. CPU time: user 15287.20 sys 2095.76 (274%). Peak memory: 5966176KB.

Detailed routing
----------------

``make route`` started detailed routing at 14:50 UTC at 14 threads. Its first two iterations
left the violations of ``closure11`` (64,549 and 11,644, in 23.4 and 32.0 minutes), and the route
ended without a violation after eight iterations in 79.4 minutes, half of ``closure8``'s nine
iterations in 164.3 minutes. From the stage log (``logs/asap7/bernina_cse/base/5_2_route.log``)::

   [INFO DRT-0199]   Number of violations = 64549.
   [INFO DRT-0267] cpu time = 04:35:00, elapsed time = 00:23:22, memory = 46125.02 (MB), peak = 47721.20 (MB)
   [INFO DRT-0199]   Number of violations = 11644.
   [INFO DRT-0199]   Number of violations = 9372.
   [INFO DRT-0199]   Number of violations = 297.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1798930 um.
   Total number of vias = 1909880.
   [INFO DRT-0267] cpu time = 14:52:46, elapsed time = 01:19:25, memory = 41124.03 (MB), peak = 47721.20 (MB)

The router peaked at 47.7 GB, as in every run since ``closure2``; in its first two iterations it
held 44 to 47 GB resident with 22 to 24 GB of swap in use, and ran at 60 to 70% of one core for
long spells while the kernel paged (``top`` during the second iteration), so those two iterations
took 55 of its 79 minutes. The later iterations held 40 to 41 GB. The wire is 1.799 m, 0.3% less
than ``closure8``'s 1.804 m.

The final steps (``make final``: fill, extraction, the final report and the GDS) took 10 minutes.
The layout picture of this run (``runs/final_closure12.png``, ``make gds-png FLOW_VARIANT=base``)
is the signal wiring of ``base``'s final GDS on M4 to M7.

Routed database
---------------

``make route-repair`` at commit ``239a0b1`` (threshold-voltage swaps only) read the routed database
with its extracted parasitics. From its log (``logs/asap7/bernina_cse/repaired/6_0_route_repair.log``,
kept outside the repository, as the stage was stopped)::

   [INFO FLW-0977] routed database: setup 6.1 ps at the slow corner (0 endpoints), hold -28.3 ps at the fast corner (85 endpoints), 44 slew and 0 capacitance misses
   [INFO FLW-1030] threshold-voltage swaps for setup, round 1: 36 cells faster, 0 undone for hold
   [INFO FLW-1031] threshold-voltage swaps for hold, round 1: 1016 cells slower, 1 undone for setup
   [INFO FLW-1031] threshold-voltage swaps for hold, round 2: 10 cells slower, 1 undone for setup
   [INFO FLW-1031] threshold-voltage swaps for hold, round 3: 0 cells slower, 1 undone for setup
   [INFO FLW-1034] clock buffer clkbuf_2_0_0_u_save_mover\/g_slot\[75\].slot_clk one flavour faster for hold: hold -15.0 to -15.0 ps (total -27.3 to -20.7 ps), setup 21.9 to 21.9 ps

Against the global route's estimate (setup +50.2 ps, hold +2.6 ps, no slew miss), the routed
database lost 44 ps of setup and 31 ps of hold (``closure8``: -9.9 ps and -16.0 ps at 8 endpoints,
no slew miss). The swaps left hold at -15.0 ps behind the gated clock of slot 75 of the save mover,
the branch of design review row DR-25, where the clock buffer step could not change it.

All 44 slew misses lie on one net, read by a scratch OpenROAD session on ``base``'s final database
and SPEF: ``net31976``, driven by the placement buffer ``place31979`` (``BUFx10_ASAP7_75t_L``) at
(171.3, 92.6) um, with 82 loads, all scan enable pins of the restore context registers
(``u_restore_ctx``), within about 10 x 20 um. The net has 14.9 fF of wire and 101.2 fF in all at
SS. The buffer's output slew is 97.5 ps, and 117 ps of wire delay bring it to 355 to 372 ps at the
farthest flops (limit 320 ps); the global route's estimate had held it under the repair's 240 ps
(25% margin). Swapping the buffer and its driver to SLVT in the same session took the worst to
361 ps and the misses to 43, so a swap cannot mend it: the net must be split. The path is a scan
enable path with 237 ps of setup slack.

Repair round
------------

Commit ``cc187d3`` makes one round the default of ``make route-repair`` (``REPAIR_ROUNDS``), and
the round's slew repair runs with the 25% margin of the repair at global routing, on the extracted
parasitics. The round (``flow/route_repair.tcl``) repeats the swaps, then repairs slew, setup and
hold with new cells, puts a delay cell ahead of each hold endpoint that is left, legalizes the new
cells around the others and routes the whole design again, globally and in detail. It started at
16:42 UTC.

No such round has run to its end in an earlier run: in runs ``closure3`` and ``closure4`` the
router of the round stopped on pins without an access point or was stopped with its working
session. From this round's log (``logs/asap7/bernina_cse/repaired/6_0_route_repair.log``)::

   [INFO FLW-1034] clock buffer clkbuf_leaf_575_clk_regs one flavour faster for hold: hold -15.0 to -11.9 ps (total -20.7 to -17.5 ps), setup 21.9 to 21.9 ps
   [INFO FLW-1034] clock buffer clkbuf_leaf_199_clk_regs one flavour slower for hold: hold -11.9 to -11.9 ps (total -17.5 to -14.1 ps), setup 21.9 to 21.9 ps
   [INFO FLW-1033] 1065 threshold-voltage swaps kept, 3 undone; SLVT 41671 of 407959 standard cells (10.2%)
   [INFO FLW-0977] threshold-voltage swaps: setup 21.9 ps at the slow corner (0 endpoints), hold -11.9 ps at the fast corner (2 endpoints), 44 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 165 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 151 buffers in 160 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 333 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 331 hold buffers.
   [INFO FLW-0990] round 1: 487 cells added or resized, 6350 nets routed again

Against the swaps of the run's first repair, this session went on to two clock buffer swaps, after
which setup stood at +21.9 ps and hold at -11.9 ps at two endpoints. The slew repair, with its 25%
margin, found 165 pins under 240 ps by the extraction and added 151 buffers; the hold repair, with
the flow's 10 ps margin, took the worst endpoint from -11.9 ps to +10.0 ps with 331 hold buffers
(by the extraction and the estimate of the changed nets), so no endpoint was left for a delay
cell. The global route of the whole design kept 20 overflowing edges (M2 4, M4 7, M6 9), against 9 in
the flow's global route. Detailed routing started at 17:16 UTC from that checkpoint
(``6_0_route_repair_grt.odb``) at 14 threads, in a session that already held 25 GB before the
router started (the flow's own detailed routing starts at 6 GB), so more of it stands in swap. Its
first iteration left 66,072 violations in 22.5 minutes (the flow's: 64,549 in 23.4), with up to
34 GB of swap in use in its second. The round's detailed route ended with no violation after eight
iterations in 83.3 minutes (wire 1.807 m), and the stage ended at 18:48 UTC with its record
(``route-repair ea1d87fd6b35``).

The round made the design worse. A scratch OpenROAD session on the repaired final database and its
SPEF, read at both corners as the repair reads them, gave:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
   * - ``base``, routed by the flow
     - +6.1
     - -28.3 (85 endpoints)
     - 44
   * - ``repaired``, after the round
     - -325.0 (252 endpoints)
     - -48.4 (79 endpoints)
     - 228

The worst path runs through ``net26933`` (driver ``place26936``, ``BUFx5``, seven pins over 51 um),
which has 59.8 fF of wire on M2 and M3 in the repaired DEF against 26.9 fF on M2 to M7 in ``base``'s.
The round's global route of the whole design, run after every signal wire was removed, assigned
layers anew, so paths that the flow's repairs had closed on their global routes lost those routes.
The sign-off run on this database was stopped. Commit ``825bf22`` drops that global route: the
round now keeps the global routes of the unchanged nets and the incremental route's for the changed
ones, checks that every signal net has one, and routes from them (run ``closure13``).

What is open
------------

Sign-off, the hand-off views and the late remap ECO. Nothing of the mended design is signed off. The global route's estimate missed the routed
database by 44 ps of setup and 31 ps of hold here, more than the stage's 25 ps hold margin, and
missed the routed wire delay of the 82-load scan enable net; the hold misses behind the split
buffers of DR-25 remain, and the cause of that row stays in ``flow/clock_spread.tcl``.
