Clock tree on the placed design, stopped in hold repair
=======================================================

The clock tree was built on the placed database of ``place_base`` (``make cts``, 8 threads), with
clock wires estimated on M5 and the SRAM clock pins hung on the register tree
(``flow/pre_cts.tcl``, ``flow/sram_clocks.tcl``). After the tree, ``flow/post_cts.tcl`` read the
constraints again and repaired setup and then hold at both corners. Setup was repaired in full.
Hold repair was stopped after 14 minutes, 47 minutes into the step, because at its rate it would
have needed more than an hour, so no database was written.

Tree
----

.. code-block:: text

   [INFO FLW-0970] 37 SRAM clock pins taken off the clock ahead of the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 721 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 12361 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 39 delay buffers
   [INFO FLW-0972] 37 SRAM clock pins hung on the register tree

With the SRAMs off the clock, the 721 sinks that the tree builder treats as macros are the clock
gates. They get a tree of their own, and each gated net gets a small tree of two or three levels
below its gate.

Repair
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before repair
     - After repair
   * - setup, worst (ps)
     - -281.1, at a clock gate's enable in ``u_drain_ctrl``
     - +0.5
   * - setup, failing endpoints
     - 642
     - 0
   * - hold, worst (ps)
     - -370.4, at ``u_regs/axi_released[0]``
     - -321.2 when stopped
   * - hold, total (ps)
     - -179,713 over 18,643 endpoints
     - -108,261 when stopped

Setup repair resized 456 cells, inserted 93 buffers and cloned 3 gates. Its misses were enable
paths of clock gates, which stand near the root and see the clock earlier than the registers that
drive their enables. Hold repair inserted 6,096 buffers (1.5% more area) in 3,860 iterations before
it was stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 18643 endpoints with hold violations.
        3860 |       0 |    6096 |            0 |    +1.5% | -321.166 | -108261.211 | u_regs/axi_released[0]$_DFF_P_/D

The same tree was built again in a separate session on the same database with the same commands,
without repair, to read the latencies and the hold misses by class at the slow corner with
placement parasitics. The register latency of ``clk`` spreads from 233 to 508 ps (275 ps of skew),
and that of ``axi_clk`` from -4 to 144 ps, so the ``axi_clk`` registers are clocked about 300 ps
before most ``clk`` registers.

.. list-table::
   :header-rows: 1

   * - Hold misses by class
     - Slow: endpoints
     - Slow: worst (ps)
     - Fast: endpoints
     - Fast: worst (ps)
   * - scan inputs, ``clk``
     - 2,926
     - -76.5
     - 8,504
     - -62.5
   * - other ``clk`` to ``clk``
     - 1,062
     - -52.7
     - 1,213
     - -45.9
   * - SRAM inputs
     - 230
     - -51.3
     - 911
     - -69.8
   * - ``axi_clk`` to ``clk``
     - 58
     - -370.4
     - 58
     - -273.9
   * - ``axi_clk`` to ``axi_clk``
     - 62
     - -97.3
     - 101
     - -107.5

The worst paths run from ``axi_clk`` registers to ``clk`` registers in ``u_regs``. The tree builder
balances each clock on its own, and the ``axi_clk`` tree, with 101 sinks, is far shorter than the
``clk`` tree. The plan balances ``axi_clk`` to ``clk`` at the registers that cross between them, and
that step is missing from the flow. Within ``clk`` the 275 ps of skew between registers is the
likely cause of most scan and data misses. Its source (the separate tree of the 721 clock gates,
the balancing buffers or the SRAM loads on register leaves) was not analysed. Within ``axi_clk`` the misses are the 100 ps edge window, as in ``place_gang4.rst``.

Open
----

- The ``axi_clk`` tree must be balanced to ``clk`` and the skew of ``clk`` brought down before hold
  repair, and the hold repair run again to the end.
- The trunk down the centre channel is the tree builder's own, not one built by hand.
- The step wrote no database, so the figures above come from the separate session, and clock slew
  was not read.
