Line datapath
=============

The save and restore movers carry 64-byte lines between the west and east
edges. Each mover stages its lines in its own ``cse_stage_buffer`` and passes
them through five registers from input pin to output pin. Both directions run
at one line per cycle at the same time, and a line waits only when a credit is
short.

Stage buffer
------------

``cse_stage_buffer`` holds 128 lines of 512 bits in eight ``cse_rf_128x64``
slices (``u_slice0`` to ``u_slice7``). Slice s holds bits 64s to 64s + 63 of
every line. Both macro clocks are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``write_enable``, ``write_addr``, ``write_data``
     - in
     - 1, 7, 512
     - the line is stored at the edge that ends the cycle
   * - ``read_enable``, ``read_addr``
     - in
     - 1, 7
     - the macros capture the line at the edge that ends the cycle
   * - ``read_data``
     - out
     - 512
     - read register at the macro face

``read_data`` is valid two cycles after ``read_enable``. The read register
loads every cycle with no enable, because each macro holds its output between
reads. A line must never be read in the cycle in which it is written. Both
movers guarantee this, since a line is read at the earliest one cycle after its
write.

Save mover
----------

Pipeline
~~~~~~~~

A line at the ``se_sv`` pins in cycle 0 is at the ``mf_wr`` pins in cycle 5
when a write credit is held.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work in the cycle before the edge
   * - 1
     - ingress flop
     - none (pins to flop)
   * - 2
     - stage buffer write
     - table lookup, tag and index check, low 15 bits of
       ``base + offset + index`` and their carry
   * - 3
     - stage buffer read
     - carry added into the upper 27 bits, address written into the
       address array
   * - 4
     - read register
     - address array read at the slot being read
   * - 5
     - egress flop
     - none

The read in the cycle before edge 3 is issued only when a line is in the
buffer and a write credit is held. The egress therefore never waits.

Line-address table
~~~~~~~~~~~~~~~~~~

The table has two buffers, selected by bit 9 of the wave handle. Each buffer
holds a line base for each of ``GANG_WIDTH`` members and a wave entry (valid,
offset, lines) for each of ``GANG_WIDTH`` x 16 waves, indexed by
``{member, wave}``. One command is taken per cycle on ``table_*`` and acts at
the edge that ends that cycle.

.. list-table::
   :header-rows: 1

   * - ``table_op``
     - command
     - effect on buffer ``table_buffer``
   * - 0
     - OPEN
     - clears every wave entry, the outstanding count and the closed flag, and
       lowers ``table_idle``. Allowed only while ``table_idle`` is 1.
   * - 1
     - MEMBER
     - base of member ``table_index[3:0]`` := ``table_base``
   * - 2
     - WAVE
     - entry ``table_index`` becomes valid with ``table_offset`` and
       ``table_lines``. The outstanding count grows by ``table_lines``
       one cycle later.
   * - 3
     - CANCEL
     - entry ``table_index`` becomes invalid, and its stored line count is
       taken from the outstanding count one cycle later. A cancel of an
       invalid entry changes nothing.
   * - 4
     - CLOSE
     - sets the closed flag

The outstanding count of a buffer is the number of lines that are expected or
accepted and have not yet left on ``mf_wr``. It falls by one at the edge that
loads a line of that buffer into the egress flop. ``table_idle`` is 1 after
reset. It rises in the cycle after the closed flag is set and the count is
zero, which is the cycle after the last line of the buffer was at the
``mf_wr`` pins, and it stays 1 until the next OPEN.

Ingress check
~~~~~~~~~~~~~

The tag is split into handle ``tag[19:10]`` and line index ``tag[9:0]``. A
line is accepted when every condition below holds. Otherwise it is dropped,
not written, and its credit is returned.

.. list-table::
   :header-rows: 1

   * - condition
     - error when it fails
   * - ``handle[8]`` is 0, buffer ``handle[9]`` is not idle, member
       ``handle[7:4]`` < ``GANG_WIDTH``, entry ``handle[7:0]`` is valid
     - 6 (``ERR_SAVE_TAG``)
   * - index < the entry's lines
     - 7 (``ERR_SAVE_INDEX``)

``error_valid`` is high for one cycle, in cycle 2 of the dropped line, with
``error_code`` and the whole tag on ``error_tag``. The write address is
``{base + offset + index, 6'b0}``, where base is the member's line base and
offset is the wave's. It is formed at ingress and kept in a 128-entry array
beside the buffer slot that the line occupies. Lines leave in arrival order.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - link
     - rule
   * - ``se_sv`` (depth 128)
     - 128 pulses after reset, one a cycle from the 4th edge, then one for
       each buffer slot freed (at its read) and one for each dropped line.
       Returns that fall in the same cycle wait in a counter, so at most one
       pulse leaves each cycle and none is lost.
   * - ``mf_wr``
     - counter, reset to 0, +1 for each ``mf_wr_credit`` pulse, -1 for each
       buffer read. The fabric may grant at most 255.

Restore mover
-------------

Request walker
~~~~~~~~~~~~~~

Waves arrive on ``wave_*`` in command order. A wave is taken when
``wave_valid`` and ``wave_ready`` are both 1. ``wave_ready`` is 0 in reset,
while the wave FIFO (16 entries) is full, and while a wave is already waiting
behind the one being requested. The walker issues one read request a cycle
while an ``mf_rq`` credit is held, at byte address ``{wave_base + i, 6'b0}``
for i = 0 to ``wave_lines`` - 1. The waiting wave starts in the cycle after
the last request of the current one, so no cycle is lost between waves.

Every wave with lines, and every marker, is pushed into the FIFO when taken.
A marker issues no request and carries only ``wave_gang``. A wave of 0 lines
is taken and then dropped, since there is nothing to request or send for it.

Pipeline
~~~~~~~~

Read data at the ``mf_rd`` pins in cycle 0 is at the ``se_rs`` pins in
cycle 5 when a restore credit is held.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work in the cycle before the edge
   * - 1
     - ingress flop
     - none
   * - 2
     - stage buffer write
     - drop if no request is outstanding
   * - 3
     - stage buffer read
     - output walker picks the line and its tag
   * - 4
     - read register
     - none
   * - 5
     - egress flop
     - none

Output walker
~~~~~~~~~~~~~

The output walker reads the buffer in order and tags line i of the wave at
the FIFO head with ``{handle, i}``. It reads only while the buffer holds a
line and an ``se_rs`` credit is held. After the last line of a wave, the wave
leaves the FIFO. If the next entry is a marker, it leaves in the same cycle.

A marker follows the last line before it down the output pipeline.
``restored_valid`` is high for one cycle, with ``restored_gang``, in the cycle
after that line was at the ``se_rs`` pins. A marker that reaches the FIFO head
with no line in the pipeline pulses in the next cycle. Two markers never
pulse in the same cycle, so the second of two adjacent markers pulses one
cycle after the first.

``walker_idle`` is 1 when no wave is being requested or waiting, the FIFO and
the buffer are empty, no request is outstanding, and no line or marker is in
the output pipeline. It may be 1 in the cycle in which ``restored_valid``
pulses.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - link
     - rule
   * - ``mf_rq``
     - counter, reset to 0, +1 for each pulse, -1 for each request. Requests
       also stop while 4,095 are outstanding.
   * - ``mf_rd`` (depth 128)
     - 128 pulses after reset from the 4th edge, then one for each slot freed
       at its read and one for each line dropped for lack of a request.
   * - ``se_rs``
     - counter, reset to 0, +1 for each pulse, -1 for each buffer read

Reset
-----

``rst_n`` arrives at each mover already registered twice from the pin. The
mover registers it once more and resets every control register from that
copy, synchronously. Datapath registers qualified by a valid bit have no
reset. Inputs sampled at the 4th rising edge after the pin goes high are the
first that count, and the first credit pulse is driven from that edge. A line,
credit pulse or wave that arrives earlier is ignored. The credit register of
``se_sv_credit`` and of ``mf_rd_credit`` also takes the core port enable of the
top, which is low from the first edge at which ``rst_n`` is sampled low, so no
credit pulse leaves while the reset reaches the mover. The stage buffer and the
address array keep stale contents across a reset, which is safe because every
pointer and count restarts at zero.

Wrappers and macro models
-------------------------

Each wrapper holds its macro as ``u_macro``. The models in ``rtl/macros``
match the pins of the kit's LEF and are used in simulation only.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - ports
   * - ``cse_sram_64x256``
     - ``fakeram7_64x256``
     - ``clk``, ``enable``, ``write_enable``, ``address[5:0]``,
       ``write_data[255:0]``, ``read_data[255:0]``
   * - ``cse_sram_256x64``
     - ``fakeram_256x64``
     - ``clk``, ``enable``, ``write_enable``, ``address[7:0]``,
       ``write_data[63:0]``, ``read_data[63:0]``
   * - ``cse_rf_128x64``
     - ``fakeregfile_128x64``
     - ``clk``, ``write_enable``, ``write_addr[6:0]``, ``write_data[63:0]``,
       ``read_enable``, ``read_addr[6:0]``, ``read_data[63:0]``

A single-port write (``enable`` and ``write_enable``) stores the whole word,
since the macro has no write mask. A read (``enable`` alone) returns the word
in the next cycle. The model holds it until the next read, but a user should
take it in that next cycle. The register file's per-bit write mask is tied to
all ones. Memory contents are unknown after power-up.

The timing views give a clock-to-output of 218 ps and a setup time of 50 ps
on every macro input. They are typical-only views.

Clock gates
-----------

``cse_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
holds one ``ICGx2_ASAP7_75t_R``. The movers tie ``test_enable`` to
``scan_en``. Gated registers load their data with no enable mux.

.. list-table::
   :header-rows: 1

   * - unit
     - gated group
     - gates
   * - save mover
     - one wave entry (offset and lines)
     - 2 x ``GANG_WIDTH`` x 16
   * - save mover
     - one member base
     - 2 x ``GANG_WIDTH``
   * - save mover
     - one address array slot
     - 128
   * - restore mover
     - one wave FIFO entry
     - 16
   * - restore mover
     - the waiting wave
     - 1

Limits
------

The movers rely on a correct partner in these cases:

* A save line sent twice is accepted twice, and the outstanding count then
  falls below the true number, so ``table_idle`` may rise too early.
* A CANCEL for a wave of which some lines were already accepted removes the
  whole stored count, with the same result.
* A WAVE or MEMBER command for a buffer that is idle or closed is not checked.
* Credit counters are 8 bits wide, so no partner may grant more than 255.
