Verification
============

The testbench ``bernina_cse_tb`` drives one instance of ``bernina_cse`` (``dut``) from its ports alone. It
was written from the interface chapter and the field formats, without the RTL. It reads ``GANG_WIDTH``
from ``CONFIG`` and makes no hierarchical reference into the design. Every run is one entry of the
``bench`` plusargs in ``design.json`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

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
  crossing and expects no lines.
* every memory write (address and data), predicted from each valid save line at base + offset + index,
  with offsets as running sums of the state sizes over the waves that received a save command. The
  order of writes is not checked.
* every read request address, and every restore line (index order within a wave, and data equal to the
  latest line the model saw saved at that address, or the fabric's fill pattern).
* refusals at resume (``ERR_MEMBERS``, ``ERR_ENTRY``, ``ERR_AREA``, ``ERR_DEMAND``), bad requests, bad
  tags, bad indices and bad slot-free events, with ``ERROR_CODE``, ``ERROR_INFO``, ``ERROR_COUNT``,
  ``IRQ_STATUS`` and the ``irq`` pin.
* register reads and write responses for the whole map, including byte strobes, SLVERR for a busy
  queue and for an address that names no register.

The block's internal latencies are not specified, so the model places an expiry at the pin cycle of the
gang's last command or restore line plus the slice, and a drain deadline at the expiry plus
``DRAIN_TIME_LIMIT``. The shader-engine model holds back a planned ended event while a decision of the
wave's gang is within 64 cycles, so that the outcome does not depend on these latencies.

An ended event within two cycles of its gang's expiry or suspend may be counted as live or as retired
by the decision. The model predicts one outcome only, so the bench keeps such events away from the
decision. In the random runs the queue scheduler announces a suspend 8 cycles before it presents it,
and the shader engine holds back ended events of that gang from the announcement on. The suspend is
presented only once no ended event of the gang has been queued, driven or sampled for 40 cycles, and
after its transfer the 64-cycle hold-back applies. For the same reason a descriptor write in the random
runs is made only while its gang is idle or saved, or running with at least 200 cycles to its expiry. Volatile
registers (gang, queue and unit status) are compared only once the model has had no transition and no
transfer in flight for 24 cycles, and no expiry is due within the margin of the test.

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
       of a test, or instead of the lines of a crossing wave. Takes restore lines on a 128-deep link.
   * - Memory fabric
     - Accepts writes and read requests in order on 128-deep credit links. A read takes the latest
       earlier write to its line and returns it after a fixed latency (48 cycles in the workload, 50 to
       300 elsewhere), only while it holds credits counted from ``mf_rd_credit`` (depth 128). Write
       credits can be held back by a test.
   * - Queue scheduler
     - Presents requests on ``qs_gang`` in order and holds each until it is taken. In the random runs it
       announces each suspend to the shader engine ahead of time.
   * - AXI4-Lite master
     - One transaction at a time, AW and W together, BREADY and RREADY at random.

Each credit source grants its whole depth from edge 4 after ``rst_n`` and counts the transfers made with
its credits. A transfer without a credit fails, and so does a count above the partner's depth. At the end
of every run the shader engine and the fabric must hold all 128 of the block's credits.

Assertions and protocol checks
------------------------------

* No control output of the core domain is unknown from edge 4 after ``rst_n``, and no AXI4-Lite
  control output is unknown while ``axi_rst_n`` is high.
* ``se_sv_credit`` and ``mf_rd_credit`` never pulse at edges 1 to 3 after ``rst_n``.
* No AXI4-Lite handshake takes place at ``axi_clk`` edges 1 to 3 after ``axi_rst_n``, at core edges 1 to
  3 after ``rst_n``, or more than four cycles into either reset.
* BVALID and RVALID appear only for a transaction that waits for them, and stay with a stable payload
  until taken. A SLVERR read returns data 0.
* A watchdog ends every run at its cycle limit with ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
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
       state, descriptors keep their contents with enable read as 0, and the block works again.
     - DR-6, DR-7
   * - ``+test=reset_axi +axi_skew_ps=30``
     - An AXI reset alone with a write in flight during a save, and with a read in flight during a
       restore. A transaction issued in the first ``axi_clk`` cycle after each reset completes, no stale
       response appears, and the core domain finishes its switch. ``axi_clk`` lags ``clk`` by 30 ps.
     - DR-6
   * - ``+test=credit_reset``
     - Credit pulses on ``se_cmd``, ``se_rs``, ``mf_wr`` and ``mf_rq`` and a slot-free event at edges 3
       and 4. Exactly one credit of each link must count (one command, one write, one read request, one
       restore line), and only the edge-4 event may raise ``ERR_SLOT_FREE``. A gang request presented at
       edge 3 of a second reset must be dropped if it is taken then.
     - DR-7
   * - ``+test=errors``
     - Malformed gang requests, a resume of a running gang, ``IRQ_ENABLE`` masking, ``ERROR_COUNT``
       clearing, refusals by ``ERR_MEMBERS``, ``ERR_ENTRY`` (wave count 17 and unit 40) and ``ERR_AREA``,
       save lines with a foreign handle and with an index beyond the state size, slot-free events for a
       wave that is not live and of kind saved without a save command, unmapped addresses, byte strobes.
       A gang of two 16-wave queues is saved twice, so that both context bits are used, with a line one
       beyond the state size for every wave of each save, and a saved event for every wave after each
       restore. Each must be refused with an error.
     - DR-12
   * - ``+test=review_save``
     - A wave retired mid-slice, then expiry into a save and a restore of the other waves. An ended
       event crossing a save command, and one racing the save sequence. A slot reused by another gang
       between save and resume. A suspend and a resume one cycle apart while ``mf_wr`` credits are held
       back, so the resume must be held until the gang is saved.
     - DR-1, DR-2, DR-3
   * - ``+test=review_resume``
     - A gang with 33 waves on one unit refused with ``ERR_DEMAND`` while the next gang proceeds. Writes
       to a busy queue's descriptor and entry, and one that would join a busy gang, refused with SLVERR.
       Drain limits raised and lowered mid-slice. Two gangs expiring in the same cycle.
     - DR-11, DR-12
   * - ``+test=cases``
     - A suspend held during a long restore, and a 5-cycle slice given to a long restore, both of which
       must start only once restoring ends and must save every wave. A gang with one queue drained (queue
       49) and one saved, and a wave ended before expiry, of which only the saved waves are restored. A draining
       queue whose waves never end, saved after ``DRAIN_TIME_LIMIT``.
     - DR-1
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Six gangs of one to three queues with one to six waves of 1 to 24 lines on clustered units, random
       drain limits, slices, requests (some malformed), ended events, crossings, line order, credit
       return delays, fabric latency and AXI ready delays, with status reads at settled points.
     - DR-1, DR-2, DR-3, DR-4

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
   * - Which write re-enables a queue after a core reset
     - A write of descriptor word 3. The bench writes no other word to re-enable.
   * - Drain limits, drain time limit and ``IRQ_ENABLE`` after a core reset alone
     - Taken as returning to their reset values. The bench rewrites them before it relies on them.
   * - Depth that the block's credit counters accept from its partners
     - 32 for ``se_cmd`` and 128 for ``se_rs``, ``mf_wr`` and ``mf_rq``.
   * - Start of the slice of a gang with no restore lines
     - At its last command, whatever other gang's lines are still leaving.
   * - ``qs_gang_ready`` at edge 3
     - Either level. A request taken at edge 3 must have no effect.

Not covered
-----------

* Scan, and any behaviour with ``scan_en`` high.
* The late compute-unit remap table.
* Exact internal timing of expiries, drain deadlines and grants beyond the tolerances above, and the
  timing of status changes between settled points.
* A slot-free event within two cycles of its gang's expiry or suspend, where either outcome is allowed.
  The bench keeps ended events out of that window, so neither outcome is exercised.
* A descriptor write that meets its gang's change between busy and idle.
* Writes to read-only registers, and unaligned addresses.
* The order of memory writes, and reads of lines that a save of another gang writes at the same time.
* Save lines sent after a wave's saved event, duplicated line indices, and slot-free events whose unit
  or slot differs from the wave's.

Planned for the late change
---------------------------

The compute-unit remap is not built, so these cases wait for its bench. A chained remap (unit 5 to 6,
then 6 to 7) over two save and restore round trips must send every command to the translated unit
while each entry keeps its raw unit. A remap write while a wave is live, or while a gang is pending,
restoring, draining or saving, must get SLVERR and leave the table unchanged. The frozen design's
timing report must show the slack at both translation points.
