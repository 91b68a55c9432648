Verification
============

The testbench ``bernina_cse_tb`` drives one instance of ``bernina_cse`` (``dut``) from its ports alone. Its
checks come from the interface chapter and the field formats alone. The RTL was read later only to aim
stimulus at code that no run reached and at mutant survivors. It reads ``GANG_WIDTH``
from ``CONFIG`` and makes no hierarchical reference into the design. Only the probes of
``+test=powerup`` do, and they are built into a separate bench (see Power-up state below). Every run
is one entry of the ``bench`` plusargs in ``design.json`` and ends with ``BENCH PASS`` or
``BENCH FAIL``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/cse_tb_pkg.sv``
     - Sizes, register offsets, field encoders, line contents and the failure record of the whole bench.
   * - ``tb/cse_ref_model.sv``
     - Reference model, used as the scoreboard.
   * - ``tb/cse_tb_agents.sv``
     - Credit sources, the shader-engine model and the memory-fabric model.
   * - ``tb/bernina_cse_tb.sv``
     - Clocks, resets, the design, the per-cycle sampling and driving, the AXI4-Lite master and its
       checks, and the utilities of the tests.
   * - ``tb/cse_tb_tests.svh``
     - The tests, one task for each ``+test`` name.
   * - ``tb/cse_tb_powerup.sv``
     - Probes that place power-up state for ``+test=powerup``. Not a file of the sign-off bench.

Every model samples the pins on the rising edge of its clock and drives with non-blocking assignments.
One process on ``clk`` observes the outputs, then the inputs sampled at the same edge, advances the
reference model and computes the next drives, in that order. The AXI4-Lite master and its checks run
on ``axi_clk``. ``clk`` runs at ``+period_ns`` and ``axi_clk`` at exactly twice that period, with rising
edges coincident or delayed by ``+axi_skew_ps``.

Reference model
---------------

The model is transaction level. It is advanced by the gang requests, slot-free events, save lines and
register accesses that the bench makes, and by the commands, lines, requests and writes that it
observes. It keeps the descriptor table and save-list entries, the gang states with held requests, the
live and saved bit of each wave, the free-slot map and count of each unit, the pending gangs, the save
jobs and the handles in flight. From these it predicts and checks:

* launch and restore commands in member order and wave order, with unit, queue, wave, state size,
  priority and the low nine bits of the handle. The slot must be the lowest free slot of the unit in the
  model's own map, where a slot freed in the last 16 cycles may be skipped. The first command of a gang
  needs the gang's demand free on every unit.
* save commands only for waves live at expiry, in wave order within each saved queue, one gang at a
  time in the order of expiry. Queues of one gang may interleave, and gangs that expire in the same cycle
  may come in either order. A save command up to 16 cycles after the wave's ended event counts as a
  crossing and expects no lines. A handle can be named again by a later save once every line of its
  save has arrived (at once for a wave of no lines), and a late event of the earlier wave then leaves
  the later save in flight.
* every memory write (address and data), predicted from each valid save line at base + offset + index,
  with offsets as running sums of the state sizes over the waves that received a save command. The
  order of writes is not checked.
* every read request address, and every restore line (index order within a wave, and data equal to the
  latest line the model saw saved at that address, or the fabric's fill pattern).
* refusals at resume (``ERR_MEMBERS``, ``ERR_ENTRY``, ``ERR_AREA``, ``ERR_DEMAND``), bad requests, bad
  tags, bad indices and bad slot-free events, with ``ERROR_CODE``, ``ERROR_INFO``, ``ERROR_COUNT``,
  ``IRQ_STATUS`` and the ``irq`` pin.
* register reads and write responses for the whole map, including byte strobes, SLVERR for a busy
  queue and for an address that names no register. A write of ``ERROR_COUNT`` clears only the bytes
  selected by its strobes. A scratch copy of the model that clears the whole count fails
  ``+test=errors`` with ``read of 0030 gave 00000006, expected 00000000 in bits ffffffff``.

Tables after power-up
~~~~~~~~~~~~~~~~~~~~~

The contents of the descriptor table and the save-list banks are unknown after power-up, and a core
reset keeps them. The model therefore keeps, beside each descriptor and entry word, the set of bits
that are known. A register write marks the bytes of its strobes as known. The block's write-back at a
launch or restore makes entry word 0 known and the reserved bits of word 1 known as 0, and its
write-back at a save makes both words known. A table write cut by either reset, which may or may not
have taken effect, makes the bits that it would change unknown again. A read of a table word is compared
in its known bits only, and bit 24 of descriptor word 3 is known as 0 after a core reset until word 3 is
written again.
A field that a prediction needs (enable, gang, wave count, priority, base, area size, unit, state size
or save offset) must be known, and a run that uses an unknown one fails with a message that names it,
as a fault of the test. Where a test needs a known value to check something else, it writes the word in
full first. Examples are the byte-strobe write in ``+test=errors``, the refused write to a busy queue's
descriptor in ``+test=review_resume`` and the racing writes of the random runs. ``+test=errors`` also
writes byte 0 alone of an entry word that was never written, and its read-back is checked in that
byte only.

Before this was tracked, the model took every table word as 0 at power-up. Gate simulation, which
starts memories and flops at random or at all ones, then failed ``+test=errors``, ``+test=review_resume``
and both random runs with ``+races`` on reads of words that had never been written, for example::

   BENCH FAIL cycle 11090: read of 3e7c gave 8c796434, expected 00000034

The same failures come from the RTL when the Verilator build (``--x-initial unique``) is run with
``+verilator+rand+reset+2``, which starts the macro models and every flop at random. With the known
bits tracked, all twelve runs pass in the RTL from random starts (``+verilator+seed+5`` and
``+verilator+seed+9``) and from all ones (``+verilator+rand+reset+1``), and ``+test=powerup`` passes
from random starts only (see Not covered). Sign-off's gate simulation passed all 96 runs (each run from
three random starts and from all ones, on the synthesized netlist and on the netlist after the clock
tree) while ``+test=reentry`` and ``+test=reset_axi_phase`` were not yet among the runs, and has not
been run since. Scratch copies of the model, not kept, show each part of the check failing:

.. list-table::
   :header-rows: 1

   * - Scratch change
     - Run
     - First failure
   * - Every table bit taken as known (0 where never written)
     - ``+test=errors``, memories at random
     - ``read of 3efc gave 8fc5c234, expected 00000034 in bits ffffffff``
   * - The same
     - ``+test=errors``, memories at all ones
     - ``read of 3efc gave ffffff34, expected 00000034 in bits ffffffff``
   * - The same
     - ``+test=errors``, memories at 0
     - None (the run passes, as the old model did)
   * - Byte strobes ignored by the model
     - ``+test=errors``, memories at random
     - ``read of 3e7c gave a5a5a534, expected 00001234 in bits ffffffff`` (a known byte is still
       checked), after earlier failures on the drain limits
   * - Area size of each queue left unwritten by the test
     - ``+test=random +seed=1``, memories at random
     - ``area size of queue 5 is unknown in bits 0000ffff (never written since power-up)``

The bench judges no output before the first clock edge at which ``rst_n`` is sampled high after a
reset, and no AXI4-Lite output before ``axi_rst_n`` is, so the flop contents before reset are not
relied on. Every other register it reads has a reset value in the interface chapter, except ``CONFIG``
above bit 3 and ``ERROR_CODE`` and ``ERROR_INFO`` while ``IRQ_STATUS`` bit 0 is clear, which are not
compared.

A few checks of the bench read an associative array in the same condition as its ``exists()`` test
(``expected_write`` in ``core_step`` and ``observe_write``). Verilator evaluates both operands, so after
a first real failure such a read can add an empty entry and raise further failures that are only its
consequence.

Timing tolerances
~~~~~~~~~~~~~~~~~

The block's internal latencies are not specified, so the model places an expiry at the pin cycle in
which the gang becomes running plus the slice, and a drain deadline at the expiry plus
``DRAIN_TIME_LIMIT``. The shader-engine model holds back a planned ended event while a decision of the
wave's gang is within 64 cycles, so that the outcome does not depend on these latencies. Volatile
registers (gang, queue and unit status) are compared only once the model has had no transition and no
transfer in flight for 24 cycles, and no expiry is due within the margin of the test.

A gang resumed from idle becomes running in the model at its last command. A gang resumed from saved
becomes running at its last restore line, or at its last command when it has none, and never before
the last line of an earlier restore has left ``se_rs``. A scratch copy of the model in which a gang
without lines runs at its last command fails ``+test=cases`` at the first ``GANG_STATUS`` read of gang
12, which gives 2 where the copy expects 5 from a slice already expired. A copy that also holds gangs
resumed from idle behind earlier restore lines fails ``+test=random +seed=1`` and
``+test=random +seed=3 +races`` on save commands that come before it expects them, so the block does
run such gangs at their last command.

Races
-----

The interface chapter allows two outcomes where requests meet, and the model accepts both.

A suspend of a running gang is decided by the model two cycles after its transfer. An ended event of one
of the gang's waves sampled from two cycles before to two cycles after the transfer may be counted as
live or as retired. The model works out the decision for each way of counting such events (up to three of
them) and, where the decisions differ, continues with one copy of itself for each. Every copy observes
the same pins and register reads. A copy is dropped at its first mismatch, and the run fails only when
no copy is left, with the message of the first copy. An event three cycles away from the transfer has
one outcome, and the runs place events there too. A resume presented within those two cycles finds the
gang past its expiry and is held.

A write to a descriptor or save-list entry whose gang changed between idle and busy in the model from
64 cycles before the write was issued until its response may meet the change on either side, so its
response decides whether the model applies it. The 64 cycles cover the block's lag behind the model at
a resume and at the end of a drain. A refusal at load can lag further, since the block may load a gang
later than the model, and no run writes against one. A read-back of the word shows whether the write
took effect. The random runs write that word at configuration, so its value is known.

The random runs with ``+races`` produce both races on purpose. Half of their suspends place an ended
event of one live wave from three cycles before to three cycles after the transfer, with the drain
limits first set, where no other expiry is near, so that this wave decides between drain and save. A
descriptor write to an idle gang is issued together with its resume, and one to a draining gang
together with the last ended events of its waves. Writes to gangs in other states are made at any time.
At the end each run prints how often each race happened and which outcome
the pins showed, for example from ``+test=random +seed=2 +races``::

   races: 12 ended events within two cycles of a suspend, in 12 decisions: 2 counted live, 6 counted retired, 0 mixed, 4 same decision either way, 0 not told apart
   races: 8 descriptor or entry writes met a change between busy and idle: 2 answered OKAY, 6 SLVERR

.. list-table::
   :header-rows: 1

   * - Run
     - Ended events in the window
     - Counted live
     - Counted retired
     - Same either way
     - Not told apart
     - Racing writes
     - OKAY
     - SLVERR
   * - ``+test=random +seed=2 +races``
     - 12
     - 2
     - 6
     - 4
     - 0
     - 8
     - 2
     - 6
   * - ``+test=random +seed=3 +races``
     - 16
     - 8
     - 3
     - 5
     - 0
     - 8
     - 5
     - 3

"Same decision either way" means that the event could not change the decision, and "not told apart"
that the copies still disagreed only in state that no later observation reached. A scratch copy of the
model without the two-cycle window fails both runs on a save command that it did not expect, so the
block does take both outcomes. Scratch copies that count the gang limit one too low, or that refuse
every racing write, fail as well. Without ``+races`` the
random run keeps ended events away from every decision and descriptor writes away from changes between
busy and idle, so that it checks a single predicted outcome.

Models of the partners
----------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - Shader engine
     - Takes commands on a 32-deep credit link and keeps each wave by unit and slot (a slot given twice
       fails). Returns the lines of each saved wave on ``se_sv`` in random order among waves and lines,
       or in command order in the workload, using the credits counted from ``se_sv_credit`` (depth 128).
       Sends a saved event after the last line of a wave, and ended events at random times, on request
       of a test, or instead of the lines of a crossing wave. A test can hold back the lines of chosen
       queues, and can keep a wave in its save, with no line and no event, until it sends the wave's
       ended event. Takes restore lines on a 128-deep link.
   * - Memory fabric
     - Accepts writes and read requests in order on 128-deep credit links. A read takes the latest
       earlier write to its line and returns it after a fixed latency (48 cycles in the workload, 50 to
       300 elsewhere), only while it holds credits counted from ``mf_rd_credit`` (depth 128). Write
       credits can be held back by a test.
   * - Queue scheduler
     - Presents requests on ``qs_gang`` in order and holds each until it is taken. In the random runs it
       announces each suspend to the shader engine ahead of time.
   * - AXI4-Lite master
     - One transaction at a time, AW and W together, BREADY and RREADY at random or held high or low by
       a test.

Each credit source grants its whole depth from edge 4 after ``rst_n`` and counts the transfers made with
its credits. A transfer without a credit fails, and so does a count above the partner's depth. At the end
of every run the shader engine and the fabric must hold all 128 of the block's credits.

Reset entry
-----------

Entry edge 1 of a reset is the first rising edge of its clock at which the reset is sampled low, after
it was sampled high at the edge before. Values are those sampled at the edge, as everywhere in the
bench. The ports are registered, so an output that is driven low at entry edge 1 is seen low from entry
edge 2, and a handshake seen at entry edge 1 is dropped by both sides, which take the same reset at that
edge. From entry edge 2 of a core reset, ``qs_gang_ready``, ``se_sv_credit`` and ``mf_rd_credit`` must
be low until edge 4 after the release, and from entry edge 2 of an AXI reset so must
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``. Each
high level fails with its entry edge, for example ``qs_gang_ready high at entry edge 2 of the core
reset``, and a gang request or an AXI address or data taken then fails as taken.

Two cases hold every input valid across a reset entry. In the core case the bench drives, from entry
edge 1 to entry edge 6, ``qs_gang_valid`` (with a request already presented at the two edges before),
``se_sv_valid`` with the tag of a line still due, ``se_sf_valid``, ``mf_rd_valid``, and
``se_cmd_credit``, ``se_rs_credit``, ``mf_wr_credit`` and ``mf_rq_credit``, while a save and a restore
stream. The reset follows within four cycles of the slave taking a descriptor read, which must then be
answered with SLVERR if it was not answered before, and an AXI write waits behind that read with AW and
W valid across the reset. After the release no error may be recorded, and the links stay under manual
control, so that a single credit pulse on each link must give exactly one command, one write, one read
request and one restore line. A credit sent during the entry that the block had counted would show as
a second transfer. In the AXI case AW, W and AR are valid from the edge before
entry edge 1 to entry edge 6, with a write of ``GANG_DRAIN_LIMIT`` and a read of ``ID``, while a save
streams. ``GANG_DRAIN_LIMIT`` must then read its earlier value, unless the write was taken at the edge
before the reset. Each case prints a line that counts the edges at which the inputs were held, those at
which a ready or credit was high, and the transfers taken.

Against the RTL before the reset-entry change, ``signoff run --only design,bench`` failed
``+test=reset_core``, ``+test=reset_axi +axi_skew_ps=30`` and ``+test=credit_reset``. The core case
gave::

   BENCH FAIL cycle 4170: gang request 0000000000000014 taken at entry edge 1 of the core reset
   BENCH FAIL cycle 4170: se_sv_credit pulse at entry edge 1 of the core reset
   BENCH FAIL cycle 4170: mf_rd_credit pulse at entry edge 1 of the core reset
   BENCH FAIL cycle 4171: gang request 0000000000000014 taken at entry edge 2 of the core reset
   BENCH FAIL cycle 4172: gang request 0000000000000014 taken at entry edge 3 of the core reset
   core reset entry: inputs held valid at 6 edges, ready or credit high at 4 edges, 3 gang requests taken, 0 AXI handshakes in the reset
   core reset entry: descriptor read taken before the reset answered SLVERR

and the AXI case::

   BENCH FAIL cycle 2743: s_axi_arready high at entry edge 1 of the AXI reset, read address taken
   AXI reset entry: READY high at 1 edges, 1 handshakes in the reset, 0 before it

The same assertions also failed the earlier resets of these runs, which meet no held input.
``qs_gang_ready`` was high at entry edges 1 to 3 of every core reset, and ``s_axi_arready`` at entry
edge 1 of the first two AXI resets of ``+test=reset_axi``.

With the RTL in which every ready and credit register takes a port enable formed from the reset pin,
entry edges 2 and later were clean, and the same three runs still failed at entry edge 1, where the
bench then also checked::

   BENCH FAIL cycle 4230: gang request 0000000000000014 taken at entry edge 1 of the core reset
   BENCH FAIL cycle 2743: s_axi_arready high at entry edge 1 of the AXI reset, read address taken
   BENCH FAIL cycle 1716: qs_gang_ready high at entry edge 1 of the core reset

A register that takes the reset pin at entry edge 1 changes only after that edge, so the partner still
samples its earlier value there. Meeting a check at that edge needs a path from the reset pin to each
port, against the rule that every port is registered. The interface chapter therefore states that
these outputs are driven low at entry edge 1 and that a handshake seen at that edge is dropped by both
sides, and the bench checks from entry edge 2. With that, all sixteen runs pass (lines 99.8%, branches
99.0%, mutants 29 of 30 and 19 of 20).

Power-up state
--------------

``+test=powerup`` needs flops at power-up values that no sequence at the ports reaches, an AXI slave
that is idle and out of its own reset while it still presents a request. Two probe modules in
``tb/cse_tb_powerup.sv`` place them at time 0. They are bound by module name into
``cse_axil_slave`` and ``cse_regs`` and act in that run only.

.. list-table::
   :header-rows: 1

   * - Flops
     - Value
   * - ``axi_reset_pipe`` of ``bernina_cse``
     - 11
   * - ``axi_released`` of ``cse_regs``
     - 111
   * - ``local_rst_n`` and ``state`` of ``cse_axil_slave``
     - 1, idle
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata`` and ``req_wstrb`` of ``cse_axil_slave``
     - 1, 1, 0x10AC, 0x01000000, 0xF

Every other flop keeps the simulator's start. Both resets are high at the first edge of both clocks,
where the bench does not judge the pins, and fall together before the next ``clk`` edge. ``rst_n`` is
sampled low at that edge only, and ``axi_rst_n`` at the next ten ``axi_clk`` edges. A flop name that
the RTL no longer has stops the build. A bench built without a probe, or a design without one of the two
modules, fails the run at time 0 with ``power-up state not placed``.

Sign-off's design check allows no bench to reach inside the design, so ``design.json`` does not list
``tb/cse_tb_powerup.sv`` and has no ``+test=powerup`` run. The run is made by two targets of the
Makefile instead, both part of ``make ci`` and of the sign-off checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Action
     - Passes when
   * - ``make check-powerup``
     - Builds the bench of ``design.json`` with the probes and runs ``+test=powerup`` in
       ``build/checks/powerup``.
     - The run prints ``BENCH PASS`` and no failure or simulator error.
   * - ``make check-powerup-fault``
     - The same on a copy of ``rtl/`` with ``tests/cases/powerup_fault.patch`` applied.
     - The run fails on word 4 of queue 0 and on the enable of queue 5.

The Verilator options follow those of the sign-off bench. The C++ is compiled at ``-O0``, because the
power-up run is short and the tests' coroutine alone takes far longer to compile at ``-O1`` than the
whole build at ``-O0``. Each target takes about three minutes.

The patch reverts four mends together. The slave resets from its own reset flop only, the register
block samples the last stage of the AXI reset pipe, its ``axi_released`` has no reset, and the override
at an AXI reset leaves ``qdt_valid`` and ``list_valid`` raised. With any one of them in place the run
passes, so the check guards them together and cannot tell which one is missing.

Assertions and protocol checks
------------------------------

* No control output of the core domain is unknown from edge 4 after ``rst_n``, and no AXI4-Lite
  control output is unknown while ``axi_rst_n`` is high.
* ``qs_gang_ready``, ``se_sv_credit`` and ``mf_rd_credit`` are low from entry edge 1 of a core reset to
  edge 3 after its release.
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
  from entry edge 1 of an AXI reset to ``axi_clk`` edge 3 after its release.
* No AXI4-Lite handshake takes place at core edges 1 to 3 after ``rst_n``, or more than four cycles into
  the core reset.
* BVALID and RVALID appear only for a transaction that waits for them, and stay with a stable payload
  until taken. A SLVERR read returns data 0.
* A watchdog ends the run with ``BENCH FAIL`` when a test passes its cycle limit, counted from the
  test's start.

Runs
----

Sign-off allows twelve runs, so a run can name a comma-separated list of tests, which then run one after
another in one simulation (``+test=review_save,review_resume``). Every test after the first starts in a
core and an AXI reset applied together, as the first starts at power-up, so that it finds the block as it
would alone, apart from the table contents left by the tests before it. Each test has its own watchdog and
prints its own count of failed checks, and the run passes only if every test passes. The sign-off runs
are ``+test=credit_reset,late_cancel``, ``+test=review_save,review_resume``,
``+test=reentry,reset_axi_phase`` and one run for each other test below, with the seeds and options
shown. ``+test=powerup`` is run by ``make check-powerup`` only.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
     - Design-review rows
   * - ``+test=workload``
     - Gangs 0 and 1 (four queues of five 64-line waves each, gang 1 with every queue in bank 0) are saved
       while gangs 2 and 3 (gang 3 with every queue in bank 0) are restored, all four requests back to
       back. 2,560 lines stream each way.
     - DR-4
   * - ``+test=reset_core``
     - A core reset alone while a save and a restore stream and an AXI read is outstanding. An AXI read
       issued during the reset must wait for edge 4 and answer OKAY. A bad gang request presented from
       edge 4 must be taken at edge 4 and recorded. Every gang, queue and unit returns to its reset
       state, descriptors keep their contents with enable read as 0, and the block works again. Then the
       core case of the reset entry section above.
     - DR-6, DR-7
   * - ``+test=reset_axi +axi_skew_ps=30``
     - An AXI reset alone with a write in flight during a save, and with a read in flight during a
       restore. A transaction issued in the first ``axi_clk`` cycle after each reset completes, no stale
       response appears, and the core domain finishes its switch. Descriptor and entry reads meet the
       block's own table accesses while a gang loads, the second reset cuts a descriptor read and two more
       cut status reads. Then the AXI case of the reset entry section above.
       ``axi_clk`` lags ``clk`` by 30 ps.
     - DR-6
   * - ``+test=credit_reset``
     - Credit pulses on ``se_cmd``, ``se_rs``, ``mf_wr`` and ``mf_rq`` and a slot-free event at edges 3
       and 4. Exactly one credit of each link must count (one command, one write, one read request, one
       restore line), and only the edge-4 event may raise ``ERR_SLOT_FREE``. A gang request presented at
       edge 3 of a second reset must not be taken before edge 4.
     - DR-7
   * - ``+test=late_cancel``
     - Gangs 0, 1 and 2 each have one queue. Queue 0 has a wave of no lines on unit 1 and a wave of one line
       on unit 2, queue 1 a wave of one line, and queue 2 a wave of two lines on unit 4. The drain limits are
       0 and the partners return every credit at once. Gang 0 is saved first, and the shader engine keeps its
       wave of no lines in the save. Gang 1 is saved next, so the save of gang 2 uses the buffer of gang 0
       again and takes handle 0x000 of that wave. The ended event of the kept wave is placed at every cycle
       from the suspend of gang 2 to three cycles past its saved event, each placement from a core reset, and
       the lines of gang 2 are held until 6 cycles after its save command. Both lines of gang 2 must be
       written, at base and base + 1 of queue 2, no error may be raised, and the gangs, queues, entries, units
       and error registers must match the model. ``GANG_STATUS`` of gangs 0 and 2 is read in turn until both
       read saved. Gang 2 must not read saved before both its lines are written, nor gang 0 before the ended
       event. Because a read takes several cycles, this order is checked only to within the length of one
       read. The sweep is made with gang 0 saved at expiry, then as a drained queue at ``DRAIN_TIME_LIMIT``
       (100 cycles), 37 placements each. ``+part=expiry`` or ``+part=timeout`` runs one sweep alone. A scratch
       copy of the drain controller that sends the cancel of every such event to the position recorded at the
       commit fails 13 placements of each sweep, at ``GANG_WIDTH`` 4 and 12, from the ended event 4 cycles
       before the save command of gang 2 to its last line. Its first failure is ``placement 19 at expiry: gang
       2 reads saved at cycle 11043 with 0 of its 2 lines written and its wave saved``, and ``ERROR_COUNT``
       then reads 2.
     - DR-29
   * - ``+test=errors``
     - Malformed gang requests, a resume of a running gang, ``IRQ_ENABLE`` masking, ``ERROR_COUNT``
       clearing by byte (a write without byte 0 keeps the count, one of byte 0 alone clears it),
       refusals by ``ERR_MEMBERS``, ``ERR_ENTRY`` (wave count 17 and unit 40) and ``ERR_AREA``,
       save lines with a foreign handle and with an index beyond the state size, slot-free events for a
       wave that is not live and of kind saved without a save command, unmapped addresses, byte strobes
       (over words written in full first).
       A gang of two 16-wave queues is saved twice, so that both context bits are used, with a line one
       beyond the state size for every wave of each save, and a saved event for every wave after each
       restore. A line of a finished save, sent once the gang is saved, must get ``ERR_SAVE_TAG``. Each
       must be refused with an error.
     - DR-12
   * - ``+test=review_save``
     - A wave retired mid-slice, then expiry into a save and a restore of the other waves. An ended
       event crossing a save command, and one racing the save sequence. A slot reused by another gang
       between save and resume. A suspend and a resume one cycle apart while ``mf_wr`` credits are held
       back, so the resume must be held until the gang is saved.
     - DR-1, DR-2, DR-3
   * - ``+test=review_resume``
     - A gang with 34 waves on one unit refused with ``ERR_DEMAND`` while the next gang proceeds. Writes
       to a busy queue's descriptor and entry, and one that would join a busy gang, refused with SLVERR
       and leaving words written before the gang ran unchanged.
       Drain limits raised and lowered mid-slice. Two gangs expiring in the same cycle.
     - DR-11, DR-12
   * - ``+test=cases``
     - A suspend held during a long restore, and a 5-cycle slice given to a long restore, both of which
       must start only once restoring ends and must save every wave. A gang with one queue drained (queue
       49) and one saved, and a wave ended before expiry, of which only the saved waves are restored. A draining
       queue whose waves never end, saved after ``DRAIN_TIME_LIMIT``. Gang 12, whose two waves have no
       lines, restored behind gang 11 (four 100-line waves) while ``se_rs`` credits are held back.
       ``GANG_STATUS`` of gang 12 must read 2 (restoring) 1,000 cycles after its last command, and 3
       (running) once the lines of gang 11 have left. Its 400-cycle slice then expires into a drain, and it
       is saved at ``DRAIN_TIME_LIMIT``.
     - DR-1, DR-18
   * - ``+test=sweep``
     - Every wave of all 64 queues, in 16 gangs of four 16-wave queues. Each gang is drained at a suspend,
       the drain limits are then lowered to 0, and every queue must still be saved at
       ``DRAIN_TIME_LIMIT`` as a drained queue. Descriptor and entry writes to each queue must be accepted
       while its gang is idle beside saved gangs and refused while it runs beside idle gangs. After the
       restore a saved event for each of the 64 waves,
       none with a save command, must be refused with ``ERR_SLOT_FREE``, and the gang is saved once more.
       In a second pass each gang is restored, its waves end, it drains to idle, and its descriptors are
       written while the gangs after it are still saved. Every gang, queue and unit status is then read
       back.
     - DR-1, DR-12
   * - ``+test=random +seed=1``
     - Six gangs of one to three queues with one to six waves of 0 to 24 lines on clustered units, random
       drain limits, slices, requests (some malformed), ended events, crossings, line order, credit
       return delays, fabric latency and AXI ready delays, with status reads at settled points.
     - DR-1, DR-2, DR-3, DR-4
   * - ``+test=random +seed=2 +races``, ``+test=random +seed=3 +races``
     - The same mix, with both races of the section above produced on purpose and counted.
     - DR-1, DR-12
   * - ``+test=reentry``
     - Gangs that enter the pending or the save order again while an older gang still waits. With the
       drain limits at 0x3FF and 0x1F, gangs 0 to 3 (16, 2, 16 and 4 waves on units 0 to 37) are resumed
       two cycles apart. Gang 1 is refused by an area size of one line and resumed again 90 cycles after
       its first resume, while gang 3 still waits. It must be refused twice (``ERROR_COUNT`` 2) and every
       other gang launched once, 36 launch commands in all. Then three running gangs expire 5 and 15
       cycles apart while the shader engine holds back the lines of the first, so that the third waits
       for its handle context. Once saved, the second is resumed, restored and suspended again, or in a
       second case (``DRAIN_TIME_LIMIT`` 150, ``QUEUE_DRAIN_LIMIT`` 1) its drained queue of one wave is
       still live at the limit. When the held lines are released, the save commands of the third gang
       must come before the second save of the second, and all three gangs must be saved.
       ``+part=pending``, ``+part=resume`` or ``+part=timeout`` runs one case alone.
     - DR-11, DR-26
   * - ``+test=reset_axi_phase``
     - AXI resets alone of one to six cycles, each placed at one edge of an access, from the edge at which
       its address is first sampled to two edges past its response. The accesses are a read of ``ID``, a
       write of ``GANG_DRAIN_LIMIT``, and a read and a write of a descriptor word and of an entry word,
       every write with the value already held. Every placement is made with BREADY and RREADY held high,
       then held low. Besides the reset-entry checks, no BVALID or RVALID may appear in the eight
       ``axi_clk`` cycles after the release, and every word must read back unchanged.
     - DR-6, DR-19, DR-27
   * - ``+test=powerup`` (``make check-powerup``)
     - The power-up state of the section above. Software then writes 3 to ``GANG_DRAIN_LIMIT`` and reads
       word 4 of the descriptor of queue 0 and word 3 of queue 5. Queue 5 must read disabled, and word 4
       of queue 0, whose power-up contents are unknown, must not read 3.
     - DR-6, DR-7, DR-28

Figures
-------

The workload run prints the figures below. The streaming window of each direction runs from the first
to the last line of the two gangs on the output pins (``mf_wr`` for saves, ``se_rs`` for restores),
over which the models supply lines without gaps of their own: the shader engine sends a line in every
cycle in which it has one and a credit, and the fabric returns data in every cycle in which it holds a
credit. The run also prints the number of cycles in the window in which the block held no credit of the
output link.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``save_lines_per_kcycle``
     - Lines written on ``mf_wr`` per 1,000 cycles of the save window.
   * - ``restore_lines_per_kcycle``
     - Lines sent on ``se_rs`` per 1,000 cycles of the restore window.
   * - ``save_latency_cycles``
     - Largest number of cycles from a line's sampling on ``se_sv`` to its sampling on ``mf_wr``.
   * - ``restore_latency_cycles``
     - Largest number of cycles from a line's sampling on ``mf_rd`` to its sampling on ``se_rs``.
   * - ``save_gang_gap_cycles``
     - Idle cycles on ``mf_wr`` between the last line of gang 0 and the first of gang 1.
   * - ``restore_gang_gap_cycles``
     - Idle cycles on ``se_rs`` between the last line of gang 2 and the first of gang 3.

The run fails when either window is shorter than 2,000 cycles, misses lines, or shows a latency above
7 cycles. The throughput targets themselves are judged by sign-off from the figures.

Coverage
--------

``signoff run signoff/bernina_cse.toml --only coverage`` over the twelve runs reaches 99.6% of the RTL's
lines (1,685 of 1,692) and 98.8% of its branches (599 of 606), with no exclusion and no pragma. The power-up
run of ``make check-powerup`` is not counted. The places not reached are listed below.

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``cse_regs.sv`` lines 174 to 177
     - A register address that is not a multiple of 4. The interface chapter does not say how it is
       answered, so no run sends one.
   * - ``cse_regs.sv`` line 260, saturation of ``ERROR_COUNT``
     - Needs 65,536 errors, about 65,000 cycles of bad events, which the time allowed for the runs
       does not cover.
   * - ``cse_drain_ctrl.sv`` line 996, a refusal at load of a gang that was saved
     - No legal input reaches it. The descriptors and entries of a saved gang's queues cannot be written,
       no queue can join a saved gang, and its saved waves are a subset of the waves that passed the
       same checks at its launch.
   * - ``cse_restore_mover.sv`` lines 387 and 388, a gang marker joining the output pipeline one or two
       stages behind its last line
     - Needs a marker to reach the head of the wave FIFO one or two cycles after the last line ahead of
       it was read, which no run produces.
   * - ``cse_regs.sv`` line 376, a register access to a table that waits a cycle for its grant
     - Needs the access to meet the save and the restore context on the descriptor table, or another
       requester of a save-list bank, with the round-robin turn against it. Only ``+test=random +seed=3
       +races`` reached it, once and by chance, before the random runs also wrote descriptor word 6 at
       configuration. No directed case aims at it yet.
   * - ``cse_regs.sv`` line 403, an AXI reset seen by the register block while it decodes an access,
       which drops the table request
     - Needs the synchronized AXI reset to fall in the one ``clk`` cycle of the decode state.
       ``+test=reset_axi_phase`` places resets at every ``axi_clk`` edge of a table access without
       meeting that cycle. The clear is one of the four power-up mends above, and the power-up run is
       not counted here.

Mutants
-------

``signoff run signoff/bernina_cse.toml --only mutants -j 4`` catches 29 of the 30 mutants drawn over
all modules and 19 of the 20 drawn in control logic, with the twelve runs taking about 23 s together,
one after another. Three survivors of the earlier draw are now caught: the clear of wave 14 of queue 16
in the save-in-flight array and the over-limit snapshot of queue 7 (both by ``+test=sweep``), and the
tag check of an idle save buffer (by ``+test=errors``). The membership bit of queue 2 at a register
write, which the random runs had caught only by chance, is caught by ``+test=sweep`` as well. The
survivors below change no behaviour at the ports under any legal input, by the reasoning given. The
mutant check's own proof did not decide either of them in its time, so this rests on reading the RTL.
They are weaknesses of the draw and are kept as survivors, not excluded.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``cse_resume_arb.sv`` line 156: the saturation value of a unit's demand becomes 37 instead of 33
     - Every demand above 32 refuses the gang, and the loader adds at most 4 a cycle, so the count stays
       below 64 with either value and the refusal is the same. ``+test=review_resume`` reaches the
       saturation with 34 waves on one unit.
   * - ``cse_restore_mover.sv`` line 299: a gang marker at the head of the wave FIFO is taken as a wave
     - Taken as a wave, the marker would read a line only if the staging buffer held data for the waves
       behind it.
       The next restored gang is granted only after the marker has been queued, its read requests
       follow its own commands, and a marker at the head leaves in the same cycle. A gang two restores
       later waits for this marker's report before its first command. So the buffer is empty whenever
       a marker is at the head, and the output walker reads nothing.

Interpretations
---------------

The interface chapter leaves the points below open. The bench takes the reading given here.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the bench
   * - Order of save commands among the saved queues of one gang
     - Free. Wave order is kept within each queue.
   * - Slot choice when a slot was freed just before a command
     - A slot freed in the last 16 cycles may be passed over.
   * - ``ERROR_INFO`` for ``ERR_DEMAND``, ``ERR_MEMBERS``, ``ERR_AREA`` and ``ERR_ENTRY``
     - Bits 31:0 of the resume request.
   * - ``ERROR_CODE`` and ``ERROR_INFO`` while ``IRQ_STATUS`` bit 0 is clear
     - Not checked.
   * - Context bit of save handles
     - Every gang save flips it, a drain-time save and a save that sends no command included. Because a
       save that sends no command may not take place in the block when its waves end near the decision,
       the bit is compared only between two gang saves that follow each other with nothing between.
       Restore handles are only checked for uniqueness among waves whose lines are in flight.
   * - Entry words after the block's write-back at a launch or restore
     - Word 0 is built from the unit, the new slot and the state size. Word 1 keeps its save offset and
       reads 0 in its reserved bits.
   * - Which write re-enables a queue after a core reset
     - A write of descriptor word 3. The bench writes no other word to re-enable.
   * - Drain limits, drain time limit and ``IRQ_ENABLE`` after a core reset alone
     - Taken as returning to their reset values. The bench rewrites them before it relies on them.
   * - Depth that the block's credit counters accept from its partners
     - 32 for ``se_cmd`` and 128 for ``se_rs``, ``mf_wr`` and ``mf_rq``.
   * - Start of the slice of a gang with nothing to start (no wave below its wave counts, or a saved
       gang without a saved wave)
     - Not anchored to any pin. The model starts it at its load, or for a saved gang once the lines of
       earlier restores have left, and no status is compared and no request is made for the gang until
       96 cycles after the last read request and the last restore line of other gangs, to allow for the
       block's load.
   * - A resume presented within two cycles after a suspend of the same running gang
     - Held, as for a draining or saving gang.

Not covered
-----------

* Scan, and any behaviour with ``scan_en`` high.
* The late compute-unit remap table.
* Exact internal timing of expiries, drain deadlines and grants beyond the tolerances above, and the
  timing of status changes between settled points.
* A slot-free event within two cycles of an expiry at the end of a slice, or of a held suspend. The model
  does not know the cycle of such an expiry in the block, so the bench keeps ended events 64 cycles
  away from it. Only suspends of running gangs are raced.
* Writes racing a change between busy and idle are made to descriptor word 6 only, and only against a
  resume and the end of a drain (not against a refusal at load).
* Writes to read-only registers, and unaligned addresses.
* The order of memory writes, and reads of lines that a save of another gang writes at the same time.
* Save lines sent after a wave's saved event, duplicated line indices, and slot-free events whose unit
  or slot differs from the wave's.
* Random starts of the tables in the bench step of sign-off, whose RTL models start at 0. Only gate
  simulation, and RTL runs with ``+verilator+rand+reset+2`` made by hand, start them at random.
* A table write cut by a reset with data that differs from the word. ``+test=reset_axi_phase`` cuts
  descriptor and entry writes only with the value already held, so their outcome is known either way.
* ``+test=powerup`` from all ones (``+verilator+rand+reset+1``). After its single-cycle core reset,
  ``se_cmd_valid``, ``se_rs_valid`` and ``mf_wr_valid`` still carry power-up values at core edges 1 to
  3, which the bench judges from edge 1 while the interface chapter has partners drop transfers before
  edge 4. The run fails there before it reaches the descriptor checks.
* ``+test=powerup`` on a netlist, where the probes find no module to bind to.
* ``+test=powerup`` on the ECO's copy of the sources. ``make check-powerup`` builds the frozen RTL, also
  where it runs among the sign-off checks of the ECO.
* Clearing of ``ERROR_COUNT`` bits 15:8, which needs 256 errors before a write of byte 1.

Late change
-----------

The compute-unit remap is verified on the ECO's copy of the sources (``make eco-source``), whose bench
``eco/remap.patch`` extends, and is judged by ``signoff/bernina_cse_eco.toml``. The copy's model holds
the table, which every core reset returns to the identity. Every expected launch, restore and save
command and the demand of every load go through it, and a save command must also name the translation of
its entry's raw unit. A remap write is refused by the rule of the interface chapter. A write issued less
than 64 cycles before a change of that rule, as the model sees it, may meet the change on either side in
the block, so its response decides, as for descriptor writes. A remap write cut by a reset leaves its
entry unknown if it would change it, and a command that needs an unknown entry fails the run as a fault
of the test.

To stay within twelve runs, the copy's ``design.json`` puts ``remap`` at the head of the list of
``reentry`` and ``reset_axi_phase`` (``+test=remap,reentry,reset_axi_phase``). Its ``+test=errors``
checks the unmapped address 0x40A0 in place of 0x4000. ``+test=remap`` covers:

.. list-table::
   :header-rows: 1

   * - Part
     - Covers
     - Design-review rows
   * - Register map
     - Every entry reads as the identity after reset. 0x40A0, 0x40FC and 0x4100 get SLVERR. Every entry
       is written with bits 31:6 set and read back. A write without byte 0 leaves its entry, units 40
       and 63 are refused, and a write of byte 0 alone is taken.
     -
   * - Harvested units
     - Units 10 and 11 harvested, raw units 10 to 37 translated two units up. A gang of two six-wave
       queues on raw units 6 to 14 is launched, saved and restored, every command on its translated
       unit, and ``UNIT_FREE`` and ``UNIT_MAP`` of units 6 to 17 are read while it runs.
     - DR-5
   * - Every entry
     - A permutation of all 40 units (u to 7u + 3 modulo 40) translates one wave on every raw unit, from
       four ten-wave queues of one gang, one queue in each bank, so that the lookup of every demand lane
       sees every entry. Every unit's ``UNIT_FREE`` and ``UNIT_MAP`` are read while the gang runs, after
       its launch and after a save and restore.
     - DR-5
   * - Demand
     - Raw units 20 and 21 both translated to 22, so a gang of 33 waves there is refused with
       ``ERR_DEMAND`` although neither raw unit has more than 17. A gang of 16 waves on raw unit 30,
       translated to 25, stays pending while 20 waves of another gang hold unit 25, and is granted once
       four of them end.
     - DR-5
   * - Chained remap
     - Unit 5 to 6 and 6 to 7 over two save and restore round trips of a four-wave queue. Every command
       goes to unit 6 or 7, and the entries read back with units 5 and 6 after each step.
     - DR-5
   * - Refusals
     - SLVERR and an unchanged read-back for a live wave of a running gang, a draining gang, a saving
       gang whose waves are all saved while ``mf_wr`` credits hold its lines back, a restoring gang that
       sends no command while ``se_cmd`` credits are held back, and pending gangs, by a write that
       reaches the block while three gangs load and are refused with ``ERR_AREA``. Each case but the
       last has no other busy condition. A write is accepted while the only running gangs have no live
       wave, and after each case ends.
     - DR-17
   * - Resets
     - A core reset alone while a save and a restore stream through the harvested table, with a table
       read outstanding and another issued in the reset. Every entry reads the identity afterwards and
       the next launch is untranslated. An AXI reset alone while a save streams, cutting a table read.
       The table is kept, a read issued as the reset ends gets the harvested value, and the save and two
       restores after it are translated. A table write cut by an AXI reset is written again.
     - DR-6, DR-17

``signoff run signoff/bernina_cse_eco.toml --only design,bench,mutants -j 2`` passes all twelve runs,
with 1,000 lines per 1,000 cycles and a latency of 5 cycles each way. The mutants caught are 29 of 30
and 19 of 20, with the two survivors of the frozen design's section above. The draw puts one mutant in
the added logic, the select of one entry stuck at 1 in the lookup of demand lane 1, which only the part
with every entry catches. Coverage, run with ``--only coverage`` before that part was added, reaches
99.7% of lines (1,680 of 1,685) and 99.0% of branches (588 of 594), and no place that the change adds
is left out. The scratch changes below, each built and run once, show what ``+test=remap`` catches in
the added logic. They were run on the earlier patch, which formed the busy flag in the drain
controller from its gang totals. Of the flag as ``cse_regs`` now forms it, from the gang states and
the live bits, only the row with the live bits left out was run again, with the same first failure.

.. list-table::
   :header-rows: 1

   * - Scratch change of the patched RTL
     - First failure of ``+test=remap``
   * - Pending left out of the busy flag
     - ``write 00000008 to 4024 answered 0, expected 2`` (the pending case)
   * - Restoring left out
     - The same message, at the restoring case
   * - Saving left out
     - The same message, at the saving case
   * - Live waves left out, or the busy flag ignored
     - The same message, at the live wave of the running gang
   * - Draining left out
     - None. A draining gang has a live wave in every cycle but the one in which it becomes idle, so the
       live term covers it.
   * - Demand counted on raw units
     - ``read of 0328 gave 0000001e, expected 00000020``: the grant took slots from the harvested unit
       10
   * - Launch and restore commands on raw units
     - ``launch command q0 w4 (raw 0000001002200028) differs from expected op 0 q0 w4 unit 12 ...``
   * - Save commands alone on raw units
     - ``save command q0 w4 (raw 000000100220002a) names unit 10, but raw unit 10 translates to 12``
   * - Launch write-back built from the translated unit
     - ``read of 2020 gave 0008000c, expected 0008000a``
   * - Table not reset to the identity
     - ``read of 4004 gave 00000000, expected 00000001``
   * - Unit range check left out
     - ``write 00000028 to 400c answered 0, expected 2``
   * - Byte 0 strobe ignored
     - ``read of 400c gave 00000027, expected 00000018``

Not covered by the copy's bench:

* Random traffic through a table that is not the identity. The random runs keep the identity.
* A remap write racing a change of the rule other than a load, and a remap write cut by a core reset.
* Unaligned remap addresses.

The frozen design's timing report must show the slack at both translation points.
