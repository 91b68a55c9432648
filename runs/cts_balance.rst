Clock tree with axi_clk balanced to clk, and hold repaired
==========================================================

This run follows ``cts_base``. The tree is the same: the flow's own ``clock_tree_synthesis`` on the
placed database of ``place_base``, with clock wires estimated on M5 and the SRAM clock pins hung on
the register tree. ``flow/post_cts.tcl`` then delays the ``axi_clk`` root to the ``clk`` registers
that cross between the clocks (``flow/axi_clock_balance.tcl``), repairs setup, and repairs hold with
the HB delay cells, which the platform otherwise bars.

The post-tree steps ran in a session of their own on the tree saved in ``cts_base`` (8 threads), and
the result was written as ``4_1_cts.odb`` and ``4_cts.sdc`` of the ``base`` variant, with the
constraints read again after the balancing. The flow's ``make do-cts`` runs the same hooks in one
session. In this run the constraints were read once before the balancing, so the hold repair of
the ``axi_clk`` inputs used port budgets about 350 ps earlier than those of ``4_cts.sdc``.

Latency
-------

Network latency at the slow corner with placement parasitics, in ps, from the tree walk of
the clock nets (``clk`` gated means behind one of the 721 clock gates).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - ``axi_clk`` registers, before balancing
     - 101
     - 91.9
     - 93.1
     - 94.4
   * - ``axi_clk`` registers, after balancing
     - 101
     - 444.8
     - 445.9
     - 447.3
   * - ``clk`` registers, free
     - 12,361
     - 451.1
     - 469.5
     - 507.9
   * - ``clk`` registers, gated
     - 16,139
     - 411.0
     - 466.9
     - 495.1
   * - ``clk`` clock gates
     - 721
     - 309.4
     - 367.4
     - 402.2
   * - SRAM clock pins
     - 37
     - 465.1
     - 489.7
     - 507.5

.. code-block:: text

   [INFO FLW-0981] crossing registers: 59 on clk at 453.3 ps, 101 on axi_clk at 93.1 ps
   [INFO FLW-0982] 25.0 ps a stage, 6 more stages for 160.5 ps
   [INFO FLW-0983] axi_clk root delayed by 14 stages, -7.4 ps from clk at the crossing registers

The register skew of ``clk`` is about 97 ps (411 to 508 ps), not the 275 ps that ``cts_base``
gave, which counted the clock gates and the tree builder's dummy loads as sinks. The clock gates sit
about 100 ps ahead of the registers, since each drives a small tree of its own.

Repair
------

.. list-table::
   :header-rows: 1

   * - Check
     - After the tree
     - After setup repair
     - After hold repair
   * - setup, worst (ps)
     - -281.1
     - +0.5
     - -3.7
   * - hold, worst (ps)
     - -135.3
     - -
     - -61.5
   * - hold, total (ps)
     - -140,371
     - -
     - -1,325

Setup repair took 1,809 s. All 542 failing endpoints were enables of clock gates, which see the
clock about 100 ps before the registers that drive them; it resized 433 cells (325 of them to a
faster Vt), inserted 91 buffers and cloned one gate. Hold repair took 2,517 s and inserted 10,289
buffers (6.2% more cell area) at 18,640 endpoints, most of them scan inputs next to registers on
another branch of the tree. It stopped with ``RSZ-0064`` at one endpoint:

.. code-block:: text

       final |       0 |   10289 |            0 |    +6.2% | -61.326 | -1325.007 | u_axil_slave/req_addr[1]$_DFFE_PP_/D

Open
----

- Hold and setup misses that remain go to the ECO stage on the routed database.
- The hold buffer count is high. Chains stitched in the order of the clock tree's leaves, rather
  than by location alone, would remove most scan-input misses. That needs placement again.
