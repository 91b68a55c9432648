Runs
====

Each row is one run of the flow. Slack is the worst setup slack at the slow corner with placement
parasitics, before the clock tree, so hold is not yet meaningful there. Area is the standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first synthesis
     - ``GANG_WIDTH`` 8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 187,612
     - 25,212
   * - width trial
     - ``GANG_WIDTH`` 4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 145,006
     - 19,375
   * - width trial, later RTL
     - ``GANG_WIDTH`` 4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 130,767
     - 18,321
   * - first placement (``place_gang4``)
     - ``GANG_WIDTH`` 4
     - detailed placement
     - -92.6 (``scan_en`` only), -0.9 otherwise
     - -104,031
     - -94.5 before the tree
     - congestion 1.048 estimated by the placer
     - -
     - 139,145
     - 20,509
   * - placement with context fences (``place_base``)
     - ``GANG_WIDTH`` 4, control core committed
     - detailed placement
     - 10.5
     - 0
     - -95.1 before the tree
     - congestion 1.164 estimated by the placer
     - -
     - 127,225
     - 19,577
   * - clock tree (``cts_base``)
     - ``GANG_WIDTH`` 4, control core committed
     - clock tree, stopped in hold repair
     - 0.5 after the tree
     - 0
     - -321.2, 18,643 endpoints before repair
     - -
     - -
     - -
     - -
   * - global route, separate session (``route_base``)
     - ``GANG_WIDTH`` 4, control core committed
     - global route, stopped with overflow
     - -
     - -
     - -
     - overflow after the first pass, not measured
     - -
     - -
     - -
   * - clock tree, ``axi_clk`` balanced (``cts_balance``)
     - RTL ``2630111``
     - clock tree with setup and hold repair
     - -3.7
     - -6.1
     - -61.5, total -1,325 after 10,289 hold buffers
     - -
     - -
     - -
     - 6.2% more than before hold repair
   * - first routing (``route_first``), judged by sign-off (``signoff_first``)
     - RTL ``2630111``
     - GDS, after two iterations of detailed routing
     - -591.7, extracted, no repair after the tree
     - -234,500
     - -81.4 at FF, 1,234 endpoints
     - 426 routing cells after 15 iterations, M6 margin 10%, no clock rule
     - 15,836 router violations, 798 LVS shorts
     - 141,063
     - 23,282 with taps
   * - whole flow from a clean checkout (``route_clean``), judged by sign-off (``signoff_clean``)
     - RTL ``2630111``, flow ``e3ab8bd`` (synthesis script, DR-9 window between the clocks)
     - GDS, after two iterations of detailed routing
     - -415.6, extracted, no repair after routing
     - -119,800
     - -132.9 at FF, 681 endpoints, after 18,830 hold buffers at the tree
     - 455 routing cells after 15 iterations
     - 14,928 router violations, 832 LVS shorts
     - 140,123
     - 22,922
   * - power grid rebuilt on the placed design (``grid_place``), drop analysis
     - RTL ``2630111``, flow ``fee9744``
     - detailed placement, grid of M8 over the bands
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ECO on ``route_clean`` (``eco_clean``), judged by a partial sign-off run
     - RTL ``2630111``, flow ``42d0ac5``
     - GDS of the ``eco`` variant, after two router iterations on the changed nets
     - -220.8, extracted
     - -39,700
     - -3.8 at FF, 2 endpoints
     - incremental
     - 15,442 router violations, 1,018 LVS shorts
     - -
     - -
   * - designed clock tree, leaf-order chains, placed gates (``cts_designed``)
     - RTL ``2630111``, old floorplan
     - clock tree with repair
     - +0.1 after repair
     - 0
     - +10.0 after 1,332 hold buffers, 3,625 endpoints before repair
     - -
     - -
     - -
     - -
   * - floorplan trials (``trial_base``, ``trial_fence``, ``trial_narrowfence``), global route of
       the placed design without the tree, stock margins
     - RTL ``2630111``
     - global route
     - -
     - -
     - -
     - 308, 1,388 and 960
     - -
     - -
     - -
   * - reworked flow to global routing (``route_closure1``), stopped in hold repair
     - RTL ``94c9026``, flow ``cda9fee``
     - global route with its repair, stopped in hold repair
     - -0.03 at global route after repair (-415.0 before)
     - -
     - -124.8 at FF, not repairable at that endpoint; 4,687 hold buffers at the tree
     - 646 (M5 382)
     - -
     - -
     - -
   * - grid trials (``trial_grid``, ``trial_gridnarrow``), global route of the placed design of
       ``route_closure1`` without the tree, stock margins
     - RTL ``94c9026``
     - global route
     - -
     - -
     - -
     - 440 and 318
     - -
     - -
     - -
   * - reworked flow to GDS with the narrowed grid (``closure2``), and sign-off of its final database
     - RTL ``94c9026``, flow ``0ca5c20``
     - final database and GDS of ``base``; the repair after routing stopped (EST-0104)
     - -90.4 at SS by sign-off (-19.8 at global route after repair)
     - -7,735
     - -38.7 at FF, 13 endpoints; about 1,980 hold buffers at the tree, 662 at global route
     - 414 (M5 226)
     - 20,488 router violations after two iterations; 15 failed rules, 1,042 LVS shorts
     - -
     - -
   * - remap ECO trials (``eco_remap_trial``) on the clock tree database of ``route_closure1``
     - RTL ``94c9026`` with a trial patch, then ``eco/remap.patch``
     - ECO logic, placement and repair, not routed
     - +1.1 (trial patch)
     - -
     - -5.3 (trial patch)
     - -
     - -
     - 8.74% of placed cells changed (trial patch), 5.2% before repair (remap patch)
     - -
   * - hand-off views (``views_closure3``) of the clock tree and final databases of ``closure3``
     - RTL ``94c9026``, flow ``d32dca6``
     - views and their check; placement estimates, then OpenROAD's extraction of the final database
     - -7.5 and -50.4 at SS (functional SDC read back on the netlist)
     - -
     - -
     - -
     - -
     - -
     - -
   * - remap ECO fitted to the limit (``eco_fit``) on the final database of ``closure3``
     - RTL ``94c9026`` with ``eco/remap.patch``, script ``3e1b382`` to ``228a6ee``
     - ECO logic, placement, repair and incremental global route (``80c895c``); detailed route stopped, not routed
     - -50.4 (the start's; ``rsp_rdata[4]`` -5.0, changed nets with placement estimates)
     - -
     - -8.0 at FF, 21 endpoints (the start's)
     - congestion left (GRT-0115)
     - -
     - 2.95% of placed cells changed (3,733 of 126,655), 2 registers not equivalent (``rsp_rdata[2]``, ``[5]``); with ``228a6ee`` equivalent on the clock tree database (4.10% there), not run on the final database
     - -
   * - cell padding and four router iterations (``closure3``), and sign-off of its final database
     - RTL ``94c9026``, flow ``d32dca6``
     - final database and GDS of ``base``; the repair after routing stopped (DRT-1231)
     - -50.4 at SS by sign-off (-2.1 at global route after repair)
     - -2,251
     - -8.0 at FF, 21 endpoints; 4,675 hold buffers at the tree, 553 at global route
     - 0 (M6 margin 10%, clock rule off)
     - 795 router violations after four iterations (716 by sign-off); 10 failed rules, 69 LVS shorts
     - 127,947 placed
     - 21,478
   * - late and early timing models (``views_fix``) of the final database of ``closure3``
     - RTL ``94c9026``, flow ``d32dca6``, views ``ae6ed8d``
     - every view with the sign-off SPEF; the model check passes (outputs within 3.3 ps)
     - -50.4 at SS (functional SDC read back on the netlist)
     - -
     - -
     - -
     - -
     - -
     - -
   * - clock buffers spread, router to its limit (``closure4``), from the placed database of ``closure3``
     - RTL ``94c9026``, flow ``3950df6`` (branch ``closure4``)
     - final database of ``base``; sign-off without its routing check's verdict
     - -59.7 at SS by sign-off (-1.3 at global route after repair)
     - -2,735
     - -7.1 at FF, 9 endpoints; 4,761 hold buffers at the tree
     - 0 (M6 margin 10%, clock rule on the 20 trunk nets)
     - 0 router violations after eight iterations; LVS clean, DRC fails M7.W.3 alone (222 markers)
     - -
     - -
   * - wider macro straps to global route (``closure5``)
     - RTL ``94c9026``, flow ``50c81d3``
     - global route with repair, 2 threads
     - +0.2 at global route after repair
     - -
     - -20.2 at FF, 1 endpoint
     - 214 (M4 132, M6 72), beside bank 3
     - -
     - -
     - -
   * - from an empty build folder, wider macro straps, repair margins at global route (``closure6``)
     - RTL ``94c9026``, flow ``73149b6``
     - final database of ``base``; sign-off without its routing check's verdict
     - -19.5 at SS by sign-off, 5 endpoints (-10.0 at global route after repair)
     - -43
     - -6.3 at FF, 14 endpoints; 1,227 hold buffers at the tree, 692 at global route
     - 214 (M4 132, M6 72), beside bank 3; M6 margin 10%
     - 0 router violations after eight iterations; LVS and DRC clean
     - -
     - -
   * - leaf clock nets split at 20 um (``closure6_split``), from the placed database of ``closure6``
     - RTL ``94c9026``, flow ``1d49850`` (branch ``clock-split``)
     - global route with repair; tree at 4 threads, global route at 2
     - +14.8 at global route after repair
     - -
     - +2.6 at FF; 2,216 hold buffers at the tree, 714 at global route
     - 20 (M6 13, M4 5)
     - -
     - -
     - -
   * - leaf clock nets split at 20 um, threshold-voltage swaps after routing (``closure7``)
     - RTL ``94c9026``, flow ``581a6a3``, swaps ``60bfd1c``
     - final database of ``repaired``; whole sign-off with ``--record``
     - +22.4 at SS by sign-off after the swaps (-5.1 before them; +14.8 at global route after repair)
     - 0
     - -1.7 at FF, 2 endpoints; 2,216 hold buffers at the tree, 714 at global route
     - 20 (M6 13, M4 5); M6 margin 10%
     - 0 router violations after eight iterations; routing, LVS and DRC pass
     - 136,375
     - 22,519
   * - the swaps reaching registers (``closure7``, variant ``repaired2``), from the routed database of ``base``
     - RTL ``94c9026``, flow ``581a6a3``, swaps ``bc70da9``
     - final database of ``repaired2``; sign-off of slack, electrical and lvs only
     - +22.4 at SS by sign-off
     - 0
     - +7.2 at FF
     - 20 (M6 13, M4 5); M6 margin 10%
     - LVS passes; no wire changed
     - -
     - -
   * - second slew pass after the hold repair at global route (``closure8``), from an empty build folder
     - RTL ``94c9026``, flow ``f6cb60e``
     - final database of ``base``; no sign-off of it
     - +19.6 at SS by the stage's estimate after repair (+14.8 before the second pass)
     - 0
     - +2.6 at FF by the estimate; 2,216 hold buffers at the tree, 714 at global route
     - 20 (M6 13, M4 5); M6 margin 10%
     - 0 router violations after nine iterations
     - 136,399 after global route
     - -
   * - repair after routing of ``closure8`` with the clock buffer swap for hold (``repaired``, commit
       ``03bc2cd``), judged by the whole sign-off at ``77c0f6a`` (``runs/closure8.rst``)
     - RTL ``94c9026``
     - SIGNOFF PASS
     - +23.5 at SS
     - 0
     - +2.8 at FF (-0.9 before the clock buffer swap)
     - 20 (M6 13, M4 5); M6 margin 10%
     - routing, LVS and DRC pass
     - 136,399
     - 22,526
   * - remap ECO on the repaired database of ``closure8`` (``eco``)
     - patched RTL
     - first detailed routing iteration, stopped
     - -39.5 at SS before routing, by estimates
     - -
     - -3.9 at FF before routing
     - congested global route (GRT-0115)
     - 209,416 router violations after one iteration, 20% more wire than ``base``
     - 3.30% of placed cells changed
     - -
   * - hand-off views of the signed-off frozen design (``views_closure8``)
     - RTL ``94c9026``
     - views of the repaired database of ``closure8``; models within 3.1 ps at SS and 4.3 ps at FF
     - +23.5 at SS by the written SDC
     - -
     - -
     - -
     - -
     - -
     - -
   * - the mended RTL from an empty build folder with the flow of ``closure8`` (``closure9``,
       ``runs/closure9.rst``)
     - RTL ``82352c6``
     - global routing with its repair; stopped ahead of detailed routing
     - -51.9 at SS by the stage's estimate after repair (+28.0 before the second slew pass)
     - -
     - -15.2 at FF at two scan inputs of the save mover after the hold repair (DR-25)
     - 9 (M6 6, M4 3); M6 margin 10%
     - -
     - -
     - -
   * - global routing again with the flow's new ending, from ``closure9``'s clock tree (``closure10``,
       ``runs/closure10.rst``)
     - RTL ``82352c6``
     - global routing with its repair; detailed routing stopped in its third iteration, as one net
       of the repaired global routes stood 53% over the slew limit (490.9 ps at SS)
     - +37.6 at SS by the stage's estimate after repair (-51.9 before its last setup repair)
     - -
     - +4.6 at FF by the stage's estimate, after delay cells at three scan inputs (DR-25)
     - 9 (M6 6, M4 3); M6 margin 10%
     - -
     - -
     - -
   * - global routing again with the third slew pass, the hold repair capped and the delay cells
       last, from ``closure9``'s clock tree (``closure11``, ``runs/closure11.rst``)
     - RTL ``82352c6``
     - global routing with its repair, recorded; detailed routing started and stopped with the
       working session
     - +50.2 at SS by the stage's estimate after repair, no slew or capacitance miss
     - -
     - +2.6 at FF by the stage's estimate, after delay cells at four scan inputs (DR-25)
     - 9; M6 margin 10%
     - -
     - -
     - -
   * - the mended RTL from an empty build folder with the flow of ``closure11``, routed
       (``closure12``, ``runs/closure12.rst``)
     - RTL ``82352c6``
     - detailed routing with no violation after eight iterations, final database; one repair
       round routed without violation, which read -325.0 ps of setup and was not signed off
     - +6.1 at SS on the routed database by the flow's extraction (+50.2 at global route)
     - -
     - -28.3 at FF at 85 endpoints on the routed database, -15.0 at slot 75 of the save mover after
       the swaps (DR-25); 44 slew misses on one scan enable net
     - 9; M6 margin 10%
     - 0 after detailed routing
     - -
     - -
   * - the RTL with the four mends from an empty build folder (``closure13``, ``runs/closure13.rst``)
     - RTL ``0a3def8``
     - global routing with its repair, recorded; detailed routing started (66,101 violations after
       its first iteration) and stopped with the working session
     - +32.4 at SS by the stage's estimate after repair, no slew or capacitance miss
     - -
     - +0.9 at FF by the stage's estimate
     - 0
     - -
     - -
     - -
