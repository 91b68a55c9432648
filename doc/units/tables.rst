Tables and registers
====================

The descriptor table (``cse_qdt``) and the save-list banks (``cse_save_lists``) hold the state that
software writes and that the switch contexts read. Software reaches both, and the register file
(``cse_regs``), through the AXI4-Lite slave (``cse_axil_slave``). Every unit except the slave runs on
``clk``.

Every SRAM in these units is driven from registers and read into a register at the macro face, so a
request granted in cycle t is held on the macro pins in cycle t + 1, the macro acts at the edge that
ends t + 1, and the data is registered at the edge that ends t + 2. Each unit registers its reset pin
once more, as the microarchitecture chapter describes, and grants nothing while that copy is low.

Rows of flops that load only on an event are clocked through ``cse_clock_gate`` with its test enable
on ``scan_en``: the held register requests, the response words, the read register lanes and the
membership copy of the descriptor table, and the first-error record. Arbiters are round robin. Each
grants the first requester after the one granted last, in the order of the requester numbers, and
starts again from the first when none follows.

Descriptor table
----------------

``cse_qdt`` holds one 256-bit word of ``cse_sram_64x256`` (instance ``u_sram``) for each queue. The
single port is shared by three requesters in round-robin order: the register port and the two context
ports (0 save, 1 restore). The table grants nothing while a register access is pending, from the cycle
after its grant up to the cycle of its decision. A register access therefore holds the port for four
cycles, and a context read waits at most five cycles, behind one register access and the other
context.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_valid``, ``reg_ready``
     - in, out
     - 1, 1
     - Register request. One is in progress at a time, so ``reg_ready`` stays low until the cycle of ``reg_done``.
   * - ``reg_write``, ``reg_queue``, ``reg_word``
     - in
     - 1, 6, 3
     - Read or write of word ``reg_word`` of the descriptor of ``reg_queue``.
   * - ``reg_wdata``, ``reg_wstrb``
     - in
     - 32, 4
     - Write data and byte strobes.
   * - ``reg_done``, ``reg_refused``, ``reg_rdata``
     - out
     - 1, 1, 32
     - One pulse for each register request. ``reg_rdata`` is valid with ``reg_done`` and is 0 for a
       write.
   * - ``ctx_valid``, ``ctx_ready``, ``ctx_queue``
     - in, out, in
     - 2, 2, 12
     - Context reads, port p at ``ctx_queue[p*6 +: 6]``.
   * - ``ctx_rvalid``, ``ctx_rdata``
     - out
     - 2, 512
     - The whole descriptor, port p at ``ctx_rdata[p*256 +: 256]``, in request order. Both halves carry
       the same read register, so the data is valid only with ``ctx_rvalid[p]``.
   * - ``queue_enable``, ``queue_gang``
     - out
     - 64, 256
     - Flop copy of the enable and gang fields of every queue. Reset to 0.
   * - ``gang_idle``
     - in
     - 16
     - Gangs in state idle.
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates.

A register access is a read of the whole word followed, for a write, by a write of the merged word. The
merge replaces the bytes of word ``reg_word`` selected by ``reg_wstrb``. The word is taken as the
register port reads it, with bit 24 of word 3 (enable) taken from ``queue_enable``. A partial write of
word 3 after a core reset therefore leaves the queue disabled unless it writes the enable byte.

The merge is made in the read register, which is clocked by byte lane. An accepted write loads its
strobed lanes from the write data and the lane of bit 24 with the merged enable, the other lanes keep
the word that was read, and the macro writes the read register in the next cycle. The read register
keeps the word from the decision until ``reg_done``, because no read is in flight behind a register
access, so ``reg_rdata`` is selected from it without a register of its own.

In the cycle in which the read data reaches the read register, the write is refused when the queue is
busy (``queue_enable[q]`` and not ``gang_idle`` of its gang) or when the merged word has enable set and
names a gang that is not idle. A refused write changes nothing. An accepted write of word 3 updates
``queue_enable`` and ``queue_gang`` at the same edge as it loads the pin registers. The membership of
the held queue is registered one cycle before the decision, which is exact because only an accepted
write of the register port changes it. ``gang_idle`` is taken in the cycle of the decision.

A context read that is granted between the read and the write of a register access sees the old word.
This is harmless, because an accepted write only ever touches a queue that is not a member of a busy
gang, and the contexts read only members of the gang that they load.

Save-list banks
---------------

``cse_save_lists`` holds four ``cse_sram_256x64`` banks (``u_bank0`` to ``u_bank3``). The entry of
wave w of queue q is in bank q mod 4 at row {q / 4, w}. Each bank has its own pin registers, read
register and round-robin arbiter over five requesters: the register port, read lane b of the save
context, read lane b of the restore context (lanes b and 4 + b), and the two write-back ports when their
queue falls in the bank. Lanes of different banks proceed in the same cycle, so a context reads four
entries a cycle when its lanes hit four banks.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_valid``, ``reg_ready``
     - in, out
     - 1, 1
     - Register request, one at a time.
   * - ``reg_write``, ``reg_queue``, ``reg_wave``, ``reg_word``
     - in
     - 1, 6, 4, 1
     - Read or write of word ``reg_word`` of the entry of wave ``reg_wave`` of ``reg_queue``.
   * - ``reg_wdata``, ``reg_wstrb``
     - in
     - 32, 4
     - Write data and byte strobes.
   * - ``reg_done``, ``reg_refused``, ``reg_rdata``
     - out
     - 1, 1, 32
     - One pulse for each register request.
   * - ``read_valid``, ``read_ready``, ``read_row``
     - in, out, in
     - 8, 8, 64
     - Read lanes, lane l = port x 4 + bank, row at ``read_row[l*8 +: 8]``.
   * - ``read_rvalid``, ``read_rdata``
     - out
     - 8, 512
     - Entry of lane l at ``read_rdata[l*64 +: 64]``, in request order per lane. Lanes b and 4 + b carry
       the same read register.
   * - ``write_valid``, ``write_ready``
     - in, out
     - 2, 2
     - Write-back ports, 0 save offsets, 1 restore slots.
   * - ``write_queue``, ``write_wave``, ``write_data``
     - in
     - 12, 8, 128
     - Queue, wave and whole 64-bit entry of port p.
   * - ``queue_enable``, ``queue_gang``, ``gang_idle``
     - in
     - 64, 256, 16
     - Membership and gang states for the busy rule.
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates.

A register write reads the 64-bit entry, replaces the strobed bytes of the addressed 32-bit word and
writes the whole entry back, because the macro has no write mask. The write is refused when the queue
is busy, tested in the cycle that loads the write into the pin registers. ``gang_idle`` is taken in
that cycle and the membership of the held queue one cycle earlier. The membership copy changes only
through register writes of the descriptor table, and the register file never has an access to both
tables in flight, so the earlier copy is the same.

A write-back that lands on the same entry between the read and the write of a register access would be
overwritten by the register write. No logic guards against this. Write-backs are only issued for
queues of a gang that is not idle, such a queue is busy, and a busy queue refuses the register write.
This holds as long as a gang stays out of idle until its last write-back has been granted, which the
control core must keep.

Register file and AXI4-Lite slave
---------------------------------

``cse_axil_slave`` runs on ``axi_clk`` and serves one transaction at a time. It raises AWREADY and
WREADY together for one cycle after it has seen both AWVALID and WVALID, and ARREADY for one cycle
after ARVALID. A write and a read that wait together are taken in turn. The slave then holds
``req_valid`` with the request until ``rsp_valid`` is seen, drops ``req_valid``, and presents the
response on B or R until it is taken.

``cse_regs`` runs on ``clk`` and has a ``scan_en`` input for its clock gates. It holds ``rsp_valid``
with ``rsp_error`` and ``rsp_rdata`` from the response until ``req_valid`` falls. The two clocks are synchronous, so the handshake signals are
sampled directly. Every handshake signal is held for at least one ``axi_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Slave port
     - Dir
     - Width
     - Description
   * - ``axi_clk``, ``axi_rst_n``
     - in
     - 1, 1
     - AXI clock and the twice-registered AXI reset.
   * - ``port_enable``
     - in
     - 1
     - AND of ``axi_rst_n`` at the pin and both stages of its pipe. The slave is held in reset while it
       is low.
   * - ``core_ready``
     - in
     - 1
     - From ``cse_regs``. High while the core domain is out of reset.
   * - ``s_axi_*``
     -
     -
     - AXI4-Lite channels AW, W, B, AR and R, as at the top.
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``
     - out
     - 1, 1, 16, 32, 4
     - Request to ``cse_regs``, stable while ``req_valid`` is high.
   * - ``rsp_valid``, ``rsp_error``, ``rsp_rdata``
     - in
     - 1, 1, 32
     - Response from ``cse_regs``.

Register reads and writes that name a local register are answered from ``cse_regs`` itself. Status
reads select the word from the flat status vectors into the response register, so a status read is one
``clk`` stage from the vectors. The word is selected by a one-hot decode of the address index in each
status group, and the group is applied last. Descriptor and entry accesses are passed to ``cse_qdt`` and
``cse_save_lists`` as 32-bit words with their strobes, and a refusal there becomes SLVERR.

The register file handles these cases as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a read-only register (``ID``, ``CONFIG``, ``ERROR_CODE``, ``ERROR_INFO``, status)
     - Ignored, OKAY.
   * - Address with bits 1:0 not zero
     - Names no register, SLVERR (read data 0).
   * - Write to ``ERROR_COUNT``
     - Clears the bytes selected by the strobes. Errors of the same cycle are counted after the clear.
   * - Write of ``IRQ_STATUS`` in a cycle with a new event
     - The event wins. An error of that cycle is recorded as the first error.
   * - Several error sources in one cycle
     - Errors of one cycle are all counted. ``ERROR_CODE`` and ``ERROR_INFO`` take the first of them in
       the order gang request, slot-free event, refused gang, save line.

``irq`` is registered from ``IRQ_STATUS`` and ``IRQ_ENABLE``, so it follows a status change by one
cycle.

Resets
~~~~~~

``core_ready`` is the AND of the core port enable of the top (``rst_n`` at the pin and both stages of
its pipe) and the local copy in ``cse_regs``. It rises at edge 3 of the core domain and falls at the
first ``clk`` edge at which ``rst_n`` is sampled low. It is then low at four ``clk`` edges or more, so
the slave always sees it. The slave raises no READY at an edge at which its ``port_enable`` or
``core_ready`` is low.

A core reset alone clears ``cse_regs``, the tables' requests and the membership copy. A transaction that
the slave has accepted and not answered is answered with SLVERR (read data 0) as soon as the slave
sees ``core_ready`` low. The table contents are kept.

An AXI reset alone resets the slave, which forgets its transaction. Its state, every READY, RVALID,
BVALID and ``req_valid`` are reset from the first ``axi_clk`` edge that samples ``axi_rst_n`` low, and
stay so while ``port_enable`` is low. ``cse_regs`` samples the AND of both stages of the pipe on
``clk``, which falls at that same edge. The pin itself is left out, because ``clk`` samples half an
``axi_clk`` cycle after launch and the pin's input delay leaves too little of it. While the AND is
low, ``rsp_valid`` is held low, a response in progress is abandoned, and an access that is being
decoded returns to idle without raising its table request. A table access that is already in flight
runs to its end and its result is dropped. A request is taken only after the AXI reset has been seen
released at three ``clk`` edges since the register block's own reset, so that no request is taken from
the state that the slave and the reset pipe hold at power-up.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Context descriptor read, ``ctx_valid`` and ``ctx_ready`` high in cycle t
     - ``ctx_rvalid`` in t + 3 (``clk``)
   * - Save-list lane read, transfer in cycle t
     - ``read_rvalid`` in t + 3 (``clk``)
   * - Write-back, transfer in cycle t
     - Written at the edge that ends t + 2. A read granted from t + 1 on sees it.
   * - Register access of a table, transfer in cycle t
     - ``reg_done`` in t + 4 (``clk``)
   * - AXI read or write of a local or status register, of ``UNIT_REMAP``, or of an address that names
       no register
     - VALID of the response sampled at the 3rd ``axi_clk`` edge after the address transfer
   * - AXI read or write of a descriptor or entry word that meets no other requester of its table or
       bank
     - VALID of the response sampled at the 5th ``axi_clk`` edge after the address transfer
   * - AXI read or write of a descriptor word that meets a context read
     - VALID of the response sampled at the 6th ``axi_clk`` edge at the latest
   * - AXI read or write of an entry word that meets other requesters of its bank
     - VALID of the response sampled at the 7th ``axi_clk`` edge at the latest

A table access of the register file waits its round-robin turn, so it waits for at most one grant of
each other requester. That is two ``clk`` cycles at the descriptor table, which has three requesters,
and four at a save-list bank, which has five. ``cse_regs`` registers the table's answer on ``clk`` and
the slave samples it on ``axi_clk``, so a wait of one or two ``clk`` cycles moves the response one
``axi_clk`` edge later, and a wait of three or four moves it two edges later.
