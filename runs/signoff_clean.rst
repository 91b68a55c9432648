Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit ``e3ab8bd``, with an empty build folder (run
``route_clean``), ended with ``signoff run signoff/bernina_cse.toml`` on its final database and the
project's own checks. The command ran every check of the configuration in both modes (``func`` and
``shift``) at SS, TT and FF with parasitics extracted from the routed database. It took 78
minutes, from 11:53 to 13:11, on 15 cores. The figures below are from its ``report.json``
(``build/signoff/full``).

Verdict: ``SIGNOFF FAIL``, 19 checks passed; failed: routing, clocks, record; open (failing, with
a row in ``signoff/pending``): rtl, ir, drc, lvs, slack, electrical; not applicable: lock (the
clone has no locked copies beside it), frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults. The rows for routing, clocks and record were added after this run, so the same
results now count as open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - design, bench, coverage, mutants, goals
     - pass
     - lines 99.8%, branches 99.0%, mutants 96.7% (control 95.0%)
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist
   * - size, structure, equiv, crossings
     - pass
     - 116,247 cells after synthesis, 29,946 registers; equiv compared with ``scan_en`` at 0
   * - placement, macros, grid, parasitics, corners, power
     - pass
     - 140,123 placed cells, utilization 52.2%, power 193.4 mW (macros 156.7 mW)
   * - sdc, constrained, exceptions
     - pass
     - 121,972 timed endpoints, 2 exceptions that cover no endpoint
   * - rtl
     - open
     - 2 of 29,022 registers differ (``u_regs.first_code[1]`` and ``[2]``, whose partners
       ``line_error_code[2:1]`` synthesis holds constant), 8 macro write enables undecided through
       them. Run ``signoff_first`` had 6,786 of 27,323 registers without a partner; the synthesis
       script now keeps the arrays' names
   * - slack
     - open
     - setup -415.6 ps at func SS (910 endpoints, TNS -119.8 ns), -39.4 ps at TT, met at FF;
       hold -120.1 ps at SS, -127.9 at TT, -132.9 at FF (681 endpoints), the same in shift mode;
       shift setup met by 7.1 ns
   * - electrical
     - open
     - 1,600 pins over the 320 ps slew limit at SS (worst 1.236 ns), 1,071 at TT, 977 at FF
   * - clocks
     - fail
     - clock pin slew at TT 419.4 ps against 60 ps, 81 of 28,601 clock pins over; skew 133.7 ps,
       port skew 46.2 ps; mean arrival at SS 448.9 ps on ``clk`` and 437.8 ps on ``axi_clk``
   * - routing
     - fail
     - 14,928 router violations, 1,662 shorts
   * - drc
     - open
     - 17 rules that stock blocks do not break, 859 markers on 132 of 660 windows
   * - lvs
     - open
     - 832 shorts, VDD to VSS and clock to data nets among them
   * - ir
     - open
     - 7.74% on VDD, 7.03% on VSS (limit 2%), at the staging slice macros ``u_slice4`` and
       ``u_slice6``
   * - record
     - fail
     - the clone had no ``runs/signoff.csv``

Against run ``signoff_first``
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_first``
     - ``signoff_clean``
   * - setup WNS at func SS
     - -591.7 ps, 3,079 endpoints
     - -415.6 ps, 910 endpoints
   * - hold WNS at FF
     - -81.4 ps, 1,234 endpoints
     - -132.9 ps, 681 endpoints
   * - worst AXI input hold at FF
     - -60.9 ps (``s_axi_araddr[2]``)
     - met, the worst by 10.5 ps (``s_axi_arvalid``), from the command's FF slack table; the DR-9
       window no longer applies between ``axi_clk`` and itself
   * - slew pins over at SS
     - 1,930
     - 1,600
   * - router violations, LVS shorts
     - 15,836, 798
     - 14,928, 832
   * - registers without an RTL partner
     - 6,786
     - 2

The worst hold path is now a scan input between units, from ``u_save_ctx/wave_base[31]`` to
``u_save_lists/held_wave[3]``, at every corner. Its capture flop sits on the clock leaf whose pins
miss the clock slew limit (``clknet_2_0_0_u_save_lists/held_clk``, read from the final database).
A slow clock edge there would arrive late and so worsen hold; that is reasoning, and the path itself
was not analysed further.

Project's own checks
--------------------

``make signoff`` ran them on the same final database after the command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-gates``
     - pass: scan shift through all 16 chains (28,601 scan flops, chain 15 on ``axi_clk`` with 101,
       inverted), its fault case fails chains 3 and 7 as intended; four-state simulation of the
       synthesized netlist, 15 control outputs known after reset, its fault case fails on ``irq``
   * - ``make check-four-state-final``
     - pass: 15 control outputs known after reset, 422 core cycles
   * - ``make check-vt-share``
     - pass: SLVT 11.5% of 140,123 cells (limit 32%), utilization 52.2% without filler cells; its
       fault case reads 45.7% and fails as intended
   * - ``make clock-report``
     - see below

The bench figures of the command (``bench``, ``goals``): 1,000 lines per thousand cycles for save
and for restore, no gap between gangs, and a latency of 5 cycles for each.

Clock insertion delay from the clock pins to the register clock pins, in ps, extracted, late at SS
and early at FF (``make clock-report`` on the final database of this run):

.. code-block:: text

   registers  clock        count  slow min slow mean  slow max slow skew fast mean fast skew
   all        clk          28500     423.8     481.2     562.2     138.4     275.2     125.7
   all        axi_clk        101     463.4     464.9     466.6       3.2     242.4       2.6
   port       clk           2314     443.0     486.3     528.7      85.7     282.5      58.6
   port       axi_clk         94     463.4     464.9     466.6       3.2     242.4       2.6
   crossing   clk             59     448.4     450.9     467.0      18.6     256.4      12.7
   crossing   axi_clk        101     463.4     464.9     466.6       3.2     242.4       2.6

The ``axi_clk`` registers reach their clock 14.0 ps after the 59 ``clk`` registers that exchange
data with them at SS, and 14.0 ps before them at FF; the clock tree step had left 10.4 ps with
placement parasitics.
