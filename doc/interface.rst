Interface
=========

Bernina-CSE saves and restores the wave state of a gang of compute queues on one compute die. This
chapter gives what is seen at the ports and registers of ``bernina_cse``. It is the reference for the
testbench and its scoreboard, so every rule that a check needs is stated here once.

Sizes used throughout: 64 queues, 16 waves per queue, 16 gangs, 40 compute units of 32 wave slots,
512-bit lines (64 bytes), line addresses of 42 bits (byte address = line address x 64). ``GANG_WIDTH``
is the largest number of queues in one gang.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.176 ns (850 MHz). Every port except ``s_axi_*`` is sampled on its rising edge.
   * - ``axi_clk``
     - AXI4-Lite clock, 2.352 ns. Its rising edges coincide with every second rising edge of ``clk``,
       within 50 ps either way at the pins.
   * - ``rst_n``
     - Core reset, active low, synchronous to ``clk``.
   * - ``axi_rst_n``
     - AXI reset, active low, synchronous to ``axi_clk``.

Let edge 1 be the first rising edge of a clock at which its reset is sampled high. Every input of that
domain is counted from edge 4 on: a credit pulse, transfer or event sampled at edge 4 counts, and one
sampled at edge 3 or earlier is dropped. The block drives its first own credit pulse from edge 4. Link
partners share ``rst_n`` and keep the same rule.

No port grants a transfer while the logic behind it is in reset. ``qs_gang_ready``, ``se_sv_credit``
and ``mf_rd_credit`` are driven low at the first ``clk`` edge at which ``rst_n`` is sampled low. They
are registered, so a partner still samples the level of the cycle before at that edge, and a handshake
there is dropped by both sides, which take the same reset at that edge. From the next edge no gang
request is taken and no credit pulse is seen until the counting rule above admits them again at edge 4,
even for a reset of a single cycle. A credit that falls due in that time is lost with the reset, and
the full depth is granted again from edge 4. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are driven low in the same way at the first ``axi_clk`` edge at which ``axi_rst_n``
is sampled low, and none of them is raised at an ``axi_clk`` edge at which ``rst_n`` is sampled low. A core reset that begins at a ``clk`` edge between
two ``axi_clk`` edges can meet a READY raised at the edge before it, and that transaction is answered
with SLVERR.

A core reset alone (``rst_n`` low, ``axi_rst_n`` high) returns every gang to idle and clears every live
bit, saved bit, timer, slot map (all slots free), demand count, held request, error record and credit
counter, and returns every register to its reset value. Lines in flight inside the block are lost. The
descriptor table and the save-list banks keep their contents, but every queue counts as disabled until
word 3 of its descriptor is written with byte 3 enabled. The AXI slave answers a transaction that it had
accepted and not yet answered with SLVERR, and accepts nothing new until the core domain has left reset.

An AXI reset alone (``axi_rst_n`` low, ``rst_n`` high) drops a transaction in progress on both sides: no
response is returned, and a write that was in progress may or may not have taken effect.
``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first ``axi_clk`` edge at which ``axi_rst_n`` is
sampled low. The core domain keeps running. The AXI slave holds every READY low while either reset is
asserted and until edge 4 of the core domain after the core reset.

Ports
-----

Every credit link works the same way. The sender keeps a credit counter that resets to zero and sends a
transfer only while it holds a credit. The receiver pulses its ``_credit`` line once for each buffer
entry that it frees. After its reset, a receiver grants its whole depth by pulses, at most one a cycle.
The block's own credit counters hold at most 255 credits, so a partner's depth must not exceed that.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Description
   * - west
     - ``se_sv_valid``, ``se_sv_data``, ``se_sv_tag``
     - in
     - 1, 512, 20
     - Save line from the shader engines, with its tag.
   * - west
     - ``se_sv_credit``
     - out
     - 1
     - Save buffer credit. Depth 128.
   * - west
     - ``se_rs_valid``, ``se_rs_data``, ``se_rs_tag``
     - out
     - 1, 512, 20
     - Restore line to the shader engines, with its tag.
   * - west
     - ``se_rs_credit``
     - in
     - 1
     - Credit for ``se_rs``.
   * - west
     - ``se_cmd_valid``, ``se_cmd_data``
     - out
     - 1, 64
     - Wave command: launch, restore or save.
   * - west
     - ``se_cmd_credit``
     - in
     - 1
     - Credit for ``se_cmd``.
   * - west
     - ``se_sf_valid``, ``se_sf_data``
     - in
     - 1, 32
     - Slot-free event. At most one a cycle, never refused.
   * - east
     - ``mf_wr_valid``, ``mf_wr_addr``, ``mf_wr_data``
     - out
     - 1, 48, 512
     - Posted write of one line. The address is a byte address, line aligned.
   * - east
     - ``mf_wr_credit``
     - in
     - 1
     - Credit for ``mf_wr``.
   * - east
     - ``mf_rq_valid``, ``mf_rq_addr``
     - out
     - 1, 48
     - Read request for one line.
   * - east
     - ``mf_rq_credit``
     - in
     - 1
     - Credit for ``mf_rq``.
   * - east
     - ``mf_rd_valid``, ``mf_rd_data``
     - in
     - 1, 512
     - Read data, in request order. The fabric returns the data of the latest earlier write to the
       same line.
   * - east
     - ``mf_rd_credit``
     - out
     - 1
     - Read data credit. Depth 128.
   * - north
     - ``qs_gang_valid``, ``qs_gang_ready``, ``qs_gang_data``
     - in, out, in
     - 1, 1, 64
     - Gang request from the queue scheduler. A transfer takes place in a cycle with both valid and
       ready high. ``qs_gang_ready`` is high whenever the core domain is out of reset, and low from
       the first edge at which ``rst_n`` is sampled low.
   * - north
     - ``s_axi_*``
     -
     -
     - AXI4-Lite slave, 16-bit address, 32-bit data, on ``axi_clk``. Channels AW, W, B, AR and R
       without PROT.
   * - north
     - ``irq``
     - out
     - 1
     - Interrupt, active-high level on ``clk``.
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan. ``scan_en`` is 0 in functional operation.

Formats
-------

Fields are listed from bit 0 upward. Reserved bits are driven as 0 and ignored on input.

Gang request (``qs_gang_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - op
     - 1 resume, 2 suspend. 0 and 3 are bad.
   * - 7:2
     - gang
     - Gang number, 0 to 15. 16 and above are bad.
   * - 31:8
     - slice
     - Time slice in ``clk`` cycles, for a resume. 0 is bad for a resume.
   * - 63:32
     - reserved
     -

Slot-free event (``se_sf_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - kind
     - 0 ended, 1 saved.
   * - 6:1
     - queue
     -
   * - 10:7
     - wave
     -
   * - 16:11
     - unit
     - Compute unit whose slot is freed.
   * - 21:17
     - slot
     - Slot that is freed.
   * - 31:22
     - reserved
     -

Wave command (``se_cmd_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - op
     - 0 launch, 1 restore, 2 save.
   * - 7:2
     - unit
     - Compute unit.
   * - 12:8
     - slot
     - Wave slot on that unit.
   * - 18:13
     - queue
     -
   * - 22:19
     - wave
     -
   * - 32:23
     - handle
     - Wave handle that tags the wave's lines.
   * - 42:33
     - lines
     - State size of the wave in lines.
   * - 46:43
     - priority
     - The queue's priority from its descriptor.
   * - 63:47
     - reserved
     -

Line tag (``se_sv_tag``, ``se_rs_tag``): bits 9:0 are the line index within the wave's state, bits
19:10 the wave handle. A handle is {context bit, 0, member index (4 bits), wave (4 bits)}, where the
member index is the position of the queue among the gang's members in ascending queue order.

Operation
---------

Software writes a descriptor for each queue and a save-list entry for each of its waves through the
register port. The queue scheduler then sends resume and suspend requests. A gang passes through these
states, which software can read in ``GANG_STATUS``:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - idle
     - No wave of the gang is live or saved.
   * - 1
     - pending
     - A resume was accepted. The gang waits for the restore context and its grant.
   * - 2
     - restoring
     - Granted. Launch or restore commands and restore lines are leaving the block.
   * - 3
     - running
     - The time slice counts down.
   * - 4
     - draining
     - The slice has expired and every queue is drained.
   * - 5
     - saving
     - The slice has expired and at least one queue is being saved.
   * - 6
     - saved
     - The saved waves are in memory and no wave of the gang is live.

The members of gang g are the queues whose descriptor has enable set and gang field g, in ascending
queue order.

Resume
~~~~~~

A resume of an idle or saved gang moves it to pending. A resume of a draining or saving gang is
accepted and held, and takes effect when the gang reaches idle or saved. Pending gangs are served one
at a time in the order in which they became pending.

While a gang is loaded, its members, descriptors and save-list entries are read. The waves to start are
every wave w below the wave count of each member for an idle gang, and for a saved gang only the waves
whose saved bit is set. The gang is refused if any of these holds:

.. list-table::
   :header-rows: 1

   * - Error
     - Condition
   * - ``ERR_MEMBERS`` (3)
     - More than ``GANG_WIDTH`` members.
   * - ``ERR_ENTRY`` (5)
     - A member's wave count is above 16, or a wave to start names a unit of 40 or above.
   * - ``ERR_AREA`` (4)
     - For some member, the sum of the state sizes of its waves below its wave count exceeds its area
       size.
   * - ``ERR_DEMAND`` (2)
     - More than 32 waves to start on one unit.

A refused gang returns to the state it had before the resume (idle or saved), the error is recorded, and
the next pending gang is loaded. A refused gang also drops a held suspend. Otherwise the gang is granted
in the first cycle in which every unit has at least its demand in free slots, and the demand is
subtracted in that cycle. It then becomes restoring.

For each wave to start, in member order and then wave order, one command is sent on ``se_cmd``: launch
for an idle gang, restore for a saved gang. The command takes the lowest free slot of its unit, and the
slot is written back into the wave's save-list entry. A slot freed by an event less than 16 cycles
before the command leaves may not be counted yet, so a higher slot can be taken in its place. Each command sets the wave's live bit, and a
restore command clears its saved bit. For a restore, the wave's lines are read from memory at line
address base + offset + i, for i from 0 to lines - 1, and sent on ``se_rs`` with index i, in order.
The restore command of a wave leaves ``se_cmd`` before its first line leaves ``se_rs``.

A gang resumed from idle becomes running once its last command has left. Gangs resumed from saved
become running in the order in which they were granted. Such a gang becomes running once its last
command has left and its last restore line has left ``se_rs``, or, when it has no restore line, once its
last command has left and every line of earlier restores has left ``se_rs``. The time slice starts when
the gang becomes running, and expires slice cycles later.

Expiry, drain and save
~~~~~~~~~~~~~~~~~~~~~~

A suspend of a running gang expires its slice within two cycles of its transfer. A suspend of a pending or restoring gang is
held, and the slice expires in the first cycle in which the gang is running.

At expiry, each member queue q is drained when the gang's total of live waves is at most
``GANG_DRAIN_LIMIT`` and the live count of q is at most ``QUEUE_DRAIN_LIMIT``. Otherwise it is saved.
The limits in force in the expiry cycle are used. A gang with a saved queue becomes saving, otherwise
draining. Any number of gangs can expire in the same cycle.

Saves are carried out one gang at a time, in the order of expiry. The order among gangs that expire in
the same cycle is free. Every live wave of each saved queue receives one save command, in wave order
within the queue. The order among the saved queues of one gang is free.
A wave that is no longer live when its turn comes gets none. The save offset of a wave is the sum of
the state sizes of the waves of the same queue that received a save command before it in that save,
and is written back into its save-list entry. The shader engine returns the wave's lines on ``se_sv``,
in any order among waves and among a wave's lines, each tagged with the command's handle and its line
index. The block writes line i of the wave to memory at line address base + offset + i.

A drained queue waits for its waves to end. When a draining queue still has live waves
``DRAIN_TIME_LIMIT`` cycles after expiry (the value in force at expiry), those waves are saved through the same path, and the gang
becomes saving.

A gang becomes saved when every save that it started has written its last line on ``mf_wr`` and no wave
of the gang is live. A draining gang becomes idle when no wave of the gang is live.

Slot-free events
~~~~~~~~~~~~~~~~

An event retires one live wave. It clears the live bit, decrements the live count of its queue and the
gang's total, and returns the slot to its unit. An event of kind saved also sets the wave's saved bit.
An event of kind ended for a wave whose save command is in flight counts as a save of no lines. The
shader engine then sends no line for that wave, and the wave is not restored later. An event for a wave
that is not live, or of kind saved for a wave without a save command, is an error (``ERR_SLOT_FREE``)
and changes nothing.

Errors
~~~~~~

A gang request with a bad operation, gang or slice, a resume of a gang that is pending, restoring,
running or already has a resume held, and a suspend of a gang that is idle, draining, saving or saved
or already has a suspend held, are dropped with ``ERR_GANG_REQUEST`` (1). A save line whose handle does
not name a wave with a save command in flight gets ``ERR_SAVE_TAG`` (6), and one whose index is not
below the wave's state size gets ``ERR_SAVE_INDEX`` (7). Such a line is dropped and its credit is
returned. Every error is recorded in the error registers and raises ``irq`` while enabled. Errors of
one cycle are all counted. ``ERROR_CODE`` and ``ERROR_INFO`` take the first of them in the order gang
request, slot-free event, refused gang, save line.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requesters of one save-list bank in one cycle
     - Each bank serves one access a cycle, in round-robin order among its requesters. The order is free.
   * - A resume of a gang that is draining or saving
     - Held. The gang moves to pending in the cycle in which it reaches idle or saved.
   * - A suspend of a pending or restoring gang
     - Held until the gang is running.
   * - A slot-free event in the cycle of a grant
     - The grant compares the free counts before the event. The freed slot counts from the next cycle.
   * - A slot-free event of a gang's wave within two cycles of that gang's expiry or suspend
     - The decision may count the wave as live or as retired. Both outcomes are allowed.
   * - A slot-free event for a wave in the cycle in which its save command is sent
     - The command is sent. The event then counts as crossing that command.
   * - A register write to a busy queue's descriptor or save-list entry
     - Refused with SLVERR, nothing changes.
   * - A change of a drain limit during a slice
     - Takes effect at the next expiry.
   * - Several gangs expiring in one cycle
     - Each gets its own decision in that cycle. Their saves follow one another, in an order that is free.

Registers
---------

Offsets are byte addresses on ``s_axi_*``. Every register is 32 bits wide. Byte strobes are honoured.
A write that is refused or names no register gets SLVERR. A read of an address that names no register
gets SLVERR with data 0. A queue is busy when it is a member of a gang that is not idle. A write to the
descriptor or a save-list entry of a busy queue, or one that would make a queue a member of a gang that
is not idle, is refused.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x42435345
     - Block identifier.
   * - 0x0004
     - ``CONFIG``
     - RO
     -
     - Bits 3:0 ``GANG_WIDTH``.
   * - 0x0010
     - ``GANG_DRAIN_LIMIT``
     - RW
     - 0
     - Bits 9:0. Gang total of live waves up to which queues may drain.
   * - 0x0014
     - ``QUEUE_DRAIN_LIMIT``
     - RW
     - 0
     - Bits 4:0. Queue live count up to which a queue may drain.
   * - 0x0018
     - ``DRAIN_TIME_LIMIT``
     - RW
     - 0x010000
     - Bits 23:0. Cycles after expiry after which draining queues are saved. A value of 0 acts as 1.
   * - 0x0020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Bit 0 error, bit 1 a gang became saved, bit 2 a gang became idle after a drain.
   * - 0x0024
     - ``IRQ_ENABLE``
     - RW
     - 0x1
     - Enables of ``IRQ_STATUS`` bits. ``irq`` is the OR of the enabled status bits.
   * - 0x0028
     - ``ERROR_CODE``
     - RO
     - 0
     - Bits 3:0, the first error since ``IRQ_STATUS`` bit 0 was last cleared. Kept after the clear until
       the next error.
   * - 0x002C
     - ``ERROR_INFO``
     - RO
     - 0
     - Detail of that error: bits 31:0 of the gang request (codes 1 to 5), the line tag (6, 7), or the
       slot-free event (8).
   * - 0x0030
     - ``ERROR_COUNT``
     - RW
     - 0
     - Bits 15:0, every error counted, saturating. A write clears the bytes selected by the strobes.
   * - 0x0100 + 4g
     - ``GANG_STATUS[g]``
     - RO
     - 0
     - Bits 2:0 state of gang g, bit 8 resume held, bit 9 suspend held.
   * - 0x0200 + 4q
     - ``QUEUE_STATUS[q]``
     - RO
     - 0
     - Bits 15:0 live bit of each wave of queue q, bits 31:16 saved bit of each wave.
   * - 0x0300 + 4u
     - ``UNIT_FREE[u]``
     - RO
     - 32
     - Bits 5:0, free slots of unit u not yet promised to a granted gang.
   * - 0x0400 + 4u
     - ``UNIT_MAP[u]``
     - RO
     - 0xFFFFFFFF
     - Free-slot map of unit u, one bit a slot.
   * - 0x1000 + 32q + 4k
     - ``DESC[q][k]``
     - RW
     -
     - Word k (0 to 7) of the descriptor of queue q.
   * - 0x2000 + 128q + 8w + 4k
     - ``ENTRY[q][w][k]``
     - RW
     -
     - Word k (0 or 1) of the save-list entry of wave w of queue q.

Descriptor words, held in the descriptor table:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - base, bits 31:0 of the save area's line address
   * - 1
     - 9:0
     - base, bits 41:32
   * - 2
     - 15:0
     - area size in lines
   * - 3
     - 4:0
     - wave count, 0 to 16
   * - 3
     - 11:8
     - gang
   * - 3
     - 19:16
     - priority
   * - 3
     - 24
     - enable. It reads as 0 after a core reset until word 3 of its descriptor is written with byte 3
       enabled.
   * - 4 to 7
     -
     - reserved

Bits that no field names are stored as written.

Save-list entry words, held in bank q mod 4 at row {q / 4, w}:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 5:0
     - unit
   * - 0
     - 12:8
     - slot, written by the block at each launch and restore
   * - 0
     - 25:16
     - state size in lines
   * - 1
     - 13:0
     - save offset in lines, written by the block at each save

The block's own write-backs build the whole entry from its fields, so reserved bits read as 0 after
one. The contents of the descriptor table and the banks are unknown after power-up.

Late change: compute-unit remap
-------------------------------

The late change adds a compute-unit remap table and is built as an ECO of the frozen design. The frozen
design does not decode the table's addresses: a read of 0x4000 to 0x409C gets SLVERR with data 0, and a
write gets SLVERR and changes nothing.

The table holds one entry for each raw unit number 0 to 39 that a save-list entry can name. Every launch,
restore and save command carries the unit that the table gives for the raw unit of its entry, and the
demand of a gang at resume is counted on those units, both for ``ERR_DEMAND`` and for the grant. Units
named by slot-free events, ``UNIT_FREE`` and ``UNIT_MAP`` are translated units. Several raw units may
share one translated unit. Save-list entries keep the raw unit. The block's write-backs at launch,
restore and save store the raw unit that they read, so each command is translated exactly once and a
saved gang is restored through the table in force at its resume. A wave to start whose raw unit is 40 or
above refuses its gang with ``ERR_ENTRY``, as before.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x4000 + 4u
     - ``UNIT_REMAP[u]``
     - RW
     - u
     - Bits 5:0, the unit that commands and the demand use for raw unit u (0 to 39). Bits 31:6 read as
       0 and are ignored on write.

The table is locked while a wave is live or a gang is pending, restoring, draining or saving. A write to
``UNIT_REMAP`` while the table is locked gets SLVERR and the table is unchanged. Idle and saved gangs,
and running gangs without a live wave, do not lock it. A write also gets SLVERR and changes nothing when
byte 0 is enabled and bits 5:0 name a unit of 40 or above. A write with byte 0 disabled changes nothing.
It gets SLVERR while the table is locked and OKAY otherwise. Reads are answered at any time.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A remap write that meets a gang becoming pending, or a slice expiring, or the last live wave
       retiring
     - Either refused, or accepted. An accepted write takes effect before the first translation of that
       switch.

The table is held in the core domain, where the register block writes it on ``clk``. A core reset alone
returns every entry to the identity. An AXI reset alone leaves the table unchanged, except that a
table write in progress may or may not have taken effect, as for every other register. Commands that
the core domain sends during an AXI reset use the table as it stands.

Performance
-----------

Without backpressure, a save line sampled at the ``se_sv`` pins at edge n leaves on ``mf_wr`` at edge
n + 5, and a read data line sampled at the ``mf_rd`` pins at edge n leaves on ``se_rs`` at edge n + 5.
The specification's bound is 7 cycles each way. Each direction sustains one line a cycle while the
other streams too, across wave and gang boundaries, as long as the partners return credits.

Handles are not to be interpreted by the shader engines beyond matching. The block chooses the context
bit of each gang save and each gang restore, so its value is not specified. Handles are reused
separately in each direction. A save handle is not given to a new save command while a line of the
earlier save with that handle can still arrive on ``se_sv``, and a restore handle is not given to a new
restore command while a line of the earlier restore with that handle can still leave on ``se_rs``. A
save and a restore may hold the same handle at once. A restore therefore waits, before its first
command, until the restore two gangs earlier has sent its last line.
