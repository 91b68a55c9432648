First whole sign-off run
========================

``signoff run signoff/bernina_cse.toml -j 10 --record`` judged the final database of run
``route_first`` (RTL at ``2630111``, flow at commit ``4069632``): the clocked database of
``cts_balance``, global routing with 426 overflowing routing cells, two iterations of detailed
routing that left 15,836 violations, filler cells, the flow's final report and the GDS. No timing
repair ran after the clock tree step. The project's own checks ran on the same database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, mutants
     - pass
     - as in CI
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist
   * - size, structure, equiv, crossings
     - pass
     - equiv compared with ``scan_en`` at 0
   * - placement, macros, grid, parasitics, corners, power
     - pass
     - power 193.5 mW (runs/signoff.csv)
   * - rtl
     - fail
     - 6,786 of 27,323 registers do not pair with the RTL (register arrays widened by synthesis),
       two outputs follow from them, and 8 macro write enables were left undecided
   * - routing
     - not read
     - see below
   * - lvs
     - fail
     - 798 shorts, among them VDD to VSS and clock nets to data nets
   * - drc
     - fail
     - 15 rules that stock blocks do not break, on 132 of the 660 windows (M6.W.2 303 markers, M4.S.2
       198, M4.AUX.3 184, M4.S.1 160 and others)
   * - ir
     - fail
     - 7.72% on VDD and 7.03% on VSS (limit 2%), at the staging slice macros ``u_slice4`` and
       ``u_slice6`` of the save mover
   * - slack
     - fail
     - setup -591.7 ps at SS (3,079 endpoints), hold -81.4 ps at FF (1,234 endpoints)
   * - electrical
     - fail
     - 1,930 pins over the 320 ps slew limit at SS (worst 1.256 ns), 3 over capacitance
   * - clocks, sdc, constrained, exceptions, goals, record
     - not read
     - see below

The run went on for more than 90 minutes after the lines above were printed, and it wrote
``runs/signoff.csv``, so it reached its end. Its report and the lines for routing, clocks, sdc,
constrained, exceptions, goals and record were lost with the machine before they were read. Those
checks are therefore counted as not run in this record; the run ``signoff_clean`` judges them.

Timing
------

Setup misses at SS come from nets that the router lengthened and that no repair has seen since
the clock tree. The worst path, from ``u_resume_arb/write_count[0]`` to
``u_restore_ctx/need_read[28]``, has a NAND3x1 driving 36.6 fF at 609 ps of slew and a BUFx2
driving 67.3 fF:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        2   36.5527    0.6089    0.2392    0.8173 ^ u_resume_arb/_21234_/Y (NAND3x1_ASAP7_75t_R)
        3   67.3313    0.3308    0.0631    1.2775 v place19877/Y (BUFx2_ASAP7_75t_L)
        8    7.1884    0.3147    0.5232    1.8007 ^ u_restore_ctx/_18880_/Y (NAND2x1_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup endpoints missed
     - Hold WNS (ps)
     - Hold endpoints missed
   * - func SS
     - -591.7
     - 3,079 (TNS -234.5 ns)
     - -57.9
     - 218
   * - func TT
     - -152.2
     - 88
     - -71.0
     - 535
   * - func FF
     - met
     - 0
     - -81.4
     - 1,234
   * - shift SS, TT, FF
     - met
     - 0
     - -57.9, -71.0, -81.4
     - 218, 535, 1,234

The worst hold path at every corner is a scan path inside one register array
(``u_drain_ctrl/live[1][103]`` to the scan input of ``live[0][487]``). The scan input is timed in
both modes, so the functional mode shows the same hold misses as scan shift.

The hold misses at the AXI inputs (-60.9 ps at FF at ``s_axi_araddr[2]``) come from the window
of design review row DR-9, which the SDC carries as early and late source latency of ``axi_clk``.
That latency also applies between ``axi_clk`` and itself, so a path from an AXI input to an
``axi_clk`` register is launched 50 ps early and captured 50 ps late. Repair after the tree did not
mend these paths. Carrying the window between the two clocks only would remove this pessimism.

IR drop
-------

The drop is computed with every M9 strap as a pin and ideal supplies there. The worst drop lies at
staging slice macros inside the bands, where M8 has no straps (they lie in the gaps between the
bands, to keep the via stacks off the M6 crossings), so the current reaches the macros' M4 pins
over the M5 straps alone. That is the likely cause, and it was not analysed further.

Clock tree and own checks
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-gates`` (scan shift through all 16 chains on the final database, four-state
       simulation of the synthesized netlist, each with its failing case)
     - pass; 28,601 scan flops, chain 15 on ``axi_clk`` with 101
   * - ``make check-four-state-final``
     - pass; 15 control outputs known after reset, 422 core cycles
   * - ``make check-vt-share``
     - pass; SLVT 10.4% of 141,063 cells, utilization 52.3% without filler cells
   * - ``make clock-report``
     - ``clk`` insertion 410.9 to 570.0 ps at SS (skew 159.1 ps), 79.6 ps among the 2,318 port
       registers; ``axi_clk`` registers at a mean of 441.0 ps, 10.2 ps ahead of the 59 ``clk``
       registers that they exchange data with
   * - ``make remap-points``
     - setup slack 997.5 ps into ``demand_unit`` and 81.0 ps into the command's unit register

The fault case of the scan shift check did not at first find its chains on the routed database,
because repair had put hold delay cells (HB) on the chains and the case followed only buffers. It
now follows both, and fails as intended.

Open
----

- Timing repair on the routed database (``make eco``), for the setup, hold and slew misses.
- Routing: the 15,836 violations and the 798 shorts that LVS finds, after two iterations of the
  router on a global route that kept 426 overflowing routing cells over the datapath bands (design
  review row DR-10). More room there needs the floorplan again.
- IR drop: M8 over the bands, or wider M5 straps there.
- The DR-9 window between the two clocks only, in place of the source latency of ``axi_clk``.
- Synthesis with ``flow/synth.tcl`` (memories mapped word by word, for the rtl check). A trial of it
  through the clock tree step, in a variant of its own at 6 placement threads, needed 19,019 hold
  buffers against 10,289 here, and left the same AXI input endpoint at -59.9 ps. Its routing and
  timing are not known.
