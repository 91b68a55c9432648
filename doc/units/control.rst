Control core
============

The control core decides when a gang is restored, runs and is saved, and sends every wave command. It
consists of ``cse_drain_ctrl``, ``cse_resume_arb`` and two instances of ``cse_switch_ctx``
(``u_save_ctx`` and ``u_restore_ctx``). Each unit registers its copy of ``rst_n`` once more, so that its
control registers leave reset at edge 3 and its port registers count from edge 4. ``qs_gang_ready`` is
a register loaded from the core port enable of the top, so it is low from the first edge at which
``rst_n`` is sampled low, and the request register takes only a transfer, with valid and ready both
high.

Gang states
-----------

``cse_drain_ctrl`` keeps the state of each of the 16 gangs with the codes of ``GANG_STATUS``. A resume
of an idle or saved gang enters the pending order at once. A resume of a draining or saving gang is
held with its slice and takes effect in the cycle in which the gang reaches idle or saved. A suspend of
a running gang expires its slice in the cycle after it is sampled at the pins, which is the cycle in
which the request register is decoded. A suspend of a pending or restoring gang sets the held suspend
bit, and a running gang with that bit set expires at once.

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
   * - idle, saved
     - resume
     - pending
   * - pending
     - load refused
     - idle or saved, as before the resume
   * - pending
     - grant
     - restoring
   * - restoring
     - the gang marker has left ``se_rs``
     - running, timer counts down from the slice
   * - running
     - timer at 0, or held suspend
     - saving if any member queue is saved, otherwise draining
   * - draining, saving
     - drain timer at 0 with a drained queue still live
     - saving
   * - draining
     - gang total at 0
     - idle, or pending with a held resume
   * - saving
     - gang total at 0 and no save of the gang open
     - saved, or pending with a held resume

A save of a gang is open while the gang waits in the save order, while the save sequencer works on it,
and while a line-address buffer that it opened is not idle again.

The slice of a resume is held for each gang. It is copied into a single load register when the gang
is loaded into ``u_restore_ctx``, and from there into the gang's timer at the grant, so the timer
holds the slice while the gang restores. The restored report of ``cse_restore_mover`` rises in the
cycle after the last line has left ``se_rs``. The timer counts its first cycle there and the gang is
running from the next edge, so the expiry cycle comes exactly slice cycles after the line has left.

Wave bits and counts
--------------------

Each of the 64 x 16 waves has a live bit, a saved bit and a save-in-flight bit. Each queue has a live
count, and each gang has a total of live waves. A started wave sets its live bit and counts up, and a
restore command also clears the saved bit. The gang of a started wave is the gang granted last. A
slot-free event is checked against the registers one cycle after the ``se_sf`` pins. An event for a
wave that is not live, or of kind saved without a save in flight, is an error and changes nothing.
Otherwise the event clears the live and in-flight bits, counts down, sets the saved bit for kind saved,
and returns the slot one cycle later. An event of kind ended with a save in flight sends a cancel to
the line-address table, with the buffer and member index that were recorded for the queue at the
commit. The recorded position is current from the commit until its buffer is opened again. A save
command of no lines adds nothing to the outstanding count, so its buffer can be closed, read idle and
be opened by a later save before the ended event arrives. Such an event sends no cancel, since the
entry at its index may then belong to the later save. The bit that marks a position current is an
ungated register, reset with the block.

The check uses no signal of the save sequencer. Instead, a save command is not committed in a cycle in
which the event register names its wave. Every command that has left ``se_cmd`` was committed at
least three cycles earlier, so an event that meets the command at the pins, or arrives after it, finds
the in-flight bit set.

The per-queue live counts and save positions, the timers, the held slices and the rows of both age
matrices are registers behind ``cse_clock_gate`` instances, with ``scan_en`` as the test enable. The gate
of a live count opens for a start or for any event that names its queue, and the outcome of the event
check enters the count as data, so a failed check leaves it unchanged. The timer gate of a gang is open
while the gang is running. Both keep the event check and the expiry decision off the gate enables. The
row gates of an age matrix open in every cycle in which a gang enters that order, because an entering
gang clears its column in every other row.

Decision at expiry
------------------

The decision uses only registers: the timers, the held suspend bits, the live counts, the gang totals
and the membership copy of ``cse_qdt``. For every queue, the expiry bit of its gang, the compare of its
live count against ``QUEUE_DRAIN_LIMIT`` and the compare of its gang total against
``GANG_DRAIN_LIMIT`` give a save or drain mark in the expiry cycle. A 64-input masked OR for each gang
gives the gang's next state in the same cycle, so that any number of gangs can expire together.

The limits are registered once before the compares. In the expiry cycle each member queue keeps its
compare against ``QUEUE_DRAIN_LIMIT``, and the gang keeps its compare against ``GANG_DRAIN_LIMIT``. A
queue is saved when either compare is true. The queues to save are formed from these bits only for the
one gang that is loaded, so no per-queue marks are kept.

When a gang expires, its timer is loaded with ``DRAIN_TIME_LIMIT`` - 1 and counts down while the gang
drains or saves. At 0 the gang waits to be served by the timeout step, which takes the lowest such gang
in each cycle. If a queue of that gang was drained at expiry and is still live, the gang becomes saving
and enters the save order again, and its drained queues are saved.

Save sequencer
--------------

Gangs to save are served one at a time in order of expiry, kept in a 16 x 16 age matrix. The row of a
gang names the gangs older than it. A gang that enters the order writes its row with the gangs still
waiting and clears its column in every other row, so that it is younger than every gang that waits.
Gangs that expire in the same cycle are served in ascending gang order. The save marks of the expiry
cycle and of the drain timeout are registered once before they enter the age matrix, so that its gate
enables come from registers. A gang enters the order in the cycle after its decision, and its save
counts as open from that cycle on. The sequencer starts a gang when ``u_save_ctx`` is free and the next
line-address buffer is idle. It then:

#. loads ``u_save_ctx`` with the queues of the gang to save, and sends OPEN for the buffer,
#. for each wave from the context stream, in member and then wave order, sends MEMBER with the member
   base before the first command of that member,
#. offers a save command for each wave that is still live, and at its commit sends WAVE with the
   running offset of the queue, writes the entry back whole on write port 0 of ``cse_save_lists`` and
   sets the in-flight bit,
#. sends CLOSE, unloads the context and switches to the other buffer.

The oldest request and its queues to save are registered before the load. The registered pick is
held back for one cycle after any change of the save requests, so that it always names the oldest
request.

The sequencer decides on the context wave in one cycle and takes it with ``wave_ready`` in the next,
so that the ready is a register. A wave to save is first copied into an offer register, and the save
command is offered from there, so every command field and ``save_command_valid`` come from registers.
A new wave is taken into the offer register only while it is empty, so the sequencer commits at most
one command every two cycles, which keeps up with the line stream for waves of two lines or more.
``u_save_ctx`` registers each retire once more before it clears the live flag of the wave, so the
sequencer checks the retires of the last two cycles against the context wave, and the retire of the
last cycle against the offer register. A wave retired before its commit cycle gets no command.

Restore path
------------

``cse_drain_ctrl`` loads ``u_restore_ctx`` with the oldest pending gang whenever the context is free.
The pending order is a second 16 x 16 age matrix of the same form. A gang that becomes pending writes
its row with the gangs still pending and clears its column in every other row, and gangs that become
pending in the same cycle are served in ascending gang order.
``cse_resume_arb`` then counts the demand of the waves to start on each unit, checks the load, grants,
and walks the context.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - demand settles after the context reports loaded
     - 2, the context registers each loaded unit before the count
   * - refusal (``ERR_MEMBERS``, ``ERR_ENTRY``, ``ERR_AREA``, then ``ERR_DEMAND``), or wait for grant
     - 1
   * - grant: 40 compares of the free count against the demand, their AND, and the subtraction
     - 1

The grant compares the counters as they stand at the start of the cycle. Slot returns from
``cse_drain_ctrl`` are registered once, and a returned slot counts from the cycle after that register.
The grant waits until the marker of the previous restored gang has been queued for the restore mover,
so that restore handles keep one context bit for each gang. Handles therefore repeat every second
gang. The arbiter counts the gang markers queued for ``cse_restore_mover`` against its restored
reports, and the walk of a granted gang sends no command while two earlier gangs still have lines to
send. The unload of ``u_restore_ctx`` after a
refusal or the walk is registered, and the arbiter does not start a new check in that cycle.

Command pipeline
----------------

Save commands and restore or launch commands share one pipeline of three registers, which ends in the
``se_cmd`` egress register. A command is taken into the command stage only while an ``se_cmd`` credit
is held, and the credit is spent there, so nothing stalls behind the command stage. A turn register
decides which source is ready, so both readies are registers. The turn passes to the other source
after every command for which it was waiting, so the two alternate when both have commands.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - command stage
     - command fields, unit through the command translation point, base and offset
   * - row stage
     - free-slot map row of the unit, merged with the allocation and the return of the same cycle,
       and the restore address base + offset
   * - egress
     - ``se_cmd_data`` with the lowest free slot for a launch or restore

At the egress load a launch or restore wave sets its live bit, its entry is queued for write port 1 of
``cse_save_lists`` with the new slot, and a restore wave is queued for ``cse_restore_mover``. Both
queues are four deep, and a restore wave is taken only while both have room for it and for the waves
ahead of it in the pipeline. After the last wave of a restored gang the gang marker follows in the mover queue, and the restored
report of ``cse_restore_mover`` ends the restoring state. A launched gang has no lines and sends no
marker. The arbiter reports it to ``cse_drain_ctrl`` in the cycle after its last command has left
``se_cmd``, so that its slice does not wait for the lines of an earlier restored gang.

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
   * - gang request sampled at the pins to the new state
     - 1
   * - grant cycle to ``se_cmd_valid``
     - 4
   * - commit of a save command to ``se_cmd_valid``
     - 3
   * - expiry to the first save command, gang of two members
     - 27
   * - resume sampled at the pins to the grant, gang of two members, idle fabric
     - 20

The last two rows depend on the bank and descriptor arbitration and were measured in a directed
simulation.

Unit translation
----------------

The compute-unit translation is the function ``unit_translate`` in ``cse_resume_arb``, the identity in
this design. It is called at two places only. ``demand_unit`` holds the translated units of loaded
entries for one cycle before the demand counters. ``command_unit`` in the command stage holds the unit
of every command ahead of the map row read and the egress register. Both are followed by a register,
which leaves a full cycle for a 40-entry lookup. The contexts hold raw units, and both write-backs are
built from raw fields.

Switch context
--------------

``cse_switch_ctx`` holds one gang switch. ``restore_mode`` is tied at the instance, so that the logic of
the other mode is removed in synthesis. A load finds the members from the membership copy, one a cycle
in ascending queue order, and reads their descriptors on its ``cse_qdt`` port. For each descriptor it
selects the waves to start and the entries to read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Waves to start
     - Entries read
   * - save
     - live waves of queues marked for save
     - the waves to start
   * - restore, idle gang
     - every wave below the wave count
     - every wave below the wave count
   * - restore, saved gang
     - waves with the saved bit set
     - every wave below the wave count, for the area check

Entries are read on four lanes, one for each bank, with up to four reads in flight on each lane. Each
wave entry (raw unit, slot, state size, save offset) and each member (base, priority) is a register
group behind its own ``cse_clock_gate``. The restore context checks the wave count and the unit of
each wave to start, and counts the area size of each member down by the state sizes of its entries,
so that a negative count is an area overrun. Once loaded, the context gives its waves in
member and then wave order. The lowest pending wave is picked into a pick register, and its fields
are read by AND-OR over the decoded index into the output register, which is a valid and ready stream
of one wave a cycle. The save context registers each retire from ``cse_drain_ctrl`` and then clears
the live flag of the wave, also while the wave waits in the output register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - ``scan_en`` is the test enable of the clock gates
   * - ``restore_mode``
     - in
     - 1
     - 0 save context, 1 restore context, tied
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1
     - start of a load, accepted while the context is idle
   * - ``load_gang``, ``load_saved``, ``load_queues``
     - in
     - 4, 1, 64
     - gang, whether it is saved (restore), queues marked for save (save)
   * - ``loaded``, ``load_error``
     - out
     - 1, 4
     - load finished, with ``ERR_NONE`` or the refusal code
   * - ``context_gang``, ``context_saved``
     - out
     - 4, 1
     - gang held and its saved flag
   * - ``unload``
     - in
     - 1
     - frees the context
   * - ``queue_enable``, ``queue_gang``
     - in
     - 64, 256
     - membership copy
   * - ``wave_rows``
     - in
     - 1024
     - live bits (save) or saved bits (restore) of every queue
   * - ``desc_valid``, ``desc_ready``, ``desc_queue``, ``desc_rvalid``, ``desc_rdata``
     - out, in, out, in, in
     - 1, 1, 6, 1, 256
     - one context port of ``cse_qdt``
   * - ``read_valid``, ``read_ready``, ``read_row``, ``read_rvalid``, ``read_rdata``
     - out, in, out, in, in
     - 4, 4, 32, 4, 256
     - four read lanes of ``cse_save_lists``
   * - ``entry_valid``, ``entry_unit``
     - out
     - 4, 24
     - raw unit of each loaded wave to start, registered, for the demand count
   * - ``retire_valid``, ``retire_queue``, ``retire_wave``
     - in
     - 1, 6, 4
     - retired wave (save context)
   * - ``wave_valid``, ``wave_ready``, ``wave_live``
     - out, in, out
     - 1
     - wave stream, and whether the wave is still live
   * - ``wave_member``, ``wave_number``, ``wave_queue``
     - out
     - 4, 4, 6
     - position of the wave
   * - ``wave_base``, ``wave_priority``
     - out
     - 42, 4
     - from the member's descriptor
   * - ``wave_unit``, ``wave_slot``, ``wave_lines``, ``wave_offset``
     - out
     - 6, 5, 10, 14
     - raw entry fields
   * - ``drained``
     - out
     - 1
     - loaded, with no wave left to give
