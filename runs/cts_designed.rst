Designed clock tree, chains in leaf order and placed clock gates
================================================================

The clock tree step (``make do-cts``, 4 threads) was run on the placed database of the current
main, on the old floorplan, with the settings of Floorplan and flow, Clock tree and Scan. The
stock tree of the same database (the flow's default clustering and buffers, the SRAM clock pins on
register leaves, chains stitched by location only) is the reference. Run 1 had the designed tree
and the chains in leaf order, with the clock gates left where the tree builder puts them. Run 2
added the placement of the clock gates and is the result of the three commits.

Results
-------

Clock slew and skew are read from ``4_cts.odb`` with placement parasitics and clock wires on M5,
without derates. The skew from ``make clock-report CLOCK_STAGE=4_cts`` uses the platform's mean
clock resistance and the constraints' derates, so it reads higher.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Run 1
     - Run 2
   * - worst clock pin slew at TT (ps)
     - 64.7
     - 42.7
     - 44.3
   * - clock pins over 60 ps and over 45 ps at TT
     - 4 and 57
     - 0 and 0
     - 0 and 0
   * - skew of all registers at SS, M5 estimate (ps)
     - 72.6
     - 74.7
     - 79.8
   * - skew of ``clk`` registers at SS, ``make clock-report`` (ps)
     - 100.3
     - 113.2
     - 109.8
   * - skew of ``clk`` port registers at SS, ``make clock-report`` (ps)
     - 74.2
     - 80.2
     - 84.5
   * - mean ``clk`` insertion delay at SS, ``make clock-report`` (ps)
     - 543.7
     - 532.1
     - 547.4
   * - clock buffers
     - 3,758
     - 3,632
     - 3,684
   * - hops between clock leaves on the chains
     - 21,428
     - 2,559
     - 2,557
   * - setup endpoints before repair
     - 1,244
     - 996
     - 808
   * - worst setup after repair (ps)
     - +0.3
     - +0.1
     - +0.1
   * - hold endpoints before repair
     - 18,551
     - 3,213
     - 3,625
   * - hold buffers inserted
     - 18,830 (+6.4% area)
     - 4,352 (+1.5%)
     - 1,332 (+1.6%)
   * - worst hold after repair (ps)
     - +0.5, within the 10 ps margin at some endpoints (RSZ-0064)
     - +10.0
     - +10.0
   * - step time
     - 38 min 48 s at 8 threads
     - 22 min 44 s at 4 threads
     - 21 min 18 s at 4 threads

.. code-block:: text

   [INFO FLW-0973] 663 of 721 clock gates moved between their enable driver and their registers
   [INFO FLW-0972] 37 SRAM clock pins hung on the register tree through 37 buffers
   [INFO FLW-0952] 16 chains stitched again in leaf order: 21027 hops between leaves before, 2557 after, 0 buffers removed
   [INFO FLW-0983] axi_clk root delayed by 16 stages, 15.0 ps from clk at the crossing registers
   [INFO RSZ-0046] Found 3625 endpoints with hold violations.
       final |       0 |    1332 |            0 |    +1.6% |  10.012 |   0.000 | u_regs/table_wdata[2]$_DFF_P_/D

On the database of run 2, ``make check-floorplan`` passes (with the floorplan check following the
HB delay cells on the chains), and the scan shift simulation passes through all 16 chains
(``make check-scan-shift`` on ``4_cts.odb``).

Diagnosis
---------

The worst clock pins of the stock tree, and of a first trial of the designed one, sat on leaves
that also carried SRAM clock pins. An SRAM clock pin loads 25 fF, and two of them on a leaf of
20 registers gave 92 ps at TT behind a ``BUFx16f``. Each SRAM pin now has a buffer of its own.

Trials without repair isolated the parts. Stitching the chains again on the stock tree took the
hold misses from 11,620 endpoints (9,215 scan inputs) to 2,727 (344). The tree builder moved
every clock gate to the middle of its registers whatever its place before the tree, so a gate
placed by the enable's driver came back to the same place. Held there, the gates took the worst
enable slack from -270.7 to -231.3 ps. The worst enable paths start at
``u_drain_ctrl/free_event[5]`` and pass about 1,150 ps of logic before the gate, which clocks
150 ps ahead of the registers.

Open
----

- Skew misses its 60 ps target and is no better than the stock tree's. The free registers lie
  within 27 ps of each other (1% to 99%), the gated ones within 67 ps: each gated net has its own
  small tree, from one level for 5 registers to three for 43, and the builder balances them only
  at the root. Port registers were 84.5 ps apart at SS by the clock report. The sign-off bound
  of 58.8 ps applies to each register's distance from the mean, which this run's report did not
  print, and sign-off judges it on the routed database.
- Clock slew was judged with placement parasitics only. The route of the new leaves and the
  sign-off figure at TT with extracted parasitics are still to be seen.
- The ``axi_clk`` balancing matched the crossing registers within 15 ps with clock wires on M5,
  while the clock report, at the platform's mean clock resistance, reads 44 ps between them.
