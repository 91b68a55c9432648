Microarchitecture
=================

The block is one flat level, ``bernina_cse``, built from the units below. Every unit except
``cse_axil_slave`` runs on ``clk``. This chapter gives the connections between units. The behaviour at
the ports is in the interface chapter.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``cse_qdt``
     - Descriptor table (``cse_sram_64x256``), its port arbiter, read-modify-write of register accesses,
       and the flop copy of each queue's enable and gang fields.
   * - ``cse_save_lists``
     - Four banks (``cse_sram_256x64``, instances ``u_bank0`` to ``u_bank3``). Queue q is in bank q mod 4
       at row {q / 4, wave}. Each bank has a round-robin arbiter over its requesters: the register port,
       one read lane of each context, and the save and restore write-back ports.
   * - ``cse_switch_ctx``
     - State of one gang switch. Instance ``u_save_ctx`` for the gang being saved and
       ``u_restore_ctx`` for the gang being restored.
   * - ``cse_drain_ctrl``
     - Gang states, time-slice timers, held requests, live and saved bits, live counts and gang totals,
       the drain-or-save decision, and the save sequencer.
   * - ``cse_resume_arb``
     - Free-slot counters and maps of the 40 units, demand of the candidate gang, the all-or-nothing
       grant, the restore sequencer, slot allocation, and the command formatter with the ``se_cmd``
       egress register.
   * - ``cse_save_mover``
     - Save path with its stage buffer (``u_stage``), the double-buffered line-address table and the
       128-entry address array.
   * - ``cse_restore_mover``
     - Restore path with its stage buffer (``u_stage``), the read-request walker, the wave FIFO and the
       output walker.
   * - ``cse_stage_buffer``
     - Eight ``cse_rf_128x64`` slices (``u_slice0`` to ``u_slice7``), slice k holding bits 64k to
       64k + 63 of each line, and the read register at the macro face.
   * - ``cse_axil_slave``
     - AXI4-Lite slave on ``axi_clk``. One transaction at a time.
   * - ``cse_regs``
     - Register file on ``clk``, the error record and the interrupt.

Conventions
-----------

A request port is a valid and ready pair, and a transfer takes place in a cycle with both high.
Responses come back in request order with a valid pulse. Arrays of fields travel as flat vectors, with
element i at bits ``[i*W +: W]``. Port 0 of a context-facing pair belongs to the save context and
port 1 to the restore context. A read lane of ``cse_save_lists`` is numbered port x 4 + bank, and its
row is {q / 4, wave}.

Resets
------

``rst_n`` is registered twice at the top and once more inside each unit, so that every control register
leaves reset at edge 3 and ports count from edge 4, as the interface requires. ``axi_rst_n`` is treated
the same way on ``axi_clk``. Datapath registers qualified by a valid bit take no reset.

The registered copies reach the units two or more edges after the pin, too late to stop a port at
reset entry. The top therefore forms a port enable for each domain, the AND of the reset pin and both
stages of its pipe, and the register of every ready and credit return takes it (``qs_gang_ready`` in
``cse_drain_ctrl``, ``se_sv_credit`` and ``mf_rd_credit`` in the movers, the READY registers of
``cse_axil_slave``). A port stops granting at the first edge that samples its reset low, and the AND
of the three stages keeps it stopped until edge 4 after the release for a reset of any length.
``cse_axil_slave`` is held in reset while its port enable is low, so its VALID registers and its
request to ``cse_regs`` are cleared at that edge too.

The register path crosses between ``axi_clk`` and ``clk`` with a four-phase handshake. The two clocks
are timed together as synchronous clocks, so the crossing has no synchronizer. ``cse_regs`` reports
``core_ready`` once the core domain is out of reset, and the slave holds its READY lines low until
then. In the other direction ``cse_regs`` samples both stages of the AXI reset pipe on ``clk`` and
takes a request only once both have been high at three ``clk`` edges since its own reset.

Late change points
------------------

The unit field of a save-list entry is translated at two points: where loaded entries enter the demand
counters, and where a command's unit is formed ahead of slot allocation and the ``se_cmd`` egress
register. In the frozen design both are the identity. The contexts hold the raw unit, and every
write-back is built from raw fields.
