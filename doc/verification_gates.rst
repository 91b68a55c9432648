Gate-level checks
=================

Two short simulations of the netlist stand beside the sign-off command. The scan shift check flushes
a pattern through each of the 16 scan chains of the placed design. The four-state check runs the
synthesized netlist out of reset with the kit's cell models and requires every control output to be
0 or 1. Each check has a faulty input under ``tests/cases/`` on which it must fail, and a make target
that expects that failure.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Expected result
   * - ``check-scan-shift``
     - ``scripts/scan_shift.tcl``
     - ``SCAN_ODB``, by default ``3_place.odb``
     - pass
   * - ``check-scan-shift-fault``
     - ``scripts/scan_shift.tcl``
     - ``SCAN_ODB`` with ``tests/cases/scan_chain_faults.tcl``
     - fail on chains 3 and 7 alone
   * - ``check-four-state``
     - ``scripts/xcheck.tcl``
     - ``FOUR_STATE_NETLIST``, by default ``1_2_yosys.v``
     - pass
   * - ``check-four-state-final``
     - ``scripts/xcheck.tcl``
     - ``FINAL_ODB``, by default ``6_final.odb``
     - pass
   * - ``check-four-state-fault``
     - ``scripts/xcheck.tcl``
     - ``FOUR_STATE_NETLIST`` after ``tests/cases/reset_loss.tcl``
     - fail on ``irq`` alone
   * - ``check-vt-share``
     - ``scripts/vt_share.tcl``
     - ``FINAL_ODB``
     - pass, with at most 32% of the standard cells in SLVT
   * - ``check-vt-share-fault``
     - ``scripts/vt_share.tcl``
     - ``FINAL_ODB`` after ``tests/cases/slvt_swap.tcl``
     - fail on the SLVT share

The targets are defined in ``flow/checks.mk`` and take ``FLOW_VARIANT`` from the top-level
``Makefile``. ``check-gates`` runs all of them except the one on the final database. Each run works in
``build/simchecks/<variant>/`` and uses at most ``SIM_THREADS`` threads (4). ``SCAN_ODB`` may also
name a later database, such as ``6_final.odb``. Every script prints one
``PASS`` or ``FAIL`` line for each item it judges, ends with a summary line, and exits non-zero on any
failure, including a missing file, a compile error and a run that ends without results. At
``GANG_WIDTH`` 4 (about 129,000 placed cells and 28,700 scan flops) the scan shift check takes about
four minutes, most of it in the Verilator compile, and the four-state run takes about 75 seconds.

The SLVT share counts every standard cell but taps, fill and decap by the flavour in its name, and
fails on a cell of no known flavour. It also prints the utilization of the core, macros included.
``make clock-report`` and ``make remap-points`` are reports, not checks. The first gives the insertion
delay and skew of each clock at all registers, at the registers on data-port paths and at the
registers that cross between ``clk`` and ``axi_clk``. The second gives the setup slack at the two
registers where the late remap change will translate the unit field.

Cell models
-----------

The kit provides Verilog models of its RVT cells only. Both checks write a copy of the kit's model
files for each flavour (R, L and SL) at run time, under their own build folder. No kit file is kept
in the repository. The SRAM macros come from ``rtl/macros/``.

In Icarus the kit models are used whole. Each register output is given 20 ps, so that a register
behind a clock gate or a zero-delay clock tree never takes its neighbour's new value in the same edge.
In Verilator the kit's register primitives without a delay let a chain move by more than one flop in
an edge. In a trial every chain failed, and a chain of 383 flops showed its input after 192 cycles.
With the 20 ps delay the chains passed, but the compile took six times as long. For Verilator the
flip-flops (``DFFH*`` and ``SDFH*``) are therefore replaced by two-state models with nonblocking
assignments. An ``SDFH`` model loads ``~(SE ? SI : D)`` into ``QN``, as the kit's does. The clock gates
and all combinational cells keep the kit models.

Scan shift
----------

The script reads the database and traces each chain back from ``scan_out[i]``. It passes through
buffers and inverters and from each ``SDFH`` flop to the net on its ``SI`` pin, until it meets an input
port. The chain must start at ``scan_in[i]``, and every scan flop of the design must lie on exactly one
chain. The trace gives each chain's length and its parity, which is the number of inversions modulo 2.
Each ``SDFH`` flop inverts, because the kit's scan flops have only ``QN``.

The netlist is then written with ``write_verilog`` and simulated in Verilator with ``scan_en`` at 1,
the resets high and every other input idle, as in the four-state run. Both clocks run at 10 ns in
phase. Each chain gets its own pseudo-random bit stream on ``scan_in[i]`` for its length plus 256
cycles. With L flops and parity
p, ``scan_out[i]`` sampled before rising edge t must equal ``scan_in[i]`` of cycle t - L, inverted when
p is 1, for all 256 cycles from t = L on. A chain that fails is reported with the number of differing
bits and, where one exists, the delay and parity that its output does follow.

The faulty input is made in the database after the trace and before the netlist is written, so the
simulation alone must find it. The 50th flop of chain 3 loses its ``SI`` connection, and the ``SI``
nets of the 10th and 20th flops of chain 7 are swapped, which shortens chain 7 by 10 flops and leaves
a loop of 10 flops beside it.

Four-state run
--------------

The netlist is simulated in Icarus Verilog, in which every register without a reset starts at X. The
clocks run at 2 ns (``clk``) and 4 ns (``axi_clk``), with rising edges together. ``scan_en`` is 0 and
every input is idle.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Idle value
   * - every ``*_valid``, credit input, data, tag and address
     - 0
   * - ``s_axi_bready``, ``s_axi_rready``
     - 1
   * - ``scan_en``, ``scan_in``
     - 0

Both resets are held low for 16 ``clk`` cycles and released together between edges. Edge 1 is the
first rising edge of a clock at which its reset is high. From edge 4 of each domain on, the outputs are
sampled at every falling edge of ``clk`` for 400 ``clk`` cycles. At cycle 300 the register port reads
``ID`` (0x0000) and writes 0 to ``GANG_DRAIN_LIMIT`` (0x0010), its reset value, so that both response
channels are sampled. A response that does not come within 64 ``axi_clk`` cycles is a failure.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - Sampled
   * - ``qs_gang_ready``, ``se_sv_credit``, ``se_rs_valid``, ``se_cmd_valid``, ``mf_wr_valid``,
       ``mf_rq_valid``, ``mf_rd_credit``, ``irq``
     - ``clk``
     - always
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - ``axi_clk``
     - always
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - ``axi_clk``
     - while the matching valid is 1

The faulty input removes the reset of ``irq_status[0]`` in ``cse_regs``. With idle inputs the next
state of that bit is its present state, so ``tests/cases/reset_loss.tcl`` ties its ``D`` to its own
output. ``irq_enable[0]`` resets to 1, so ``irq`` stays unknown.

Not covered
-----------

The scan shift check covers shifting only. It applies no capture cycle, no pattern for faults and no
timing, so hold in shift mode rests on static timing. Both clocks are driven in phase, so a chain that
mixed the two domains would still pass. Its expected lengths come from the same database that is
simulated, so a chain that is well formed but badly ordered or unbalanced passes. Verilator is
two-state, so an open ``SI`` reads as 0 rather than X, and the flip-flop models are the ones described
above, not the kit's.

The four-state run drives idle inputs with one register read and one write. It carries no traffic, and
it releases both resets together, so a reset of one domain alone is left to the testbench on the RTL.
Data outputs and ``scan_out`` are not checked. The gate models are pessimistic, so an X can be
reported that the silicon would resolve, although none was seen at ``GANG_WIDTH`` 4. The final
netlist is checked only by its own target.
