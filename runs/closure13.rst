Run closure13: the RTL with the four mends, from an empty build folder
======================================================================

The machine was replaced again and the build folder of ``closure12`` was gone, so this run builds
the RTL of commit ``0a3def8`` (design review rows DR-26 to DR-29) from an empty build folder, in a
clean clone: ``make cts`` at 8 threads (``NUM_CORES``) at commit ``0a3def8``, then
``make route-global``, ``make route`` and ``make final`` at commit ``8f4f8c1``, whose flow up to the
final database is that of ``closure12`` (the later commits change the repair after routing, the
ECO's guide check, the bench and documents). The patched RTL of the late remap change was
synthesized beside it (``make eco-source eco-synth``, record ``synth 58469302d52e`` of the ``eco``
variant). Detailed routing ran with a compressed swap in memory (zram, lz4) ahead of the swap files
on disk, a setting of the machine that changes no result.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - ``closure12`` (min)
     - Notes
   * - synthesis
     - 11.0
     - 5.4
     - beside the ECO's synthesis and the bench runs of the mend
   * - floorplan and placement
     - 28.8
     - 13.5
     - global placement 16.6, beside the bench runs
   * - clock tree and repair after it
     - 32.9
     - 39.4
     - 1,027 leaves split with 2,572 buffers (``closure12``: 1,008)
   * - global routing and its repair
     - 140.6
     - 105.5
     - routing 19.5, first slew pass 11.4, setup 68.0, hold to its cap; hook 118.8; beside a
       local run of the test command

The RTL change adds 64 flops and their logic to the drain controller, so placement and everything
after it differ from ``closure12``. The clock tree step's log::

   [INFO FLW-0974] 1027 leaf clock nets wider than 20.0 um split, 2572 buffers added
   [INFO FLW-0983] axi_clk root delayed by 15 stages, 11.3 ps from clk at the crossing registers

Global routing found no overflowing edge (``closure12``: 9). Its repair met every margin but hold's
by the stage's estimate, with no scan input left for a delay cell. From the stage log
(``logs/asap7/bernina_cse/base/5_1_grt.log``)::

   [INFO FLW-0977] global route: setup -160.4 ps at the slow corner (2587 endpoints), hold -41.3 ps at the fast corner (341 endpoints), 353 slew and 1 capacitance misses
   [INFO RSZ-0038] Inserted 685 buffers in 400 nets.
   [INFO RSZ-0032] Inserted 288 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0978] hold repair stopped: RSZ-0060
   [INFO FLW-0977] global route after hold repair: setup 22.1 ps at the slow corner (0 endpoints), hold 0.9 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses
   [INFO FLW-0989] 0 nets over the slew limit after the third slew pass, 0 given a repeater
   [INFO FLW-0987] 0 scan inputs that missed hold given a delay cell
   [INFO FLW-0977] global route repaired: setup 32.4 ps at the slow corner (0 endpoints), hold 0.9 ps at the fast corner (0 endpoints), 0 slew and 0 capacitance misses

Against ``closure12``'s +50.2 ps of setup and +2.6 ps of hold, the stage ends 17.8 ps and 1.7 ps
lower. In ``closure12`` the routed database read 44 ps of setup and 31 ps of hold below the stage's
estimate, so this one is expected to miss both before the repair after routing. The guide check of
the repair round (``flow/check_guides.tcl``) passed on this database in a scratch session, and failed
(FLW-0995, 121,166 nets) on the globally placed database in ``make check-flow-traps``.

Detailed routing
----------------

``make route`` started detailed routing at 02:00 UTC at 14 threads. Its first iteration left
66,101 violations in 56.3 minutes (``closure12``: 64,549 in 23.4), with 11.5 hours of processor time
against 4.6. From the stage log (``logs/asap7/bernina_cse/base/5_2_route.tmp.log``)::

   [INFO DRT-0199]   Number of violations = 66101.
   [INFO DRT-0267] cpu time = 11:29:46, elapsed time = 00:56:15, memory = 45199.75 (MB), peak = 47564.75 (MB)

The router held 44 to 46 GB resident and ran at 10 to 15 cores through the first iteration, with up
to 13 GB in the compressed swap (about 2.5 to 1) and none on disk, so the iteration was not held up
by paging as ``closure12``'s was, and the cause of its longer time was not found. The second
iteration had reached 10% at 03:07 UTC, and the route was still running when this record was
written. It ends with the working session, so this run has no routed database yet.

What is open
------------

Detailed routing, the final database, the repair after routing with the round of commit
``825bf22`` (which has not yet run on a whole design), sign-off at every corner, the late remap ECO
carried onto the repaired database with its sign-off, and the hand-off views. The stage records up
to global routing (``synth 4132f2633d81`` to ``grt b229fe2f9714``) are kept in the build folder and
match the current commit's inputs, so ``make route`` with that folder starts at detailed routing.
