Whole flow from a clean checkout
================================

``make signoff`` ran in a fresh clone of commit ``e3ab8bd`` with an empty build folder: synthesis
with ``flow/synth.tcl`` (memories mapped word by word), floorplan with scan replacement, placement
with the chains stitched by location, the clock tree with ``axi_clk`` balanced and repair after it,
global and detailed routing, filler cells, the final report and the GDS, then ``signoff run`` and
the project's own checks on the final database. The RTL is the frozen one (``2630111``). The run
used 8 threads up to the clock tree and 14 for routing and the final steps, on a machine of 15
cores and 48 GB with 32 GB of swap. Against run ``route_first`` it changes three things: the
synthesis script, the DR-9 window carried between the two clocks only, and every stage run again
in one go.

Stage times
-----------

From the flow's logs of this run (``build/flow/logs/asap7/bernina_cse/base``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Notes
   * - synthesis
     - 4.5
     - 29,946 flops
   * - floorplan, macros, taps, grid
     - 1.5
     - 28,601 flops replaced by scan flops
   * - global placement
     - 8.6
     - 16 chains stitched by location (15 of 1,900 flops on ``clk``, one of 101 on ``axi_clk``)
   * - repair and detailed placement
     - 4.5
     -
   * - clock tree and repair after it
     - 26.6
     - ``axi_clk`` root delayed by 15 stages, 10.4 ps from ``clk`` at the 160 crossing registers;
       setup repair 6.3 min (1,244 endpoints, 41 buffers, 243 resized), hold repair 16.8 min
       (18,830 hold buffers, +6.4% area, some endpoints left within the 10 ps margin, RSZ-0064)
   * - global routing
     - 15.3
     - 455 overflowing routing cells kept (``-allow_congestion``), 1,904,754 um
   * - detailed routing
     - 56.1
     - two iterations: 75,773 violations after the first, 16,455 after the second; peak 49 GB
   * - filler, final report, GDS
     - 8.0
     -

The whole flow took 2 h 5 min, from 09:48 to 11:53.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2             1301334        500559           38.47%             2 /  0 / 21
   M3             1827343        845318           46.26%             0 /  0 /  0
   M4             1412275        502392           35.57%             2 /  0 / 32
   M5             1438313        422945           29.41%             0 /  5 / 189
   M6             1488450        398161           26.75%             3 /  0 / 124
   M7             1151004         74390            6.46%             0 /  3 / 89
   ---------------------------------------------------------------------------------------
   Total          8618719       2743765           31.83%             7 /  8 / 455

The overflow is that of ``route_first`` (426) within 7%, over the same datapath bands (design
review row DR-10), although hold repair put in 8,541 more buffers than in that run. A trial of the
synthesis script through the clock tree had needed 19,019, so the rise follows the new netlist; why
it needs more was not analysed.

Clock slew at the save-list holding registers
---------------------------------------------

The clocks check of run ``signoff_clean`` found 81 of 28,601 clock pins over the 60 ps slew limit at
TT, the worst on ``u_save_lists/held_wave[0]``. A timing session on this run's final database and
SPEF (the flow's fast corner) shows the leaf ``clknet_2_0_0_u_save_lists/held_clk``: a BUFx24 at
(92, 160) drives 15 pins, 50.5 fF, with 11.4 ps of slew at its output, and the wire to the four
``held_wave`` flops at (65 to 68, 148 to 149) adds 121.9 ps of delay and reaches them at 405.3 ps of
slew. The distance is about 30 um, so the wire is far more resistive than a direct route. The route
of that net has not been examined yet.
