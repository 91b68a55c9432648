Placement of the committed control core with context fences
===========================================================

The RTL with the committed control core (``GANG_WIDTH`` 4, its default, flow variant ``base``) was
taken through detailed placement with 8 threads (``make synth floorplan place``). The switch
contexts were fenced for global placement (``flow/context_regions.tcl``), and the scan ports had a
quarter of the clock period as their budget. The flow took 36 minutes from the RTL to the placed
database: synthesis 10, floorplan 3, global placement 15, repair 2 and detailed placement with its
supply checks 5. The same steps took 68 minutes at ``gang4``.

Cells
-----

Synthesis gave 117,196 cells, 13,571 fewer than the last synthesis at ``gang4``. Width 4 is still
the lowest that the plan accepts and the one nearest 48,000 cells, so it stays. The count remains
above the ceiling of 96,000 cells in the limits.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``gang4``
     - ``base``
   * - ``u_drain_ctrl``
     - 36,802
     - 33,135
   * - ``u_save_mover``
     - 24,518
     - 24,714
   * - ``u_resume_arb``
     - 17,231
     - 16,069
   * - ``u_save_ctx``
     - 13,074
     - 13,116
   * - ``u_restore_ctx``
     - 13,043
     - 12,939
   * - ``u_restore_mover``
     - 5,777
     - 5,788
   * - ``u_regs``
     - 9,090
     - 4,256
   * - ``u_save_lists``
     - 4,759
     - 3,670
   * - ``u_qdt``
     - 5,973
     - 3,009
   * - ``u_axil_slave``
     - 476
     - 476
   * - top level
     - 24
     - 24
   * - total
     - 130,767
     - 117,196

Placement
---------

Each fence took its whole context, and global placement again ended above its congestion target:

.. code-block:: text

   [INFO FLW-0961] save_context: 11004 cells, 1731 um2, fenced in (11.88 71.13) to (62.05 157.53)
   [INFO FLW-0961] restore_context: 12207 cells, 2026 um2, fenced in (149.52 56.55) to (199.69 157.53)
   [INFO GPL-1012] Total routability artificial inflation: 965.76 (+4.83%)
   [INFO GPL-0056] Minimum observed routing congestion: 1.1640

The placed design has 127,225 instances, of which 115,732 are logic cells (12.1% SLVT), and
19,577 um2 of cell area, which with the macros fills 46.3% of the core. Legalization moved cells by
0.2 um on average and 19 um at most.
``make report-regions`` gives the use of each region, macros included:

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Use
     - Largest units (um2)
   * - west of the bands
     - 11,628
     - 4,144
     - 35.6%
     - save context 1,684, drain controller 1,572
   * - bands and channels
     - 10,673
     - 2,080
     - 61.6%
     - drain controller 1,259, restore mover 298
   * - east of the bands
     - 11,629
     - 3,795
     - 32.6%
     - restore context 1,986, drain controller 547
   * - north
     - 27,474
     - 9,558
     - 50.7%
     - save mover 4,887, resume arbiter 1,897, drain controller 1,499

99.6% of the save context and 99.7% of the restore context lie in their regions. At ``gang4``
without fences the restore context had 1,181 um2 in the band channels and the save context only
1,043 um2 west of the bands. With the contexts out of the channels, the placer filled them with
part of the drain controller instead, and moved most of the save mover north of the bands, so the
cell area in the band channels is the same as before. The estimated congestion rose from 1.048 to
1.164, and the placer's inflation from 1.7% to 4.8%. Global routing is the measure of whether the
fences cost routing, and the fences stay until it has been read.

``runs/place_base.png`` shows the placed design (``make layout-png``), with the macros in blue, the
save context in green, the restore context in violet and every other cell in red, each shade by
the cell area in bins of 2.6 um.

Timing
------

Setup slack with placement parasitics and ideal clocks (``make report-paths``), in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - ``gang4`` slow
     - ``base`` slow
     - ``base`` fast
   * - macro outputs
     - 862.4
     - 787.5
     - 831.4
   * - macro inputs
     - 88.0
     - 71.8
     - 489.6
   * - inputs
     - -92.6
     - 166.7
     - 403.1
   * - outputs
     - 291.7
     - 374.3
     - 489.8
   * - ``clk`` registers
     - -0.9
     - 10.5
     - 487.0
   * - ``axi_clk`` registers
     - 613.2
     - 611.8
     - 857.2

No setup path fails. The scan ports' quarter period cleared the inputs. The worst hold slack
before the tree is -95.1 ps, on the AXI4-Lite inputs, for the reason given in ``place_gang4.rst``.

Checks
------

``make check-floorplan`` passed every item on ``3_place.odb``, and on ``3_3_place_gp.odb`` with the
cells' keep-out skipped. ``make check-floorplan-fault`` failed as intended on the global placement,
now also on the moved context:

.. code-block:: text

   FAIL context_regions: u_restore_ctx 0.0% in the east region, wanted 90% at least

``make check-flow-traps`` stopped on all four faulty inputs, the macro and supply traps now on the
floorplan. The early sign-off run on ``3_3_place_gp.odb`` passed in 3.5 minutes:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 31 s
           note: only taps were judged, by the rows and by the 114966 of 117019 cells that lie on one
   PASS  sdc          21 of 21 items passed, 212 s
   SIGNOFF PARTIAL bernina_cse (not signed off): 5 passed; not run: design, bench, ...

Continuous integration now ends at global placement, which took 29 minutes from the RTL in this
run. Not run on this database: the scan shift and four-state checks, and any routing. The tap rule
was judged at global placement on the cells that lie on a row, and on the legalized cells only by
the flow's own ``check_placement``.
