diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -35,7 +35,7 @@
                  "+test=credit_reset,late_cancel", "+test=errors", "+test=review_save,review_resume",
                  "+test=cases", "+test=sweep",
                  "+test=random +seed=1", "+test=random +seed=2 +races",
-                 "+test=random +seed=3 +races", "+test=reentry,reset_axi_phase"]
+                 "+test=random +seed=3 +races", "+test=remap,reentry,reset_axi_phase"]
   },
   "spec": "doc/interface.rst",
   "model": "tb/cse_ref_model.sv",
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -48,13 +48,15 @@
 bit, saved bit, timer, slot map (all slots free), demand count, held request, error record and credit
 counter, and returns every register to its reset value. Lines in flight inside the block are lost. The
 descriptor table and the save-list banks keep their contents, but every queue counts as disabled until
-word 3 of its descriptor is written with byte 3 enabled. The AXI slave answers a transaction that it had
-accepted and not yet answered with SLVERR, and accepts nothing new until the core domain has left reset.
+word 3 of its descriptor is written with byte 3 enabled. The compute-unit remap table returns to the
+identity. The AXI slave answers a transaction that it had accepted and not yet answered with SLVERR,
+and accepts nothing new until the core domain has left reset.
 
 An AXI reset alone (``axi_rst_n`` low, ``rst_n`` high) drops a transaction in progress on both sides: no
 response is returned, and a write that was in progress may or may not have taken effect.
 ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first ``axi_clk`` edge at which ``axi_rst_n`` is
-sampled low. The core domain keeps running. The AXI slave holds every READY low while either reset is
+sampled low. The core domain keeps running, and its commands use the compute-unit remap table as it
+stands, which the AXI reset leaves unchanged. The AXI slave holds every READY low while either reset is
 asserted and until edge 4 of the core domain after the core reset.
 
 Ports
@@ -410,6 +412,10 @@
      - The command is sent. The event then counts as crossing that command.
    * - A register write to a busy queue's descriptor or save-list entry
      - Refused with SLVERR, nothing changes.
+   * - A remap write that meets a gang becoming pending, a slice expiring, or the last live wave
+       retiring
+     - Either refused, or accepted. An accepted write takes effect before the first translation of that
+       switch.
    * - A change of a drain limit during a slice
      - Takes effect at the next expiry.
    * - Several gangs expiring in one cycle
@@ -422,7 +428,10 @@
 A write that is refused or names no register gets SLVERR. A read of an address that names no register
 gets SLVERR with data 0. A queue is busy when it is a member of a gang that is not idle. A write to the
 descriptor or a save-list entry of a busy queue, or one that would make a queue a member of a gang that
-is not idle, is refused.
+is not idle, is refused. The remap table is locked while a wave is live or a gang is pending,
+restoring, draining or saving. A write to ``UNIT_REMAP`` is refused while the table is locked, and when
+byte 0 is enabled and bits 5:0 name a unit of 40 or above. A write with byte 0 disabled changes nothing.
+It gets SLVERR while the table is locked and OKAY otherwise.
 
 .. list-table::
    :header-rows: 1
@@ -514,6 +523,12 @@
      - RW
      -
      - Word k (0 or 1) of the save-list entry of wave w of queue q.
+   * - 0x4000 + 4u
+     - ``UNIT_REMAP[u]``
+     - RW
+     - u
+     - Bits 5:0, the unit that commands and the demand use for raw unit u (0 to 39). Bits 31:6 read as
+       0 and are ignored on write.
 
 Descriptor words, held in the descriptor table:
 
@@ -575,57 +590,22 @@
 The block's own write-backs build the whole entry from its fields, so reserved bits read as 0 after
 one. The contents of the descriptor table and the banks are unknown after power-up.
 
-Late change: compute-unit remap
--------------------------------
+Compute-unit remap
+------------------
 
-The late change adds a compute-unit remap table and is built as an ECO of the frozen design. The frozen
-design does not decode the table's addresses: a read of 0x4000 to 0x409C gets SLVERR with data 0, and a
-write gets SLVERR and changes nothing.
-
-The table holds one entry for each raw unit number 0 to 39 that a save-list entry can name. Every launch,
-restore and save command carries the unit that the table gives for the raw unit of its entry, and the
-demand of a gang at resume is counted on those units, both for ``ERR_DEMAND`` and for the grant. Units
-named by slot-free events, ``UNIT_FREE`` and ``UNIT_MAP`` are translated units. Several raw units may
-share one translated unit. Save-list entries keep the raw unit. The block's write-backs at launch,
+The remap table was added after RTL freeze, as an ECO of the frozen design, to serve harvested compute
+units. It holds one entry for each raw unit number 0 to 39 that a save-list entry can name. Every
+launch, restore and save command carries the unit that the table gives for the raw unit of its entry,
+and the demand of a gang at resume is counted on those units, both for ``ERR_DEMAND`` and for the grant.
+Units named by slot-free events, ``UNIT_FREE`` and ``UNIT_MAP`` are translated units. Several raw units
+may share one translated unit. Save-list entries keep the raw unit. The block's write-backs at launch,
 restore and save store the raw unit that they read, so each command is translated exactly once and a
-saved gang is restored through the table in force at its resume. A wave to start whose raw unit is 40 or
-above refuses its gang with ``ERR_ENTRY``, as before.
-
-.. list-table::
-   :header-rows: 1
-
-   * - Offset
-     - Name
-     - Access
-     - Reset
-     - Description
-   * - 0x4000 + 4u
-     - ``UNIT_REMAP[u]``
-     - RW
-     - u
-     - Bits 5:0, the unit that commands and the demand use for raw unit u (0 to 39). Bits 31:6 read as
-       0 and are ignored on write.
-
-The table is locked while a wave is live or a gang is pending, restoring, draining or saving. A write to
-``UNIT_REMAP`` while the table is locked gets SLVERR and the table is unchanged. Idle and saved gangs,
-and running gangs without a live wave, do not lock it. A write also gets SLVERR and changes nothing when
-byte 0 is enabled and bits 5:0 name a unit of 40 or above. A write with byte 0 disabled changes nothing.
-It gets SLVERR while the table is locked and OKAY otherwise. Reads are answered at any time.
-
-.. list-table::
-   :header-rows: 1
-
-   * - Case
-     - Outcome
-   * - A remap write that meets a gang becoming pending, or a slice expiring, or the last live wave
-       retiring
-     - Either refused, or accepted. An accepted write takes effect before the first translation of that
-       switch.
+saved gang is restored through the table in force at its resume. A wave to start whose raw unit is 40
+or above refuses its gang with ``ERR_ENTRY``.
 
-The table is held in the core domain, where the register block writes it on ``clk``. A core reset alone
-returns every entry to the identity. An AXI reset alone leaves the table unchanged, except that a
-table write in progress may or may not have taken effect, as for every other register. Commands that
-the core domain sends during an AXI reset use the table as it stands.
+The table can be written while every gang is idle, saved, or running without a live wave. The
+register map gives the rule and the reset value, and the clocks and resets section what each reset does
+to the table.
 
 Performance
 -----------
diff -ruN a/doc/units/control.rst b/doc/units/control.rst
--- a/doc/units/control.rst
+++ b/doc/units/control.rst
@@ -220,12 +220,15 @@
 Unit translation
 ----------------
 
-The compute-unit translation is the function ``unit_translate`` in ``cse_resume_arb``, the identity in
-this design. It is called at two places only. ``demand_unit`` holds the translated units of loaded
-entries for one cycle before the demand counters. ``command_unit`` in the command stage holds the unit
-of every command ahead of the map row read and the egress register. Both are followed by a register,
-which leaves a full cycle for a 40-entry lookup. The contexts hold raw units, and both write-backs are
-built from raw fields.
+The compute-unit translation is the module ``cse_unit_remap``, a lookup of the raw unit in the remap
+table that ``cse_regs`` holds. It is used at two places only. ``demand_unit`` holds the translated
+units of loaded entries for one cycle before the demand counters, through one lookup for each of the
+four lanes. ``command_unit`` in the command stage holds the unit of every command ahead of the map row
+read and the egress register. The command stage looks up the save command's unit and the restored or
+launched wave's unit each ahead of its select, so the lookup stays off the late ``take_save`` path.
+Both points are followed by a register, which leaves a full cycle for the lookup. The contexts hold raw
+units, and both write-backs are built from raw fields, kept in ``command_raw_unit`` and
+``row_raw_unit`` beside the translated registers.
 
 Switch context
 --------------
diff -ruN a/rtl/bernina_cse.sv b/rtl/bernina_cse.sv
--- a/rtl/bernina_cse.sv
+++ b/rtl/bernina_cse.sv
@@ -172,6 +172,9 @@
   logic          gang_saved_event;
   logic          gang_idle_event;
 
+  // compute-unit remap
+  logic [239:0]  unit_remap;
+
   // save context
   logic          save_load_valid;
   logic          save_load_ready;
@@ -585,7 +588,8 @@
     .mover_marker          (mover_marker),
     .mover_gang            (mover_gang),
     .unit_free             (unit_free),
-    .unit_map              (unit_map)
+    .unit_map              (unit_map),
+    .unit_remap            (unit_remap)
   );
 
   cse_save_mover #(
@@ -724,7 +728,8 @@
     .error_info        ({12'd0, line_error_tag, control_error_info}),
     .gang_saved_event  (gang_saved_event),
     .gang_idle_event   (gang_idle_event),
-    .irq               (irq)
+    .irq               (irq),
+    .unit_remap        (unit_remap)
   );
 
 endmodule
diff -ruN a/rtl/cse_regs.sv b/rtl/cse_regs.sv
--- a/rtl/cse_regs.sv
+++ b/rtl/cse_regs.sv
@@ -57,7 +57,10 @@
   input  logic [127:0]  error_info,
   input  logic          gang_saved_event,
   input  logic          gang_idle_event,
-  output logic          irq
+  output logic          irq,
+
+  // compute-unit remap table
+  output logic [239:0]  unit_remap
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4243_5345;
@@ -140,6 +143,7 @@
   logic       select_queue;
   logic       select_unit_free;
   logic       select_unit_map;
+  logic       select_remap;
   logic       select_local;
   logic       local_known;
   logic [5:0] status_index;
@@ -151,6 +155,7 @@
     select_queue = held_addr[15:8] == 8'h02;
     select_unit_free = held_addr[15:8] == 8'h03 && held_addr[7:2] < 6'(NUM_UNITS);
     select_unit_map = held_addr[15:8] == 8'h04 && held_addr[7:2] < 6'(NUM_UNITS);
+    select_remap = held_addr[15:8] == 8'h40 && held_addr[7:2] < 6'(NUM_UNITS);
     status_index = held_addr[7:2];
     case ({held_addr[15:2], 2'b00})
       ADDR_ID,
@@ -165,10 +170,11 @@
       ADDR_ERROR_COUNT: local_known = 1'b1;
       default: local_known = 1'b0;
     endcase
-    select_local = local_known || select_gang || select_queue || select_unit_free || select_unit_map;
+    select_local = local_known || select_gang || select_queue || select_unit_free || select_unit_map || select_remap;
     if (held_addr[1:0] != 2'b00) begin
       select_table = 1'b0;
       select_list = 1'b0;
+      select_remap = 1'b0;
       select_local = 1'b0;
     end
   end
@@ -280,6 +286,7 @@
   logic [31:0] queue_word;
   logic [5:0]  free_word;
   logic [31:0] map_word;
+  logic [5:0]  remap_word;
   logic [31:0] status_rdata;
 
   always_comb begin
@@ -289,6 +296,7 @@
     queue_word = '0;
     free_word = '0;
     map_word = '0;
+    remap_word = '0;
     for (int gang = 0; gang < 16; gang++)
       gang_word |= {10{index_select[gang]}} & gang_status[gang*10 +: 10];
     for (int queue = 0; queue < 64; queue++)
@@ -296,11 +304,63 @@
     for (int unit = 0; unit < NUM_UNITS; unit++) begin
       free_word |= {6{index_select[unit]}} & unit_free[unit*6 +: 6];
       map_word |= {32{index_select[unit]}} & unit_map[unit*32 +: 32];
+      remap_word |= {6{index_select[unit]}} & unit_remap[unit*6 +: 6];
     end
     status_rdata = {32{select_gang}} & 32'(gang_word);
     status_rdata |= {32{select_queue}} & queue_word;
     status_rdata |= {32{select_unit_free}} & 32'(free_word);
     status_rdata |= {32{select_unit_map}} & map_word;
+    status_rdata |= {32{select_remap}} & 32'(remap_word);
+  end
+
+  // A remap write is refused while a wave is live or a gang is pending, restoring, draining or saving.
+  // The flag lags the gang states and live bits by one cycle. A write accepted in that cycle still takes
+  // effect before the switch's first translation, which follows its load by more than one cycle.
+  logic switch_busy;
+  logic remap_busy;
+
+  always_comb begin
+    switch_busy = queue_live != '0;
+    for (int gang = 0; gang < 16; gang++)
+      switch_busy |= gang_status[gang*10 +: 3] inside {cse_pkg::GANG_PENDING, cse_pkg::GANG_RESTORING, cse_pkg::GANG_DRAINING,
+                                                     cse_pkg::GANG_SAVING};
+  end
+
+  always_ff @(posedge clk) begin
+    remap_busy <= switch_busy;
+  end
+
+  // compute-unit remap table
+  // A write is also refused when it names a unit of 40 or above. Byte 0 alone carries the entry.
+  logic       remap_refused;
+  logic       remap_write;
+  logic [5:0] remap_clear;
+  logic [5:0] remap_set;
+
+  assign remap_refused = held_write && select_remap && (remap_busy || (held_wstrb[0] && held_wdata[5:0] >= 6'(NUM_UNITS)));
+  assign remap_write = local_write && select_remap && held_wstrb[0] && !remap_refused;
+
+  // The identity is loaded at reset through the write data. A bit that resets to 0 takes the data forced
+  // low, a bit that resets to 1 the data forced high, so no entry needs a reset gate of its own.
+  assign remap_clear = held_wdata[5:0] & {6{local_rst_n}};
+  assign remap_set = held_wdata[5:0] | {6{!local_rst_n}};
+
+  for (genvar unit = 0; unit < NUM_UNITS; unit++) begin : g_remap
+    logic       entry_clk;
+    logic [5:0] physical;
+
+    cse_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (!local_rst_n || (remap_write && index_select[unit])),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      physical <= (remap_set & 6'(unit)) | (remap_clear & ~6'(unit));
+    end
+
+    assign unit_remap[unit*6 +: 6] = physical;
   end
 
   // read data of local and status registers
@@ -412,7 +472,7 @@
 
   always_ff @(posedge response_clk) begin
     if (state == STATE_LOCAL) begin
-      rsp_error <= !select_local;
+      rsp_error <= !select_local || remap_refused;
       rsp_rdata <= select_local && !held_write ? local_rdata : '0;
     end else begin
       rsp_error <= qdt_refused || list_refused;
diff -ruN a/rtl/cse_resume_arb.sv b/rtl/cse_resume_arb.sv
--- a/rtl/cse_resume_arb.sv
+++ b/rtl/cse_resume_arb.sv
@@ -79,7 +79,10 @@
 
   // status
   output logic [239:0]  unit_free,
-  output logic [1279:0] unit_map
+  output logic [1279:0] unit_map,
+
+  // compute-unit remap table
+  input  logic [239:0]  unit_remap
 );
 
   import cse_pkg::*;
@@ -92,12 +95,6 @@
   localparam logic [1:0] ARB_GRANT = 2'd2;
   localparam logic [1:0] ARB_WALK = 2'd3;
 
-  // Compute-unit translation, the identity until the remap table is added. It is used at exactly two
-  // places, demand_unit and command_unit, each followed by a register so that a 40-entry lookup fits.
-  function automatic logic [5:0] unit_translate(input logic [5:0] raw_unit);
-    return raw_unit;
-  endfunction
-
   function automatic logic [31:0] lowest_slot(input logic [31:0] value);
     logic [31:0] below;
     below = value << 1;
@@ -130,9 +127,22 @@
       demand_valid <= entry_valid;
   end
 
+  // Compute-unit translation through the remap table, at exactly two places: demand_unit and
+  // command_unit, each followed by a register so that a 40-entry lookup fits. Every lookup is an
+  // instance of cse_unit_remap, so that its cells are found by their instance's name.
+  logic [5:0] entry_physical [4];
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_demand_remap
+    cse_unit_remap u_remap (
+      .unit_remap (unit_remap),
+      .raw_unit   (entry_unit[lane*6 +: 6]),
+      .unit       (entry_physical[lane])
+    );
+  end
+
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 4; lane++)
-      demand_unit[lane] <= unit_translate(entry_unit[lane*6 +: 6]);
+      demand_unit[lane] <= entry_physical[lane];
   end
 
   for (genvar unit = 0; unit < UNITS; unit++) begin : g_demand
@@ -329,11 +339,28 @@
       command_valid <= take;
   end
 
+  // The command stage translates both of its sources ahead of the select, which keeps the lookup off
+  // the late take_save path.
+  logic [5:0] save_physical;
+  logic [5:0] wave_physical;
+
+  cse_unit_remap u_save_remap (
+    .unit_remap (unit_remap),
+    .raw_unit   (save_command_unit),
+    .unit       (save_physical)
+  );
+
+  cse_unit_remap u_wave_remap (
+    .unit_remap (unit_remap),
+    .raw_unit   (wave_unit),
+    .unit       (wave_physical)
+  );
+
   always_ff @(posedge clk) begin
     command_save <= take_save;
     if (take_save) begin
       command_op <= CMD_SAVE;
-      command_unit <= unit_translate(save_command_unit);
+      command_unit <= save_physical;
       command_raw_unit <= save_command_unit;
       command_slot <= save_command_slot;
       command_queue <= save_command_queue;
@@ -343,7 +370,7 @@
       command_priority <= save_command_priority;
     end else begin
       command_op <= ctx_saved ? CMD_RESTORE : CMD_LAUNCH;
-      command_unit <= unit_translate(wave_unit);
+      command_unit <= wave_physical;
       command_raw_unit <= wave_unit;
       command_slot <= '0;
       command_queue <= wave_queue;
diff -ruN a/rtl/cse_unit_remap.sv b/rtl/cse_unit_remap.sv
--- a/rtl/cse_unit_remap.sv
+++ b/rtl/cse_unit_remap.sv
@@ -0,0 +1,17 @@
+module cse_unit_remap (
+  input  logic [239:0] unit_remap,
+  input  logic [5:0]   raw_unit,
+  output logic [5:0]   unit
+);
+
+  import cse_pkg::*;
+
+  // A raw unit of 40 or above translates to 0, which is harmless because its gang is refused with
+  // ERR_ENTRY before any command.
+  always_comb begin
+    unit = '0;
+    for (int entry = 0; entry < NUM_UNITS; entry++)
+      unit = unit | (unit_remap[entry*6 +: 6] & {6{raw_unit == 6'(entry)}});
+  end
+
+endmodule
diff -ruN a/tb/bernina_cse_tb.sv b/tb/bernina_cse_tb.sv
--- a/tb/bernina_cse_tb.sv
+++ b/tb/bernina_cse_tb.sv
@@ -384,6 +384,8 @@
              model.race_events, model.race_outcome.num(), counts[1], counts[0], counts[2], counts[3], counts[4]);
     $display("races: %0d descriptor or entry writes met a change between busy and idle: %0d answered OKAY, %0d SLVERR",
              model.write_races_okay + model.write_races_refused, model.write_races_okay, model.write_races_refused);
+    $display("races: %0d remap writes met a change of the remap busy rule: %0d answered OKAY, %0d SLVERR",
+             model.remap_races_okay + model.remap_races_refused, model.remap_races_okay, model.remap_races_refused);
   endfunction
 
   task automatic core_step();
@@ -1136,6 +1138,7 @@
         "reentry": test_reentry();
         "reset_axi_phase": test_reset_axi_phase();
         "powerup": test_powerup();
+        "remap": test_remap();
         default: bench_fail($sformatf("unknown test %s", tests[i]));
       endcase
       $display("test %s: %0d failed checks", test_running, bench_failures - failures);
diff -ruN a/tb/cse_ref_model.sv b/tb/cse_ref_model.sv
--- a/tb/cse_ref_model.sv
+++ b/tb/cse_ref_model.sv
@@ -124,6 +124,14 @@
     longint ended_at[QUEUES][WAVES];
     int save_handle[QUEUES][WAVES];
 
+    // compute-unit remap table, with the entries that a write cut by a reset left unknown
+    int remap[UNITS];
+    bit remap_known[UNITS];
+    bit remap_was_busy;
+    longint remap_edge;
+    int remap_races_okay;
+    int remap_races_refused;
+
     // units
     bit [31:0] free_map[UNITS];
     longint freed_at[UNITS][SLOTS];
@@ -215,11 +223,15 @@
         end
       end
       for (int u = 0; u < UNITS; u++) begin
+        remap[u] = u;
+        remap_known[u] = 1;
         free_map[u] = '1;
         unit_free[u] = SLOTS;
         demand[u] = 0;
         for (int s = 0; s < SLOTS; s++) freed_at[u][s] = -1000;
       end
+      remap_was_busy = 0;
+      remap_edge = cycle;
       pending.delete();
       restore_gang = -1;
       restore_granted = 0;
@@ -315,6 +327,22 @@
       return int'(entry[q][w][1][13:0]);
     endfunction
 
+    // the unit that a command names for a raw save-list unit
+    function int translate(int u);
+      if (u >= UNITS) return u;
+      if (!remap_known[u]) fail($sformatf("remap entry %0d is unknown (a write to it was cut by a reset)", u));
+      return remap[u];
+    endfunction
+
+    // a remap write is refused while a wave is live or a gang is pending, restoring, draining or saving
+    function bit remap_busy();
+      for (int g = 0; g < GANGS; g++)
+        if (state[g] == ST_PENDING || state[g] == ST_RESTORING || state[g] == ST_DRAINING || state[g] == ST_SAVING)
+          return 1;
+      foreach (live[q, w]) if (live[q][w]) return 1;
+      return 0;
+    endfunction
+
     function void members(int g, ref int list[$]);
       list.delete();
       for (int q = 0; q < QUEUES; q++)
@@ -348,6 +376,7 @@
 
     function void set_state(int g, int value);
       if (verbose) $display("%0d model gang %0d state %0d -> %0d", cycle, g, state[g], value);
+      if (value == ST_PENDING || value == ST_RESTORING || value == ST_DRAINING || value == ST_SAVING) remap_edge = cycle;
       if ((state[g] == ST_IDLE) != (value == ST_IDLE)) idle_edge[g] = cycle;
       state[g] = value;
       last_change[g] = cycle;
@@ -560,7 +589,7 @@
               area_sum += entry_lines(q, w);
               if (!from_saved || saved[q][w]) begin
                 if (entry_unit(q, w) >= UNITS) code = E_ENTRY;
-                else load[entry_unit(q, w)]++;
+                else load[translate(entry_unit(q, w))]++;
               end
             end
             if (code != 0) break;
@@ -586,7 +615,7 @@
               command.queue = q;
               command.wave = w;
               command.op = from_saved ? OP_RESTORE : OP_LAUNCH;
-              command.unit = entry_unit(q, w);
+              command.unit = translate(entry_unit(q, w));
               command.lines = entry_lines(q, w);
               command.priority_level = priority_of(q);
               command.handle_low = handle_low(i, w);
@@ -811,6 +840,9 @@
         if (ended_at[q][w] >= cycle - window) crossing = 1;
         else fail($sformatf("%s for a wave that ended at cycle %0d", what, ended_at[q][w]));
       end
+      if (command.unit != translate(entry_unit(q, w)))
+        fail($sformatf("%s (raw %h) names unit %0d, but raw unit %0d translates to %0d", what, command.raw, command.unit,
+                       entry_unit(q, w), translate(entry_unit(q, w))));
       if (command.unit != wave_unit[q][w] || command.slot != wave_slot[q][w] || command.lines != entry_lines(q, w) ||
           command.priority_level != priority_of(q) || (command.handle & 10'h1FF) != handle_low(member_index(q), w))
         fail($sformatf("%s (raw %h) differs from expected unit %0d slot %0d lines %0d priority %0d handle %03h",
@@ -1027,6 +1059,10 @@
         end
       end
       load_next();
+      if (remap_busy() != remap_was_busy) begin
+        remap_was_busy = !remap_was_busy;
+        remap_edge = cycle;
+      end
     endfunction
 
     function void finish_switch(int g, int value);
@@ -1045,6 +1081,11 @@
       end
     endfunction
 
+    function bit any_start_unsure();
+      for (int g = 0; g < GANGS; g++) if (start_unsure(g)) return 1;
+      return 0;
+    endfunction
+
     // no transition is due within margin cycles and nothing is in flight
     function bit settled(int margin);
       if (pending.size() > 0 || restore_gang >= 0 || restore_flight.size() > 0 || save_flight.size() > 0 ||
@@ -1121,6 +1162,10 @@
         data = free_map[int'(address - REG_UNIT_MAP) / 4];
         return RESP_OKAY;
       end
+      if (address >= REG_UNIT_REMAP && address < REG_UNIT_REMAP + 16'd160) begin
+        data = 32'(remap[int'(address - REG_UNIT_REMAP) / 4]);
+        return RESP_OKAY;
+      end
       case (address)
         REG_ID: data = ID_VALUE;
         REG_CONFIG: data = 32'(gang_width);
@@ -1149,6 +1194,8 @@
         int k = (offset % 32) / 4;
         return desc_known[q][k] | (k == 3 && enable_cleared[q] ? 32'h0100_0000 : 32'h0);
       end
+      if (address[1:0] == 0 && address >= REG_UNIT_REMAP && address < REG_UNIT_REMAP + 16'd160)
+        return remap_known[int'(address - REG_UNIT_REMAP) / 4] ? 32'hFFFFFFFF : 32'h0;
       if (address == REG_CONFIG) return 32'hF;
       if (address == REG_ERROR_CODE) return irq_status[0] ? 32'hF : 32'h0;
       if (address == REG_ERROR_INFO) return irq_status[0] ? 32'hFFFFFFFF : 32'h0;
@@ -1168,6 +1215,9 @@
     // a table write that may or may not have taken effect leaves unknown the bits that it would change
     function void forget_write(bit [15:0] address, bit [3:0] strobe, bit [31:0] data);
       if (address[1:0] != 0) return;
+      if (address >= REG_UNIT_REMAP && address < REG_UNIT_REMAP + 16'd160 && strobe[0] && data[5:0] < UNITS &&
+          int'(data[5:0]) != remap[int'(address - REG_UNIT_REMAP) / 4])
+        remap_known[int'(address - REG_UNIT_REMAP) / 4] = 0;
       if (address >= REG_ENTRY && address < REG_ENTRY + 16'h2000) begin
         int offset = int'(address - REG_ENTRY);
         int q = offset / 128;
@@ -1234,6 +1284,25 @@
         if (k == 3) enable_cleared[q] = 0;
         return RESP_OKAY;
       end
+      if (address >= REG_UNIT_REMAP && address < REG_UNIT_REMAP + 16'd160) begin
+        int u = int'(address - REG_UNIT_REMAP) / 4;
+        bit racing = issued >= 0 && (remap_edge >= issued - 64 || any_start_unsure());
+        if (strobe[0] && data[5:0] >= UNITS) return RESP_SLVERR;
+        if (!racing) begin
+          if (remap_busy()) return RESP_SLVERR;
+        end else if (response == RESP_OKAY) begin
+          if (verbose) $display("%0d model remap write to %0d issued at %0d meets the busy change at %0d", cycle, u, issued, remap_edge);
+          remap_races_okay++;
+        end else begin
+          remap_races_refused++;
+          return RESP_SLVERR;
+        end
+        if (strobe[0]) begin
+          remap[u] = int'(data[5:0]);
+          remap_known[u] = 1;
+        end
+        return RESP_OKAY;
+      end
       case (address)
         REG_GANG_DRAIN_LIMIT: gang_drain_limit = merge(gang_drain_limit, data, strobe) & 32'h3FF;
         REG_QUEUE_DRAIN_LIMIT: queue_drain_limit = merge(queue_drain_limit, data, strobe) & 32'h1F;
diff -ruN a/tb/cse_tb_pkg.sv b/tb/cse_tb_pkg.sv
--- a/tb/cse_tb_pkg.sv
+++ b/tb/cse_tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam bit [15:0] REG_UNIT_MAP = 16'h0400;
   localparam bit [15:0] REG_DESC = 16'h1000;
   localparam bit [15:0] REG_ENTRY = 16'h2000;
+  localparam bit [15:0] REG_UNIT_REMAP = 16'h4000;
 
   localparam bit [31:0] ID_VALUE = 32'h42435345;
 
@@ -150,6 +151,10 @@
     return REG_ENTRY + 16'(queue * 128 + wave * 8 + word * 4);
   endfunction
 
+  function automatic bit [15:0] remap_address(int unit);
+    return REG_UNIT_REMAP + 16'(unit * 4);
+  endfunction
+
   function automatic bit [31:0] desc_word3(int wave_count, int gang, int priority_level, bit enable);
     bit [31:0] word;
     word = '0;
diff -ruN a/tb/cse_tb_tests.svh b/tb/cse_tb_tests.svh
--- a/tb/cse_tb_tests.svh
+++ b/tb/cse_tb_tests.svh
@@ -526,11 +526,11 @@
     reg_check(16'h04A0);
     reg_check(16'h0800);
     reg_check(16'h1800);
-    reg_check(16'h4000);
+    reg_check(16'h40A0);
     reg_check(16'hFFFC);
     reg_write(16'h0008, 32'h1);
     reg_write(16'h0800, 32'h1);
-    reg_write(16'h4000, 32'h1);
+    reg_write(16'h40A0, 32'h1);
     reg_write(REG_GANG_DRAIN_LIMIT, 32'h12345678, 4'b0001);
     reg_check(REG_GANG_DRAIN_LIMIT);
     reg_write(REG_GANG_DRAIN_LIMIT, 32'h0000AB00, 4'b0010);
@@ -1425,3 +1425,336 @@
     reg_check(REG_GANG_DRAIN_LIMIT);
     check_errors();
   endtask
+
+  // compute-unit remap cases
+  task automatic test_remap();
+    max_cycles = 60000;
+    fabric.latency = 60;
+    start_block();
+    reg_write(REG_IRQ_ENABLE, 32'h7);
+    remap_map();
+    remap_harvest();
+    remap_permuted();
+    remap_demand();
+    remap_chain();
+    remap_refusals();
+    remap_resets();
+  endtask
+
+  // past the cycles in which the block may still see the last change of the busy rule
+  task automatic remap_quiet();
+    while (cycle - model.remap_edge < 70) @(core_done);
+  endtask
+
+  task automatic remap_identity();
+    remap_quiet();
+    for (int u = 0; u < UNITS; u++) reg_write(remap_address(u), 32'(u));
+  endtask
+
+  // units 10 and 11 harvested, so raw units from 10 up move two units on
+  task automatic remap_harvested();
+    remap_quiet();
+    for (int u = 0; u < UNITS; u++) reg_write(remap_address(u), 32'(u < 10 ? u : u < 38 ? u + 2 : u - 38));
+  endtask
+
+  // reset value, register map and byte lanes
+  task automatic remap_map();
+    for (int u = 0; u < UNITS; u++) reg_check(remap_address(u));
+    reg_check(remap_address(UNITS));
+    reg_check(16'h40FC);
+    reg_check(16'h4100);
+    reg_write(remap_address(UNITS), 32'h1);
+    reg_write(16'h4100, 32'h1);
+    for (int u = 0; u < UNITS; u++) reg_write(remap_address(u), 32'hFFFF_FFC0 | 32'((u * 7 + 3) % UNITS));
+    for (int u = 0; u < UNITS; u++) reg_check(remap_address(u));
+    reg_write(remap_address(3), 32'h0000_0027, 4'b1110);
+    reg_write(remap_address(3), 32'd40);
+    reg_write(remap_address(3), 32'd63);
+    reg_write(remap_address(4), 32'hFFFF_FF05, 4'b0001);
+    reg_write(remap_address(5), 32'h0000_0100);
+    for (int u = 3; u < 6; u++) reg_check(remap_address(u));
+    remap_identity();
+  endtask
+
+  // launch, save and restore commands through a table that skips two harvested units
+  task automatic remap_harvest();
+    remap_harvested();
+    configure_gang_queue(0, 1, 6, 8, 6, area_base(0));
+    configure_gang_queue(1, 1, 6, 8, 9, area_base(1));
+    gang(GANG_RESUME, 1, 100000);
+    wait_state(1, ST_RUNNING);
+    check_status('{1}, '{0, 1}, '{6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17});
+    gang(GANG_SUSPEND, 1, 0);
+    wait_state(1, ST_SAVED);
+    gang(GANG_RESUME, 1, 100000);
+    wait_state(1, ST_RUNNING);
+    check_status('{1}, '{0, 1}, '{6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17});
+    gang(GANG_SUSPEND, 1, 0);
+    wait_state(1, ST_SAVED);
+  endtask
+
+  // Every raw unit through a permutation, one wave on each from queues of all four banks, so that each
+  // lane's lookup sees every entry. Every unit's free count and map are read while the gang runs.
+  task automatic remap_permuted();
+    int units[$];
+    remap_quiet();
+    for (int u = 0; u < UNITS; u++) reg_write(remap_address(u), 32'((u * 7 + 3) % UNITS));
+    for (int u = 0; u < UNITS; u++) units.push_back(u);
+    for (int i = 0; i < 4; i++) configure_gang_queue(40 + i, 11, 10, 2, 10 * i, area_base(40 + i));
+    gang(GANG_RESUME, 11, 100000);
+    wait_state(11, ST_RUNNING);
+    check_status('{11}, '{40, 41, 42, 43}, units);
+    gang(GANG_SUSPEND, 11, 0);
+    wait_state(11, ST_SAVED);
+    gang(GANG_RESUME, 11, 100000);
+    wait_state(11, ST_RUNNING);
+    check_status('{11}, '{40, 41, 42, 43}, units);
+    gang(GANG_SUSPEND, 11, 0);
+    wait_state(11, ST_SAVED);
+  endtask
+
+  // the demand is counted on translated units, for the refusal and for the grant
+  task automatic remap_demand();
+    bit [63:0] request;
+    remap_identity();
+
+    // raw units 20 and 21 both on unit 22, with 33 waves there although each raw unit fits
+    reg_write(remap_address(20), 32'd22);
+    reg_write(remap_address(21), 32'd22);
+    configure_queue(2, area_base(2), 32, 16, 2, 2);
+    configure_queue(3, area_base(3), 32, 16, 2, 3);
+    configure_queue(4, area_base(4), 2, 1, 2, 4);
+    for (int w = 0; w < WAVES; w++) begin
+      configure_wave(2, w, 20, 2);
+      configure_wave(3, w, 21, 2);
+    end
+    configure_wave(4, 0, 21, 2);
+    request = gang_request(GANG_RESUME, 2, 100000);
+    gang_raw(request);
+    expect_error(E_DEMAND, request[31:0]);
+    check_status('{2}, '{}, '{20, 21, 22});
+
+    // 20 waves of gang 3 on unit 25, then 16 of gang 4 on raw unit 30, which translates to 25
+    reg_write(remap_address(30), 32'd25);
+    configure_queue(5, area_base(5), 32, 16, 3, 5);
+    configure_queue(6, area_base(6), 8, 4, 3, 6);
+    configure_queue(7, area_base(7), 32, 16, 4, 7);
+    for (int w = 0; w < WAVES; w++) begin
+      configure_wave(5, w, 25, 2);
+      configure_wave(7, w, 30, 2);
+    end
+    for (int w = 0; w < 4; w++) configure_wave(6, w, 25, 2);
+    gang(GANG_RESUME, 3, 100000);
+    wait_state(3, ST_RUNNING);
+    gang(GANG_RESUME, 4, 100000);
+    cycles(300);
+    if (model.state[4] != ST_PENDING) bench_fail("gang 4 not held pending by the demand on unit 25");
+    reg_check(REG_GANG_STATUS + 16'(4 * 4));
+    reg_check(REG_UNIT_FREE + 16'(4 * 25));
+    reg_check(REG_UNIT_FREE + 16'(4 * 30));
+    for (int w = 0; w < 4; w++) shader.end_wave(6, w, cycle);
+    wait_state(4, ST_RUNNING);
+    check_status('{3, 4}, '{5, 6, 7}, '{25, 30});
+    gang(GANG_SUSPEND, 3, 0);
+    gang(GANG_SUSPEND, 4, 0);
+    wait_state(3, ST_SAVED);
+    wait_state(4, ST_SAVED);
+  endtask
+
+  // Units 5 to 6 and 6 to 7 over two save and restore round trips. Entries keep their raw units, so each
+  // restore goes to 6 and 7 again and not on to 7 and 8.
+  task automatic remap_chain();
+    remap_identity();
+    reg_write(remap_address(5), 32'd6);
+    reg_write(remap_address(6), 32'd7);
+    configure_queue(8, area_base(8), 24, 4, 5, 8);
+    for (int w = 0; w < 4; w++) configure_wave(8, w, 5 + w % 2, 6);
+    gang(GANG_RESUME, 5, 100000);
+    wait_state(5, ST_RUNNING);
+    check_status('{5}, '{8}, '{5, 6, 7, 8});
+    for (int trip = 0; trip < 2; trip++) begin
+      gang(GANG_SUSPEND, 5, 0);
+      wait_state(5, ST_SAVED);
+      check_status('{5}, '{8}, '{5, 6, 7, 8});
+      gang(GANG_RESUME, 5, 100000);
+      wait_state(5, ST_RUNNING);
+      check_status('{5}, '{8}, '{5, 6, 7, 8});
+    end
+  endtask
+
+  // a write to the table, refused while busy and otherwise accepted
+  task automatic remap_try(int unit, int value, bit refused);
+    reg_write(remap_address(unit), 32'(value), 4'hF, refused ? RESP_SLVERR : RESP_OKAY);
+    reg_check(remap_address(unit));
+  endtask
+
+  // each busy condition of the rule in turn, each alone where the block allows it
+  task automatic remap_refusals();
+    bit [31:0] value;
+
+    // a live wave of a running gang (gang 5 from the chain), then the same gang with none
+    settle();
+    remap_try(9, 8, 1);
+    for (int w = 0; w < 4; w++) shader.end_wave(8, w, cycle);
+    while (model.gang_live(5) > 0) @(core_done);
+    cycles(80);
+    remap_try(9, 8, 0);
+    remap_try(9, 9, 0);
+
+    // draining, with live waves
+    reg_write(REG_GANG_DRAIN_LIMIT, 32'h3FF);
+    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h1F);
+    configure_gang_queue(9, 6, 3, 4, 12, area_base(9));
+    gang(GANG_RESUME, 6, 100000);
+    wait_state(6, ST_RUNNING);
+    gang(GANG_SUSPEND, 6, 0);
+    wait_state(6, ST_DRAINING);
+    cycles(80);
+    remap_try(9, 8, 1);
+    for (int w = 0; w < 3; w++) shader.end_wave(9, w, cycle);
+    wait_state(6, ST_IDLE);
+    cycles(80);
+    remap_try(9, 9, 0);
+
+    // saving, with every wave saved but its lines held back by the fabric's write credits
+    reg_write(REG_GANG_DRAIN_LIMIT, 32'h0);
+    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h0);
+    configure_gang_queue(10, 7, 2, 100, 16, area_base(10));
+    gang(GANG_RESUME, 7, 100000);
+    wait_state(7, ST_RUNNING);
+    settle();
+    fabric.write_credits.hold = 1;
+    gang(GANG_SUSPEND, 7, 0);
+    wait_state(7, ST_SAVING);
+    while (model.gang_live(7) > 0) @(core_done);
+    cycles(80);
+    if (model.state[7] != ST_SAVING) bench_fail("gang 7 not saving without live waves for the case");
+    remap_try(9, 8, 1);
+    fabric.write_credits.hold = 0;
+    wait_state(7, ST_SAVED);
+    cycles(80);
+
+    // restoring, with no command sent because se_cmd credits are held back
+    shader.command_credits.hold = 1;
+    configure_gang_queue(11, 8, 16, 1, 0, area_base(11));
+    configure_gang_queue(12, 8, 16, 1, 16, area_base(12));
+    gang(GANG_RESUME, 8, 100000);
+    wait_state(8, ST_RUNNING);
+    for (int q = 11; q < 13; q++)
+      for (int w = 0; w < WAVES; w++) shader.end_wave(q, w, cycle);
+    while (model.gang_live(8) > 0) @(core_done);
+    cycles(80);
+    remap_try(9, 8, 0);
+    remap_try(9, 9, 0);
+    gang(GANG_RESUME, 7, 100000);
+    cycles(150);
+    reg_read(REG_GANG_STATUS + 16'(4 * 7), value);
+    if (value[2:0] != 3'(ST_RESTORING) || model.gang_live(7) != 0)
+      bench_fail($sformatf("gang 7 not restoring without live waves for the case (status %h)", value));
+    remap_try(9, 8, 1);
+    shader.command_credits.hold = 0;
+    wait_state(7, ST_RUNNING);
+    shader.end_wave(10, 0, cycle);
+    shader.end_wave(10, 1, cycle);
+    while (model.gang_live(7) > 0) @(core_done);
+    cycles(80);
+
+    // pending: a write that reaches the block while gangs load, each refused for its area
+    for (int g = 12; g < 15; g++) begin
+      for (int i = 0; i < 4; i++) configure_gang_queue(4 * g - 20 + i, g, 16, 1, 8 * i, area_base(4 * g - 20 + i));
+      reg_write(desc_address(4 * g - 17, 2), 32'd10);
+      for (int w = 0; w < WAVES; w++) configure_wave(4 * g - 17, w, w, 4);
+    end
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    qs_requests.push_back(gang_request(GANG_RESUME, 12, 100));
+    qs_requests.push_back(gang_request(GANG_RESUME, 13, 100));
+    gang(GANG_RESUME, 14, 100);
+    remap_try(9, 8, 1);
+    for (int g = 12; g < 15; g++) wait_state(g, ST_IDLE);
+    cycles(80);
+    remap_try(9, 8, 0);
+    remap_try(9, 9, 0);
+  endtask
+
+  // a core reset and an AXI reset, each alone, with a table in use
+  task automatic remap_resets();
+    int id;
+    int read_id;
+    int sent;
+    int seen;
+    axi_result_t result;
+
+    remap_harvested();
+    configure_gang_queue(24, 9, 4, 32, 8, area_base(24));
+    configure_gang_queue(25, 9, 4, 32, 12, area_base(25));
+    configure_gang_queue(26, 10, 4, 32, 20, area_base(26));
+    gang(GANG_RESUME, 10, 100000);
+    wait_state(10, ST_RUNNING);
+    gang(GANG_SUSPEND, 10, 0);
+    wait_state(10, ST_SAVED);
+    gang(GANG_RESUME, 9, 100000);
+    wait_state(9, ST_RUNNING);
+    settle();
+
+    // core reset in mid-traffic, a table read outstanding, another taken at the first edge after
+    gang(GANG_SUSPEND, 9, 0);
+    gang(GANG_RESUME, 10, 100000);
+    sent = sv_sent;
+    seen = rs_seen;
+    while (sv_sent < sent + 40 || rs_seen < seen + 10) @(core_done);
+    axi_submit(0, remap_address(12), 0, 0, 1, -1, id);
+    cycles(2);
+    core_reset_request = 10;
+    cycles(4);
+    axi_submit(0, remap_address(13), 0, 0, 1, -1, read_id);
+    axi_wait_result(id, result);
+    axi_wait_result(read_id, result);
+    if (result.aborted || result.response != RESP_OKAY) bench_fail("remap read issued during the core reset not answered OKAY");
+    for (int u = 0; u < UNITS; u++) reg_check(remap_address(u));
+    for (int q = 24; q < 27; q++) reg_write(desc_address(q, 3), desc_word3(4, q < 26 ? 9 : 10, q % 16, 1));
+    reg_write(REG_IRQ_ENABLE, 32'h7);
+    gang(GANG_RESUME, 9, 100000);
+    wait_state(9, ST_RUNNING);
+    check_status('{9, 10}, '{24, 25, 26}, '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17});
+    gang(GANG_SUSPEND, 9, 0);
+    wait_state(9, ST_SAVED);
+
+    // AXI reset in mid-traffic: the table is kept and translates the save and the restore around it
+    remap_harvested();
+    gang(GANG_RESUME, 10, 100000);
+    wait_state(10, ST_RUNNING);
+    settle();
+    gang(GANG_SUSPEND, 10, 0);
+    sent = sv_sent;
+    while (sv_sent < sent + 20) @(core_done);
+    axi_submit(0, remap_address(21), 0, 0, 0, -1, id);
+    repeat (2) @(posedge axi_clk);
+    axi_reset_request = 6;
+    axi_wait_result(id, result);
+    axi_submit(0, remap_address(21), 0, 0, 1, -1, read_id);
+    axi_wait_result(read_id, result);
+    if (result.aborted) bench_fail("remap read issued at the end of the AXI reset was dropped");
+    wait_state(10, ST_SAVED);
+    gang(GANG_RESUME, 10, 100000);
+    gang(GANG_RESUME, 9, 100000);
+    wait_state(10, ST_RUNNING);
+    wait_state(9, ST_RUNNING);
+    check_status('{9, 10}, '{24, 25, 26}, '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 21, 22, 23, 24, 25});
+
+    // a table write cut by an AXI reset may or may not have taken effect, so it is written again
+    gang(GANG_SUSPEND, 9, 0);
+    gang(GANG_SUSPEND, 10, 0);
+    wait_state(9, ST_SAVED);
+    wait_state(10, ST_SAVED);
+    cycles(80);
+    axi_submit(1, remap_address(22), 32'd3, 4'hF, 0, -1, id);
+    repeat (3) @(posedge axi_clk);
+    axi_reset_request = 6;
+    axi_wait_result(id, result);
+    if (!result.aborted) bench_note("remap write finished before the AXI reset");
+    reg_write(remap_address(22), 32'd24);
+    reg_check(remap_address(22));
+    gang(GANG_RESUME, 10, 100000);
+    wait_state(10, ST_RUNNING);
+    check_status('{10}, '{26}, '{20, 21, 22, 23, 24, 25});
+  endtask
