Floorplan trials (trial_base, trial_spread, trial_fence, trial_narrowfence, trial_northmacros)
==============================================================================================

Each trial started from the same synthesized netlist (RTL ``2630111``, commit ``6cf8a66`` of the
flow), ran the floorplan and placement at four threads, and for three of them a global route of the
placed design without the clock tree at the platform's stock margin of 25% on every layer
(``make route-trial``). The arrangements are described in the floorplan document (Band crossings).
The trial settings were given by environment variables that are not committed, and the patches of
the fences and the macro positions are not kept, since none was taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M2, M4, M6)
     - Wire (um)
     - Nets across the outer save slice, band 0 and band 3
   * - ``trial_base``
     - 308 (36, 55, 213)
     - 1,826,785
     - 363 and 830
   * - ``trial_spread``
     - not routed
     - -
     - 231 and 1,085
   * - ``trial_fence``
     - 1,388 (80, 252, 727)
     - 2,346,823
     - -
   * - ``trial_narrowfence``
     - 960 (70, 231, 621)
     - 2,057,515
     - -
   * - ``trial_northmacros``
     - not routed
     - -
     - 431 and 989

The router's own lines for ``trial_base``::

   M2             1302671        517274           39.71%             2 /  0 / 36
   M4             1412275        510962           36.18%             3 /  0 / 55
   M6             1130337        285306           25.24%             3 /  0 / 213
   Total          8261943       2644912           32.01%             8 /  2 / 308

Of the 308 overflowing cells of ``trial_base``, 243 lie over the outer save slices (x 70 to 80 um).
The congestion report names 1,071 drain controller nets among those of its cells. The M6 use over
the slice columns of band 0, summed over the slice height, was 489 of 526 tracks at the outer save
slice and 331 to 380 at the others (``runs/trial_base_M6.png``).

With the control units fenced north of the bands, the overflow moved to the same slice columns at
band 3 and over the save-list banks (``runs/trial_fence_M6.png``, ``runs/trial_narrowfence_M6.png``),
carried by the nets between the contexts, the tables and the drain controller, and the wiring grew
by 13% and 28%. Spreading the slices over the core width let the drain controller into the wider
channels. Moving the north macros to the north edge spread it further into the bands. The
present arrangement was kept for the next whole run, with the overflow allowed, and the budget is
derived in the floorplan document.

Grid trials (trial_grid, trial_gridnarrow)
------------------------------------------

Two later trials took the placed design of run ``route_closure1`` (RTL ``94c9026``, the grid with M8
over the bands), once with its own grid and once with the grid built again with M5 macro straps of
0.216 um instead of 0.504 um, and routed each globally without the tree at stock margins.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M2, M4, M5, M6, M7)
     - Wire (um)
     - Drop at the slices, VDD and VSS (``make grid-drop``)
   * - ``trial_grid``
     - 440 (40, 162, 7, 220, 8)
     - 1,806,532
     - 7.96 and 8.13 mV
   * - ``trial_gridnarrow``
     - 318 (51, 60, 3, 201, 2)
     - 1,801,990
     - 12.13 and 12.15 mV (1.74%)

Without the tree, M5 hardly overflows with either grid, so the 382 M5 cells of ``route_closure1``
came with the tree, its hold buffers and the repair, not from the straps alone. The narrower straps
gave back 122 overflowing cells, most of them on M4 next to the stacks, and are taken into the flow.
The pictures are ``runs/trial_grid_M6.png`` and ``runs/trial_gridnarrow_M6.png``.
