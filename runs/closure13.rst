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

The RTL change adds 64 flops and their logic to the drain controller, so placement and everything
after it differ from ``closure12``. The clock tree step's log::

   [INFO FLW-0974] 1027 leaf clock nets wider than 20.0 um split, 2572 buffers added
   [INFO FLW-0983] axi_clk root delayed by 15 stages, 11.3 ps from clk at the crossing registers

Global routing with its repair started at 23:38 UTC.
