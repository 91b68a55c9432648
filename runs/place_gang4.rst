First placement at GANG_WIDTH 4
===============================

The RTL at ``GANG_WIDTH`` 4 (130,767 cells after synthesis) was taken through detailed placement in
the outline of ``doc/floorplan.rst`` (``make place``, flow variant ``gang4``, 8 threads). The
floorplan check, the failing copy of it and the four traps of the flow then ran on the placed
database, as did ``make report-paths`` and the early sign-off run.

Placement
---------

Scan replacement turned 28,709 flops into ``SDFH`` flops, and stitching put them into 15 chains of
1,907 or 1,908 flops on ``clk`` and one of 101 flops on ``axi_clk``. The placed design has 139,145
instances and 20,509 um2 of cells, which with the macros fills 47.8% of the core. Global placement
took 26 minutes and ended above its congestion target:

.. code-block:: text

   [INFO GPL-0056] Minimum observed routing congestion: 1.0483
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The whole flow from RTL to the placed database took about 68 minutes: synthesis 10, floorplan 7,
global placement 26, repair 11 and detailed placement with its reports and supply checks 15.

The contexts were left without a region. The placer put the save context around (81, 147) um and
the restore context around (125, 147) um, at the top of the bands just below the control units they
load from, rather than in the west and east regions. No timing class points to them, so no region
was set yet.

Timing
------

Setup slack with placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Class
     - WNS slow (ps)
     - TNS slow (ps)
     - Failing
     - WNS fast (ps)
   * - macro outputs
     - 862.4
     - 0
     - 0
     - 875.3
   * - macro inputs
     - 88.0
     - 0
     - 0
     - 514.1
   * - inputs
     - -92.6
     - -104,030
     - 4,822
     - 91.0
   * - outputs
     - 291.7
     - 0
     - 0
     - 427.0
   * - ``clk`` registers
     - -0.9
     - -0.9
     - 1
     - 465.9
   * - ``axi_clk`` registers
     - 613.2
     - 0
     - 0
     - 845.9

Every failing input path starts at ``scan_en`` and ends at a scan enable pin, the worst at
``u_drain_ctrl/in_flight[0][137]$_DFF_P_/SE``. The flow leaves ``scan_en`` free and times it at the
functional period with half the period as its input delay, while sign-off holds it by case analysis
in ``func`` and times it at 10 ns in ``shift``. The scan ports were then given a quarter of the
period, which adds 294 ps to these paths. That change has not yet been through a run.

The worst hold slack before the tree is -94.5 ps, from ``axi_rst_n`` to the first stage of its reset
pipe. The path carries the whole 100 ps edge window of ``axi_clk``, because the early latency acts at
the launch and the late one at the capture even though both are ``axi_clk``. The same holds for
every AXI4-Lite port, so the hold repair after the tree will add about 100 ps of delay on those
inputs, within their 1,050 ps budget.

Checks
------

``make check-floorplan`` passed every item. ``make check-floorplan-fault`` failed as intended on
``tests/cases/floorplan_faults.tcl``:

.. code-block:: text

   FAIL macro_orientation: u_restore_mover/u_stage/u_slice3/u_macro is R0, wanted MY
   FAIL pins: 1 pins misplaced, such as {se_cmd_valid on east M6}
   FAIL scan_chains: chain 15 stops after 47 flops; 28655 of 28709 scan flops on chains

``make check-flow-traps`` stopped on each faulty input:

.. code-block:: text

   [ERROR FLW-0930] .../tests/cases/unmatched_port.sdc: Error: unmatched_port.sdc, 4 constraint warning STA-366
   [ERROR FLW-0932] ports without a delay: irq
   [ERROR FLW-0914] macros u_save_mover/u_stage/u_slice1/u_macro and u_save_mover/u_stage/u_slice0/u_macro overlap
   [ERROR PSM-0069] Check connectivity failed on VDD.

``check_placement`` does not look at fixed macros, and ``check_setup`` passes an output port that
has no delay at all, so those two traps are the flow's own checks (``flow/check_macros.tcl`` and the
port lookup in ``flow/check_constraints.tcl``).

The early sign-off run on this database passed lock, placement (taps), exceptions and constrained,
and failed sdc, because the configuration gives no port limits for the scan ports, the clock ports'
drivers or any port in ``shift`` mode.
With three more port entries in a copy of the configuration (scan ports in ``func``, every port in
``shift`` and the clock drivers), the same early run passed all five checks:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 253 s
   SIGNOFF PARTIAL bernina_cse (not signed off): 5 passed; not run: design, bench, ...
