Design review
=============

Each row is a fault in the plan, shown by a concrete case, with the fix taken into the
specification and the test or run that covers it. Bench runs are named by their plusargs and are
described in the verification chapter. A row marked open has no covering result yet. Rows DR-19 to
DR-24 come from the rework after the first whole sign-off run, DR-25 from the slack check of run
``closure8``, DR-20 to DR-24 from a separate review of
the power grid and clock tree, which worked concrete cases through the floorplan document. Rows
DR-26 to DR-29 are faults of the RTL that the sign-off of ``closure8`` did not show, each mended in
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A queue runs 4 waves and one ends, and its slot goes to another gang. With only counts kept, the
       save sends 4 save commands, one of them to the finished wave. No lines return and every later
       save waits behind it.
     - serious
     - A live bit for each of the 64 x 16 waves. Slot-free events name queue and wave. Only live waves
       get a save command, and an ended event that crosses a save command counts as a save of no lines.
     - bench ``test=review_save``: a wave retired mid-slice before a save, and an ended event crossing
       a save command. Also ``test=cases`` and the random runs
   * - DR-2
     - Gang A is saved from unit 3 slot 0, gang B is then restored into slot 0, and A's restore command
       names slot 0 again.
     - serious
     - A free-slot map beside each unit's counter. Each launch or restore takes the lowest free slot and
       writes it back into the entry.
     - bench ``test=review_save``: slot reused between save and resume; the shader-engine model fails
       on a slot given twice in every run
   * - DR-3
     - A resume of a gang that is still saving loads stale offsets and reads lines that are still in
       the save buffer or posted in the fabric.
     - serious
     - Gang states. A resume of a draining or saving gang is held until idle or saved, and saved is set
       only after the last line has left on ``mf_wr``. The fabric returns the latest earlier write.
     - bench ``test=review_save``: suspend then resume one cycle apart with ``mf_wr`` credits held back
   * - DR-4
     - With one context in each direction, each gang boundary leaves 70 to 270 idle cycles, and the
       restore side also loses the memory latency.
     - serious
     - The save line address is formed at ingress and travels with the line, from a line-address table
       that is double-buffered by a handle bit. The restore request walker feeds the output walker
       through a FIFO, so the next gang loads during the memory latency.
     - bench ``test=workload``: 1,000 lines per 1,000 cycles each way and a gang gap of 0 cycles, with
       gangs whose queues all share bank 0
   * - DR-5
     - After the remap change the contexts hold translated units, and the offset write-back (no write
       mask) moves unit 5 to 6 and then to 7 on the next resume.
     - serious
     - Contexts keep raw units and write-backs are built from raw fields. Two translation points,
       identity before the change, with slack for a 40-to-1 lookup.
     - ``make remap-points`` after the tree of run ``cts_balance``: 1,000 ps of setup slack into
       ``demand_unit`` and 231 ps into the command's unit register. On the final database of run
       ``route_first``, with extracted parasitics and no repair after the tree, 997.5 ps and 81.0 ps.
       On the final database of run ``route_clean``, the same way, 900.4 ps and 112.6 ps, and after
       its repair on the routed database (run ``eco_clean``) 898.6 ps and 121.6 ps. ECO bench
       ``test=remap``: harvested units, the demand on translated units, and unit 5 to 6 and 6 to 7 over
       two save and restore round trips with the entries read back raw
   * - DR-6
     - Core reset alone: the AXI slave hands a write to a register file in reset. AXI reset alone: a
       stale read answer is returned after release.
     - serious
     - The slave holds every READY low while either reset or the core release window is active. A
       transaction cut by the core reset gets SLVERR, one cut by the AXI reset is dropped.
     - bench ``test=reset_core`` and ``test=reset_axi``, each ending with a reset entered while every
       input is held valid
   * - DR-7
     - Reset is registered and fanned out, so port logic leaves reset some cycles after the pin, and a
       partner's first credit pulses are lost or counted twice.
     - serious
     - Every port counts from edge 4 after its reset is high at the pin, all logic is released by then,
       and partners keep the same rule.
     - bench ``test=credit_reset``: pulses and an event at edge 3 and edge 4 on every link, and
       ``test=reset_core``: a gang request taken at edge 4, and credit pulses held high across the entry
       of a core reset, none of which may count after it
   * - DR-8
     - Two full contexts in flops take 91% of the north third and push the count to about 55,000 cells.
     - serious
     - About 40 bits a wave, contexts placed in the band regions, outline sized from the first synthesis.
     - first synthesis count by unit (run records ``first_synthesis`` and ``place_base``), contexts
       fenced west and east of the bands, use of each region in ``place_base``
   * - DR-9
     - ``axi_clk`` reaches its pin up to 35 ps after ``clk`` at FF, so a hold failure from ``clk`` to
       ``axi_clk`` is not seen if they are timed as coincident.
     - serious
     - A window of 50 ps either way at the pins, added to the setup and hold uncertainty between
       ``clk`` and ``axi_clk`` only, so that paths from ``axi_clk`` to itself do not carry it.
     - SDC of both modes, held by the early sign-off run in CI, and sign-off timing at SS and FF of
       runs ``signoff_first`` and ``signoff_clean``. In ``signoff_first`` the window was early and
       late source latency of ``axi_clk``, which also applied between ``axi_clk`` and itself, so the
       AXI input ports' hold paths carried both halves of it (-60.9 ps at FF at
       ``s_axi_araddr[2]``). In ``signoff_clean``, with the window as uncertainty between the clocks,
       every hold path from an AXI input meets at FF (the worst by 10.5 ps, ``s_axi_arvalid``), every
       hold path into ``u_axil_slave``, the crossing paths from ``clk`` among them, meets by 8.9 ps
       or more (both read from the command's FF slack table), and the ``axi_clk`` registers reach their clock
       within 14.0 ps of the ``clk`` registers that they exchange data with (``make clock-report``)
   * - DR-10
     - M5 and M7 are vertical, so only M6 crosses the macros, and one band's crossing uses about 69% of
       it before power vias.
     - minor
     - M6 named as the crossing layer, band gaps of 20 rows, M8 straps and via stacks over the gaps.
     - Global routing of run ``route_first``. With the router's usual 25% margin on every layer,
       8,317 routing cells still overflowed after 5 iterations, nearly all over the datapath bands
       and at the band edge below the control region. With a 10% margin on M6 and no clock spacing
       rule, 426 cells remained after 15 iterations, 228 of them on M5 and 107 on M6. Over the bands
       M2 to M5 are 74 to 83% used and M6 58% (``make congestion-png``). Detailed routing left
       15,836 violations after two iterations, and LVS finds 798 shorts. Floorplan trials at stock
       margins without the tree (floorplan document, Band crossings; run record floorplan_trials):
       the present arrangement keeps 308 overflowing cells, 243 of them over the outer save slices
       that 167 drain controller nets cross in band 0; fencing the control units north gave 960 and
       1,388, and spreading the slices or moving the north macros crossed the slices more. With the
       narrowed grid, run ``closure2`` kept 414 overflowing cells at global route with the tree, and
       of the 20,488 router violations after two iterations only 12 lie over the slices; the rest
       lie among the control cells in the north and in the context regions (``make drc-png``). With
       cells padded by two sites in global placement and one in legalization, run ``closure3``
       routed globally without overflow (M6 margin still 10%, clock rule still off), and its router
       left 795 violations after four iterations, none over the slices and 561 in the north control
       region. Those lay beside columns of clock buffers that the tree builder had stacked for the
       save mover's 128 entry trees. With each buffer moved beside its most central load and the
       router run to its limit, run ``closure4`` routed without overflow at global route (M6 at
       10%, clock rule on the trunk only) and without a violation after eight router iterations.
       With the platform's 25% on M6 the same tree kept 612 overflowing cells (M4 334, M6 243).
       Its sign-off LVS found no short, and DRC failed on M7.W.3 at the power stacks alone (DR-20).
       Run ``closure6`` (0.312 um macro straps, built from an empty folder) kept 214 overflowing
       edges beside save-list bank 3 at M6 10% and still routed without a violation after eight
       iterations, with LVS and DRC clean; with leaf clock nets split at 20 um, run
       ``closure6_split`` kept 20 at global route. Run ``closure7`` (the leaf split, from an empty
       folder) kept those 20 (M6 13, M4 5), routed without a violation after eight iterations at a
       peak of 47.7 GB, and its sign-off routing, LVS and DRC checks pass. Run ``closure8`` (from an
       empty folder) kept the same 20, routed without a violation after nine iterations at a peak
       of 47.7 GB with 22 to 24 GB of swap in use, and passed sign-off. Open: no overflow at the
       stock M6 margin, and the router's memory over the target of about 40 GB
   * - DR-11
     - A gang whose demand on one unit exceeds its slots is never granted and holds the restore context.
     - minor
     - Refused at load with an error.
     - bench ``test=review_resume``: 33 waves on one unit refused with ``ERR_DEMAND``, next gang
       proceeds
   * - DR-12
     - A register write moves a busy queue to another gang or changes a limit, and incrementally kept
       counts go stale.
     - minor
     - Descriptor and entry writes of a busy queue are refused with SLVERR. The limit compare is made at
       expiry.
     - bench ``test=review_resume``: SLVERR on a busy queue's descriptor and entry, limits changed
       mid-slice
   * - DR-13
     - A gang saved with 128 waves of 64 lines is resumed with a 1,000-cycle slice. If the slice starts
       at the grant, it expires while most restores are still in flight, and the waves restored after
       the decision never get a save command.
     - serious
     - A restoring state from grant until the last command and restore line have left. The slice
       starts, and a held suspend acts, only when the gang is running.
     - bench ``test=cases``: a held suspend and a 5-cycle slice during a long restore
   * - DR-14
     - Every slot-free event clears the live bit, so once a gang is saved nothing records which waves
       have a saved image. A resume then restores finished waves or none, and can lose slots.
     - serious
     - A saved bit for each wave, set by a saved event and cleared by its restore command. A saved gang
       counts demand and restores only waves with the bit set.
     - bench ``test=cases``: one queue drained and one saved with a wave ended before expiry, then
       resume
   * - DR-15
     - A drained queue polls a result from a queue of its gang that was saved, so its wave never ends
       and the gang never reaches saved.
     - serious
     - ``DRAIN_TIME_LIMIT``. Draining queues still live that many cycles after expiry are saved through
       the normal save path.
     - bench ``test=cases``: a draining queue whose waves never end, saved after the limit
   * - DR-16
     - The running sums of state sizes can exceed the queue's save area and overwrite the next queue's
       state, with no error.
     - serious
     - At resume load, a member whose state sizes sum above its area size refuses the gang with
       ``ERR_AREA``. The size field is protected like the base.
     - bench ``test=errors``: refusal by ``ERR_AREA``
   * - DR-17
     - A remap write during a switch or while waves are live sends commands to the wrong unit and loses
       slot counts.
     - serious
     - Remap writes are accepted only while no wave is live and no gang is pending, restoring, draining
       or saving, and get SLVERR otherwise.
     - ECO bench ``test=remap``: SLVERR and an unchanged table under each busy condition, acceptance
       while running gangs have no live wave, and a reset of each domain alone with the table in use
   * - DR-18
     - A gang resumed from saved whose waves have no restore lines is granted while the lines of the gang
       restored before it are held back by ``se_rs`` credits. The block keeps it restoring, with its
       slice not started, until those lines have left, where the specification had it running at its
       last command.
     - minor
     - Specification amended to restore order, RTL unchanged. Gangs resumed from saved become running in
       the order in which they were granted, and one without restore lines once its last command and
       every line of earlier restores have left. State changes stay in restore order, which is what the
       scheduler sees for gangs with lines too. No line or command is affected, only the start of that
       gang's slice.
     - bench ``test=cases``: a gang without lines restored behind a gang whose lines are held back,
       ``GANG_STATUS`` read before and after those lines leave
   * - DR-19
     - A gang request presented while ``rst_n`` has just fallen was taken for the three cycles
       that the reset needs to reach the units, and lost with the reset. Credits and AXI READY
       behaved the same way.
     - serious
     - Every ready and credit return is a register that takes the reset pin and both stages of its
       pipe, so it is driven low at the first edge that samples the reset low. A handshake seen at
       that edge is dropped by both sides, which take the same reset there (interface chapter,
       Clocks and resets).
     - bench ``test=reset_core``, ``test=reset_axi +axi_skew_ps=30`` and ``test=credit_reset``:
       every input held valid across the reset entry of each domain, no ready, credit or READY seen
       from entry edge 2, one transfer for each credit after the release
   * - DR-20
     - The power grid now puts M8 pairs and M5-to-M8 stacks over the staging slices, against the
       plan's rule for DR-10. Over one slice and band, 256 stream signals, 28 to 30 stack tracks and
       the nets that cross (363 at band 0's outer save slice in ``trial_base``) need about 364 of the
       394 usable M6 tracks at stock margin, and the stack pads may take 36 to 48 tracks if their
       spacing is counted from the M6 spacing table. The wide M5 macro straps take about 84 of the
       174 M5 tracks over a slice, and the stacks about 50 of the 130 M7 tracks. Stacks at the first
       M5 straps beside the west and east edges stand in front of 54 to 83 of the 1,024 M6 pins.
     - serious
     - Open. The grid is kept for the run that measures it (``route_closure1``), since its drop at
       the slices fell from 12.4% to 1.16% in the flow's own analysis. The next grid uses the fewest
       pairs over each slice row that the drop allows, narrower macro straps, stacks in line with
       the M6 tracks and pins clear of the stack rows, and the budget counts M5, M6 and M7 from the
       spacing tables.
     - ``route_closure1`` kept 646 overflowing cells at global route (M5 382) with the tree. Without
       the tree the grid's own cost was 440 overflowing cells with the 0.504 um macro straps and 318
       with 0.216 um straps, which the flow now uses (runs ``trial_grid`` and ``trial_gridnarrow``),
       at 1.74% of drop in the flow's analysis. In run ``closure2`` the sign-off ``ir`` check passed
       at 1.09% on each rail, and 12 router violations remained over the slices after two
       iterations. In run ``closure3`` ``ir`` passed again at 1.09%, and no router violation lay
       over the slices. Sign-off ``drc`` named 228 M7.W.3 markers in ``closure2`` and 222 in
       ``closure3``. They lie on the 0.192 um M7 pads of the stacks on the 0.216 um macro straps
       (traced on ``closure3``'s final database), and the straps are now 0.312 um, whose pads are
       0.288 um, at 1.42% of drop in the flow's analysis of ``closure3``'s placed design (floorplan
       chapter, Power grid). In run ``closure6``, the first with the wider straps, sign-off ``drc``
       passed with no failing rule and ``ir`` at 0.89% on VDD and 0.92% on VSS. Open: the straps'
       share of that run's 214 overflowing edges beside save-list bank 3 at global route
   * - DR-21
     - The derivation of the grid's drop at a slice places the end stacks up to 3.2 um from the
       strap end where the script leaves 4.57 um, which gives about 7.6 mV instead of 6.4 mV
       (measured 7.96 and 8.13 mV) and a margin of 0.6 mV in the 8.7 mV slice budget. The cells'
       estimate of 1.7 mV compares with 5.1 mV measured in the restore context.
     - minor
     - Open. The derivation is to be redone from the stack positions and the fenced context's
       density.
     - ``make grid-drop``; sign-off ``ir``
   * - DR-22
     - ``flow/sram_clocks.tcl`` hangs each SRAM on the nearest free register leaf. The descriptor
       table exchanges data with 32 gated lane registers, whose branches spread over 67 ps, so the
       50 ps hold need at its 256 data inputs can grow by tens of ps.
     - minor
     - Open. The leaf is to be chosen from the macro's own data partners through their clock gates.
       The partners' leaves lie behind their gates, so a buffer beside such a leaf would gate the
       SRAM's clock with the partners' enable. The buffer must hang on the ungated net ahead of the
       gate, with a delay that matches the gated branch.
     - ``make clock-report``; sign-off hold at the table's pins at FF
   * - DR-23
     - After the chains are stitched again in leaf order, a chain may end on an input port register
       (chains 12 and 13 ended on ``u_restore_mover/ingress_data[23]`` and ``[16]`` in the clock tree
       of ``route_closure1``), since only the last flop is checked and swapped with the one before.
       The same gap would let a chain end on the first stage of a reset pipe.
     - minor
     - Both stitches (``flow/scan_stitch.tcl`` at placement, ``flow/scan_restitch.tcl`` after the
       tree) end each chain on its last flop that no input port feeds through buffers
       (``flow/scan_ends.tcl``), and ``check-floorplan`` judges each chain's last flop
       (``scan_chain_ends``). The check found chains 2, 12 and 13 ending on port registers on the
       global placement of ``route_closure1``, and none on its tree database stitched again with
       the new script. The flow run ``closure2`` started before this fix.
     - ``make check-floorplan``; ``make check-floorplan-fault`` (a chain end traded with a port
       register fails it); sign-off ``crossings``
   * - DR-24
     - The clock tree record compares a spread of 84.5 ps of the port registers with the port skew
       bound of 58.8 ps, which sign-off applies to each register's distance from the mean.
     - minor
     - ``make clock-report`` prints each group's largest distance from its mean beside the
       spread and states the bound so. On the tree database of ``route_closure1`` with placement
       parasitics, the 2,319 ``clk`` port registers spread over 69.9 ps at SS and lie within
       38.0 ps of their mean.
     - sign-off ``clocks``; ``make clock-report``
   * - DR-25
     - The clock tree step splits each leaf net wider than 20 um and hangs the added leaf buffers on
       the leaf's input net (``flow/clock_spread.tcl``). Below a clock gate that net is short in
       the tree builder's plan, but with the split it carries all the gated branch's buffers: in
       run ``closure8`` the first net below save mover entry 41's gate drove 17 buffers over 64 x
       78 um from one ``BUFx24``, with no non-default rule, and its farthest buffer saw 295 ps of
       slew and 98.6 ps of wire delay at FF. The register behind it missed hold by 0.9 ps.
     - minor
     - Open. The repair after routing swaps the clock buffer of such an endpoint one flavour
       faster where its data path has nothing left to slow (``flow/vt_repair.tcl``), which met
       hold at +2.8 ps. In run ``closure9`` three scan inputs behind save mover slot 75 kept
       -15.3 ps after the hold repair at global route, which cannot change them; that stage now
       puts a delay cell in front of each scan input that still misses hold
       (``flow/post_global_route.tcl``), which took them to +4.6 ps in a trial on that database.
       In run ``closure10`` that repair reached its last slack with 153 buffers and added 570 more
       without a change before its cap stopped it; its cap at global route is now 0.2% of the
       instances, and in run ``closure11`` it stopped at 289 buffers with the same slack, four
       scan inputs got delay cells at the end of the stage, and hold stood at +2.6 ps by the
       stage's estimate. On the routed database of run ``closure12`` (the same global route) hold
       stood at -28.3 ps at 85 endpoints before the swaps and at -15.0 ps behind slot 75 after
       them, where the clock buffer swap changed nothing; the repair after routing now adds a round
       of repair with new cells and delay cells. The cause stays in the clock tree step, which run
       ``closure9`` runs unchanged: the split buffers want a level of their own, or their input net the clock rule
       and layers.
     - sign-off ``slack`` and ``electrical`` of ``closure8``; the path read by a scratch OpenROAD
       session on its repaired database (run record closure8)
   * - DR-26
     - A gang that enters the pending or the save order again finds its new row naming a gang still
       waiting as older, while that gang's row still names it as older from its earlier stay, since
       a row is written only when its own gang enters. No gang is then first: a refused gang resumed
       again while a later gang is pending makes the block launch gang 0 every few cycles and leave
       the later gang pending, and a gang that comes back to the save path while another waits for
       its handle context leaves both saving with no save command.
     - serious
     - An entering gang clears its column in every other row of both age matrices
       (``cse_drain_ctrl``), so a bit left from an earlier stay never names it older.
     - bench ``test=reentry``: a refused gang resumed again behind a pending gang (refused twice,
       every other gang launched once), and a gang sent back to the save path by a second suspend
       and by its drain time-out while a later gang waits (the waiting gang is saved first)
   * - DR-27
     - The AXI slave resets its state and its READY and VALID registers only from the pipe, three
       ``axi_clk`` edges after the pin. A read whose address was taken just before a one-cycle AXI
       reset keeps RVALID high after the release, and a master with RREADY high takes it as a
       response, while the interface drops the transaction.
     - serious
     - The slave is also held in reset while its port enable (the pin and both pipe stages) is low,
       so READY, RVALID and BVALID fall at the first ``axi_clk`` edge that samples ``axi_rst_n`` low.
     - bench ``test=reset_axi_phase``: AXI resets of one to six cycles at every edge of a local, a
       descriptor and an entry access, with BREADY and RREADY high and low; ``test=reset_axi``
       checks BVALID and RVALID at every reset entry
   * - DR-28
     - At power-up the register block's view of the AXI reset and the reset pipe have no reset, so
       after a one-cycle core reset the block can take the request that the slave holds from
       power-up. Its AXI-reset override then returns the decode state to idle with the table request
       still raised, and the descriptor table is written again and again with whatever the idle state
       captures.
     - serious
     - The register block's synchroniser is cleared by the core reset and samples both pipe stages,
       which fall at the edge at which the slave resets, and the override drops a table request
       raised in the decode state.
     - ``make check-powerup``: the bench with the power-up state placed in the slave, the pipe and
       the register block, checking that no descriptor word changes; ``make check-powerup-fault``
       runs it on the RTL with the mends of DR-27 and DR-28 undone, where it must fail. Any one of
       the four mends alone keeps this case from failing, so the check does not tell which one is
       missing, and no sign-off run reaches the drop of a table request in the decode state
   * - DR-29
     - A wave of state size 0 gets a save command, which adds no line to its buffer's outstanding
       count, and the shader engine holds back its ended event. The buffer closes once the other
       lines of that save have left, reads idle, and the save of a later gang opens it again with an
       entry at the same member and wave index. The late ended event then cancels that entry with the
       position recorded at the first commit: the later gang's lines fail the table lookup
       (``ERR_SAVE_TAG``) and are dropped, and the gang is reported saved without them.
     - serious
     - Each queue's save position is marked current at its commit and no longer once the buffer that
       it names is opened again (``cse_drain_ctrl``). An ended event sends a cancel only for a
       current position whose buffer does not open in the same cycle.
     - bench ``test=late_cancel``: the case with the ended event placed at every cycle from the
       later gang's suspend to past its saved event, with the first gang saved at expiry and at the
       drain time limit. It covers buffer 0 after a core reset, member 0 and wave 0, and one-queue
       gangs only
