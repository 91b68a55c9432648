Run route_closure1: the reworked flow to global routing, stopped in hold repair
===============================================================================

The run built ``base`` from synthesis on commit ``cda9fee`` (RTL ``94c9026``), with the designed
clock tree and leaf-order chains, the power grid with M8 over the bands, and the new repair after
global routing, at 8 threads and 14 for the global route. It was stopped after 14 minutes of hold
repair at global routing that no longer moved the worst endpoint, so it has no routed database and
no sign-off judgement. Stage times: synthesis 7 min, floorplan and placement 15 min, clock tree
10 min, global route 18 min, slew and capacitance repair 16 min, setup repair 23 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_clean``
     - ``route_closure1``
   * - setup before repair at the tree (SS, placement parasitics)
     - not recorded
     - -104.7 ps, 1,837 endpoints, met (+0.6 ps) after repair
   * - hold buffers at the tree
     - 18,830
     - 4,687, hold met with its 10 ps margin at both corners
   * - overflowing routing cells at global route
     - 455 (M5 189, M6 124, M7 89)
     - 646 (M4 66, M5 382, M6 76, M7 122)
   * - wire at global route
     - 1,904,754 um
     - 2,045,336 um
   * - setup at global route, before and after repair
     - not repaired
     - -415.0 ps (3,444 endpoints), then -0.03 ps (1 endpoint)
   * - slew misses at global route
     - not repaired
     - 1,163, then 554 buffers in 300 nets
   * - hold at global route (FF)
     - not repaired
     - -180.8 ps (120 endpoints) before the slew and setup repair, 632 endpoints after it, worst
       -124.8 ps at ``u_save_lists/held_wdata[13]`` (scan input), unchanged over 620 iterations

The router's own lines::

   M4             1412275        515371           36.49%             3 /  1 / 66
   M5             1387476        473703           34.14%             0 /  6 / 382
   M6             1509806        511194           33.86%             4 /  0 / 76
   M7             1144869        127559           11.14%             0 /  3 / 122
   Total          8583143       2997695           34.93%             7 / 10 / 646
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 632 endpoints with hold violations.
          620 |      23 |     184 |            0 |    +0.2% | -124.757 | -124.757 | u_save_lists/held_wdata[13]$_DFF_P_/SI

Overflow on M5 doubled and on M7 rose by a third, while M6 fell. The new grid's 0.504 um M5 straps
over every macro and its stacks over the slices take vertical tracks there, as design review row
DR-20 found, and the clock tree's non-default rule was still taken off 1,461 nets for the router.

The stuck hold endpoint is captured by the save-list holding registers, behind the clock gate
``u_save_lists/u_held_gate``. On the clock tree database with placement parasitics the same path met
hold at FF by 21.4 ps, with the capture clock at 353.9 ps (leaf ``clkbuf_2_0_0_u_save_lists/held_clk``)
and the launch from a drain controller save-order register at 309.9 ps. With the global routes'
parasitics its slack fell by 146 ps. The capture leaf is the one that missed the clock slew limit in
``signoff_clean`` over the congested banks, so a detoured clock leaf is the likely cause. That is
reasoning, since the global route database was not written before the stop. Hold repair adds delay
on the data side only and made no progress on it. The clock nets are routed as any other net
in the congested area, which is the cause to remove first: route the clock nets with their rule on
M5 to M7 ahead of the signals once the grid gives back the vertical tracks.

Not run: detailed routing, the final report, sign-off and the project's own checks. The next run
needs a grid that keeps the M5 and M7 tracks over the slices (DR-20) and the clock leaf of the
save-list holding registers routed with its rule.
