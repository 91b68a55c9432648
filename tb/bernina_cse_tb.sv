`timescale 1ns / 1ps

module bernina_cse_tb;
  import cse_tb_pkg::*;
  import cse_ref_model_pkg::*;
  import cse_tb_agents_pkg::*;

  // clocks
  real period_ns = 1.176;
  real axi_skew_ps = 0.0;
  logic clk = 0;
  logic axi_clk = 0;
  realtime clk_rose_at = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_skew_ps=%f", axi_skew_ps));
    forever begin
      #(period_ns * 0.5ns);
      clk_rose_at = $realtime;
      clk = 1;
      #(period_ns * 0.5ns);
      clk = 0;
    end
  end

  initial begin
    #(period_ns * 0.5ns + axi_skew_ps * 1ps);
    forever begin
      axi_clk = 1;
      #(period_ns * 1ns);
      axi_clk = 0;
      #(period_ns * 1ns);
    end
  end

  // design
  logic         rst_n = 0;
  logic         axi_rst_n = 0;
  logic         se_sv_valid = 0;
  logic [511:0] se_sv_data = '0;
  logic [19:0]  se_sv_tag = '0;
  logic         se_sv_credit;
  logic         se_rs_valid;
  logic [511:0] se_rs_data;
  logic [19:0]  se_rs_tag;
  logic         se_rs_credit = 0;
  logic         se_cmd_valid;
  logic [63:0]  se_cmd_data;
  logic         se_cmd_credit = 0;
  logic         se_sf_valid = 0;
  logic [31:0]  se_sf_data = '0;
  logic         mf_wr_valid;
  logic [47:0]  mf_wr_addr;
  logic [511:0] mf_wr_data;
  logic         mf_wr_credit = 0;
  logic         mf_rq_valid;
  logic [47:0]  mf_rq_addr;
  logic         mf_rq_credit = 0;
  logic         mf_rd_valid = 0;
  logic [511:0] mf_rd_data = '0;
  logic         mf_rd_credit;
  logic         qs_gang_valid = 0;
  logic         qs_gang_ready;
  logic [63:0]  qs_gang_data = '0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [15:0]  scan_out;

  bernina_cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .se_sv_valid(se_sv_valid),
    .se_sv_data(se_sv_data),
    .se_sv_tag(se_sv_tag),
    .se_sv_credit(se_sv_credit),
    .se_rs_valid(se_rs_valid),
    .se_rs_data(se_rs_data),
    .se_rs_tag(se_rs_tag),
    .se_rs_credit(se_rs_credit),
    .se_cmd_valid(se_cmd_valid),
    .se_cmd_data(se_cmd_data),
    .se_cmd_credit(se_cmd_credit),
    .se_sf_valid(se_sf_valid),
    .se_sf_data(se_sf_data),
    .mf_wr_valid(mf_wr_valid),
    .mf_wr_addr(mf_wr_addr),
    .mf_wr_data(mf_wr_data),
    .mf_wr_credit(mf_wr_credit),
    .mf_rq_valid(mf_rq_valid),
    .mf_rq_addr(mf_rq_addr),
    .mf_rq_credit(mf_rq_credit),
    .mf_rd_valid(mf_rd_valid),
    .mf_rd_data(mf_rd_data),
    .mf_rd_credit(mf_rd_credit),
    .qs_gang_valid(qs_gang_valid),
    .qs_gang_ready(qs_gang_ready),
    .qs_gang_data(qs_gang_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  typedef string string_queue_t[$];

  // bench state
  cse_ref_model model;
  cse_ref_model worlds[$];
  bit race_mode = 0;
  shader_model shader;
  fabric_model fabric;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint max_cycles = 200000;
  string test_running = "";
  longint test_start = 0;
  int gang_width = 0;

  // core reset and edge count
  int core_reset_request = 12;
  int core_edge = 0;
  int core_reset_age = 0;
  realtime core_stamp = -1;
  bit core_was_reset = 1;
  event core_done;
  bit [3:0] manual_links = '0;
  bit [3:0] manual_pulse = '0;
  bit [31:0] manual_event = '0;
  bit manual_event_valid = 0;

  // reset entry: inputs held valid, and what the block took while in reset
  bit core_ran = 0;
  bit core_entry_hold = 0;
  int entry_hold_edges = 6;
  bit [63:0] entry_request = '0;
  bit [19:0] entry_save_tag = '0;
  int entry_held_edges = 0;
  int entry_grant_edges = 0;
  int entry_transfers = 0;

  // gang requests
  bit [63:0] qs_requests[$];
  bit suspend_coming[GANGS];
  int qs_transfers = 0;
  int qs_transfer_edge = 0;
  bit qs_hold_until_edge3 = 0;
  bit qs_edge3_transfer = 0;

  // save lines injected by a test ahead of the shader engine's own
  bit [19:0] injected_tags[$];

  // measurement
  longint rd_cycle[bit [63:0]][$];
  longint write_first[GANGS];
  longint write_last[GANGS];
  int write_count[GANGS];
  longint restore_first[GANGS];
  longint restore_last[GANGS];
  int restore_count[GANGS];
  longint save_latency_max = 0;
  longint save_latency_min = 1000;
  longint restore_latency_max = 0;
  longint restore_latency_min = 1000;
  int write_credit_empty_cycles = 0;
  int restore_credit_empty_cycles = 0;
  bit measure = 0;
  int sv_sent = 0;
  int rs_seen = 0;
  int cmd_seen = 0;
  bit verbose = 0;

  // pins are not judged before the resets of the power-up run fall
  bit judge_pins = 1;

  // state of the models, printed when a wait times out
  function automatic void dump_state();
    $display("state at cycle %0d: save flights %0d, expected writes %0d, read requests due %0d, restore flights %0d, jobs %0d, pending %0d",
             cycle, model.save_flight.size(), model.expected_write.size(), model.read_expect.size(),
             model.restore_flight.size(), model.jobs.size(), model.pending.size());
    $display("  shader: save lines queued %0d, save credits %0d, cmd credits at block %0d, rs credits at block %0d, events %0d",
             shader.save_lines.size(), shader.save_credits, shader.command_credits.held_by_block,
             shader.restore_credits.held_by_block, shader.events.size());
    $display("  fabric: wr credits at block %0d, rq credits at block %0d, rd credits %0d, returns %0d, writes %0d, reads %0d",
             fabric.write_credits.held_by_block, fabric.request_credits.held_by_block, fabric.read_credits,
             fabric.returns.size(), fabric.writes, fabric.reads);
    for (int g = 0; g < GANGS; g++)
      if (model.state[g] != ST_IDLE) $display("  gang %0d state %0d live %0d writes left %0d", g, model.state[g], model.gang_live(g), model.writes_left[g]);
    foreach (model.save_flight[h])
      $display("  save flight %03h q%0d w%0d lines %0d received %0d", h, model.save_flight[h].queue, model.save_flight[h].wave,
               model.save_flight[h].lines, model.save_flight[h].received);
  endfunction

  function automatic void clear_measurement();
    for (int g = 0; g < GANGS; g++) begin
      write_first[g] = -1;
      write_last[g] = -1;
      write_count[g] = 0;
      restore_first[g] = -1;
      restore_last[g] = -1;
      restore_count[g] = 0;
    end
    save_latency_max = 0;
    save_latency_min = 1000;
    restore_latency_max = 0;
    restore_latency_min = 1000;
    write_credit_empty_cycles = 0;
    restore_credit_empty_cycles = 0;
  endfunction

  function automatic bit control_unknown();
    return $isunknown({se_sv_credit, se_rs_valid, se_cmd_valid, mf_wr_valid, mf_rq_valid, mf_rd_credit,
                       qs_gang_ready, irq});
  endfunction

  // core clock: observe the pins, advance the model, drive the next cycle
  always @(posedge clk) begin
    bit entering;
    cycle++;
    bench_cycle = cycle;
    if (cycle - test_start > max_cycles) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_running, max_cycles));
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      core_edge = 0;
      core_reset_age++;
    end else begin
      core_edge++;
      core_reset_age = 0;
      core_ran = 1;
    end
    core_stamp = $realtime;
    foreach (worlds[i]) worlds[i].cycle = cycle;

    if (core_reset_request > 0) begin
      core_reset_request--;
      rst_n <= core_reset_request == 0;
    end
    entering = rst_n && core_reset_request > 0;

    if (!rst_n) begin
      if (core_ran) watch_core_reset();
      if (!core_was_reset && model != null) begin
        foreach (worlds[i]) worlds[i].core_reset();
        shader.reset();
        fabric.reset();
        rd_cycle.delete();
        injected_tags.delete();
      end
      core_was_reset = 1;
      se_sv_valid <= 0;
      se_sf_valid <= 0;
      mf_rd_valid <= 0;
      qs_gang_valid <= 0;
      se_rs_credit <= 0;
      se_cmd_credit <= 0;
      mf_wr_credit <= 0;
      mf_rq_credit <= 0;
    end else if (model != null && judge_pins) begin
      core_was_reset = 0;
      core_step();
    end
    if (core_entry_hold && (entering || (!rst_n && core_reset_age < entry_hold_edges))) hold_core_inputs(entering);
    if (model != null) prune_worlds();
    -> core_done;
  end

  // Every ready and credit of the core domain is driven low at the first edge at which rst_n is sampled
  // low, so none may be seen high from the edge after it. A handshake seen at that first edge is dropped
  // by both sides, since the partner takes the same reset there.
  function automatic void watch_core_reset();
    string where = $sformatf("at entry edge %0d of the core reset", core_reset_age);
    if (qs_gang_valid && se_sv_valid && se_sf_valid && mf_rd_valid && se_cmd_credit && se_rs_credit &&
        mf_wr_credit && mf_rq_credit)
      entry_held_edges++;
    if (core_reset_age < 2) return;
    if (qs_gang_ready || se_sv_credit || mf_rd_credit) entry_grant_edges++;
    if (qs_gang_ready && qs_gang_valid) begin
      entry_transfers++;
      bench_fail($sformatf("gang request %h taken %s", qs_gang_data, where));
    end else if (qs_gang_ready) begin
      bench_fail({"qs_gang_ready high ", where});
    end
    if (se_sv_credit) bench_fail({"se_sv_credit pulse ", where});
    if (mf_rd_credit) bench_fail({"mf_rd_credit pulse ", where});
  endfunction

  // every core input valid and every credit high, from the entry edge on
  function automatic void hold_core_inputs(bit entering);
    if (entering) entry_save_tag = shader.save_lines.size() > 0 ? shader.save_lines[0].tag : line_tag(0, 0);
    qs_gang_valid <= 1;
    qs_gang_data <= entry_request;
    se_sv_valid <= 1;
    se_sv_tag <= entry_save_tag;
    se_sv_data <= line_from_token(shader.next_token());
    se_sf_valid <= 1;
    se_sf_data <= slot_free_event(SF_ENDED, 0, 0, 0, 0);
    mf_rd_valid <= 1;
    mf_rd_data <= line_from_token(shader.next_token());
    se_cmd_credit <= 1;
    se_rs_credit <= 1;
    mf_wr_credit <= 1;
    mf_rq_credit <= 1;
  endfunction

  // copies of the model made at a race, and the removal of those that the pins contradict
  function automatic void tick_worlds();
    int count = worlds.size();
    for (int i = 0; i < count; i++) worlds[i].tick(cycle);
    for (int i = 0; i < count; i++)
      while (worlds[i].spawned.size() > 0) worlds.push_back(worlds[i].spawned.pop_front());
    model_worlds = worlds.size();
  endfunction

  function automatic void prune_worlds();
    cse_ref_model alive[$];
    foreach (worlds[i]) if (!worlds[i].dead) alive.push_back(worlds[i]);
    if (alive.size() == 0) begin
      bench_fail(worlds[0].death);
      worlds[0].dead = 0;
      alive.push_back(worlds[0]);
    end
    if (verbose && alive.size() != worlds.size())
      foreach (worlds[i]) if (worlds[i].dead) $display("%0d model copy dropped: %s", cycle, worlds[i].death);
    worlds = alive;
    model = worlds[0];
    model_worlds = worlds.size();
    if (worlds.size() > 16) begin
      bench_fail($sformatf("%0d copies of the model disagree on the outcome of races", worlds.size()));
      while (worlds.size() > 1) void'(worlds.pop_back());
      model_worlds = 1;
    end
  endfunction

  function automatic void report_races();
    int counts[5] = '{0, 0, 0, 0, 0};
    foreach (model.race_outcome[id]) begin
      bit agreed = 1;
      foreach (worlds[i]) if (!worlds[i].race_outcome.exists(id) || worlds[i].race_outcome[id] != model.race_outcome[id]) agreed = 0;
      if (agreed) counts[model.race_outcome[id]]++;
      else counts[4]++;
    end
    $display("races: %0d ended events within two cycles of a suspend, in %0d decisions: %0d counted live, %0d counted retired, %0d mixed, %0d same decision either way, %0d not told apart",
             model.race_events, model.race_outcome.num(), counts[1], counts[0], counts[2], counts[3], counts[4]);
    $display("races: %0d descriptor or entry writes met a change between busy and idle: %0d answered OKAY, %0d SLVERR",
             model.write_races_okay + model.write_races_refused, model.write_races_okay, model.write_races_refused);
  endfunction

  task automatic core_step();
    bit allowed = core_edge >= 3;
    bit [63:0] request;
    line_t data;
    save_line_t line;

    if (core_edge >= 4 && control_unknown()) bench_fail("control output unknown after reset");
    if (core_edge < 4 && qs_gang_ready) bench_fail($sformatf("qs_gang_ready high at edge %0d", core_edge));

    // block credits
    if (se_sv_credit) begin
      if (core_edge < 4) bench_fail($sformatf("se_sv_credit pulse sampled at edge %0d", core_edge));
      else begin
        shader.save_credits++;
        if (shader.save_credits > SAVE_CREDIT_DEPTH) bench_fail("se_sv credits above depth 128");
      end
    end
    if (mf_rd_credit) begin
      if (core_edge < 4) bench_fail($sformatf("mf_rd_credit pulse sampled at edge %0d", core_edge));
      else begin
        fabric.read_credits++;
        if (fabric.read_credits > READ_CREDIT_DEPTH) bench_fail("mf_rd credits above depth 128");
      end
    end

    // block outputs
    if (core_edge >= 1 && se_cmd_valid) begin
      if ($isunknown(se_cmd_data)) bench_fail("se_cmd_data unknown while valid");
      if (verbose) $display("%0d cmd %h", cycle, se_cmd_data);
      foreach (worlds[i]) worlds[i].observe_command(se_cmd_data);
      shader.take_command(se_cmd_data, cycle);
      cmd_seen++;
    end
    if (core_edge >= 1 && se_rs_valid) begin
      int g = restore_gang_of(se_rs_tag);
      foreach (worlds[i]) worlds[i].observe_restore_line(se_rs_tag, se_rs_data);
      shader.take_restore_line(se_rs_tag, cycle);
      rs_seen++;
      if (rd_cycle.exists(se_rs_data[63:0])) begin
        longint latency = cycle - rd_cycle[se_rs_data[63:0]].pop_front();
        if (rd_cycle[se_rs_data[63:0]].size() == 0) rd_cycle.delete(se_rs_data[63:0]);
        if (measure) begin
          if (latency > restore_latency_max) restore_latency_max = latency;
          if (latency < restore_latency_min) restore_latency_min = latency;
        end
      end
      if (g >= 0) begin
        if (restore_first[g] < 0) restore_first[g] = cycle;
        restore_last[g] = cycle;
        restore_count[g]++;
      end
    end
    if (core_edge >= 1 && mf_wr_valid) begin
      longint latency;
      int g = -1;
      if (model.expected_write.exists(mf_wr_addr) && model.expected_write[mf_wr_addr].size() > 0)
        g = model.expected_write[mf_wr_addr][0].gang;
      for (int i = worlds.size() - 1; i >= 0; i--) latency = worlds[i].observe_write(mf_wr_addr, mf_wr_data);
      fabric.take_write(mf_wr_addr, mf_wr_data, cycle);
      if (latency >= 0 && measure) begin
        if (latency > save_latency_max) save_latency_max = latency;
        if (latency < save_latency_min) save_latency_min = latency;
      end
      if (g >= 0) begin
        if (write_first[g] < 0) write_first[g] = cycle;
        write_last[g] = cycle;
        write_count[g]++;
      end
    end
    if (core_edge >= 1 && mf_rq_valid) begin
      foreach (worlds[i]) worlds[i].observe_read_request(mf_rq_addr);
      fabric.take_request(mf_rq_addr, cycle);
    end
    if (measure && fabric.write_credits.held_by_block == 0) write_credit_empty_cycles++;
    if (measure && shader.restore_credits.held_by_block == 0) restore_credit_empty_cycles++;

    // inputs sampled at this edge
    if (se_sv_valid) begin
      if (core_edge >= 4) foreach (worlds[i]) worlds[i].observe_save_line(se_sv_tag, se_sv_data);
      else bench_fail("bench sent a save line before edge 4");
    end
    if (se_sf_valid) begin
      if (verbose) $display("%0d slot-free %h", cycle, se_sf_data);
      if (core_edge >= 4) foreach (worlds[i]) worlds[i].observe_slot_free(se_sf_data);
      else bench_note($sformatf("slot-free event %h at edge %0d, dropped by rule", se_sf_data, core_edge));
    end
    if (qs_gang_valid && qs_gang_ready) begin
      request = qs_requests.pop_front();
      qs_transfers++;
      qs_transfer_edge = core_edge;
      if (verbose) $display("%0d gang request %h", cycle, request);
      if (core_edge >= 4) foreach (worlds[i]) worlds[i].gang_transfer(request);
      else begin
        qs_edge3_transfer = 1;
        bench_note($sformatf("gang request %h transferred at edge %0d, dropped by rule", request, core_edge));
      end
    end
    if (mf_rd_valid) rd_cycle[mf_rd_data[63:0]].push_back(cycle);

    tick_worlds();

    // credits granted by the shader engine and the fabric
    se_cmd_credit <= credit_drive(shader.command_credits, 0, allowed);
    se_rs_credit <= credit_drive(shader.restore_credits, 1, allowed);
    mf_wr_credit <= credit_drive(fabric.write_credits, 2, allowed);
    mf_rq_credit <= credit_drive(fabric.request_credits, 3, allowed);
    manual_pulse = '0;

    // save lines
    se_sv_valid <= 0;
    if (allowed && shader.save_credits > 0 && injected_tags.size() > 0) begin
      se_sv_valid <= 1;
      se_sv_tag <= injected_tags.pop_front();
      se_sv_data <= line_from_token(shader.next_token());
      shader.save_credits--;
    end else if (allowed && shader.save_credits > 0 && shader.send_enable &&
                 $urandom_range(99) < shader.save_rate_percent && shader.next_save_line(line)) begin
      int id = line.wave_id;
      se_sv_valid <= 1;
      se_sv_tag <= line.tag;
      se_sv_data <= line_from_token(shader.next_token());
      shader.save_credits--;
      shader.last_save_line_cycle = cycle;
      sv_sent++;
      shader.lines_to_send[id]--;
      if (shader.lines_to_send[id] == 0) begin
        shader.schedule_event(cycle + 1 + $urandom_range(shader.saved_delay_max),
                              slot_free_event(SF_SAVED, id / WAVES, id % WAVES, shader.wave_unit[id],
                                              shader.wave_slot[id]));
        shader.free_slot(id);
        shader.saved_count++;
      end
    end

    // slot-free events: planned ends first, kept away from the block's decisions
    for (int i = shader.planned.size() - 1; i >= 0; i--) begin
      int id = shader.planned[i];
      if (shader.end_at[id] < 0 || !shader.wave_here[id] || shader.saving[id]) shader.planned.delete(i);
      else if (shader.end_at[id] <= cycle && !shader.restoring[id]) begin
        if (model.decision_near(id / WAVES, 64) || suspend_coming[model.gang_of(id / WAVES)])
          shader.end_at[id] = cycle + 80;
        else begin
          shader.end_wave(id / WAVES, id % WAVES, cycle);
          shader.planned.delete(i);
        end
      end
    end
    se_sf_valid <= 0;
    if (manual_event_valid) begin
      se_sf_valid <= 1;
      se_sf_data <= manual_event;
      manual_event_valid = 0;
    end else if (allowed && shader.events.size() > 0 && shader.events[0].due <= cycle) begin
      se_sf_valid <= 1;
      se_sf_data <= shader.events.pop_front().data;
    end

    // read data
    mf_rd_valid <= 0;
    if (fabric.next_return(cycle, data)) begin
      mf_rd_valid <= 1;
      mf_rd_data <= data;
    end

    // gang requests
    if (qs_requests.size() > 0 && (allowed || (qs_hold_until_edge3 && core_edge >= 2))) begin
      qs_gang_valid <= 1;
      qs_gang_data <= qs_requests[0];
    end else begin
      qs_gang_valid <= 0;
    end
  endtask

  // a link under manual control pulses only when a test asks; its edge-3 pulse is not counted
  function automatic bit credit_drive(credit_source source, int link, bit allowed);
    if (!manual_links[link]) return source.pulse(cycle, allowed);
    if (manual_pulse[link] && core_edge >= 3) source.held_by_block++;
    return manual_pulse[link];
  endfunction

  function automatic void credit_auto(credit_source source, int link);
    manual_links[link] = 0;
    source.return_at.delete();
    source.returns_held = 0;
    source.pulses_due = source.depth - source.held_by_block;
  endfunction

  function automatic int restore_gang_of(bit [19:0] tag);
    return model.restore_flight.exists(int'(tag[19:10])) ? model.restore_flight[int'(tag[19:10])].gang : -1;
  endfunction

  // AXI4-Lite master on axi_clk and its protocol checks
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit check_data;
    int expect_response;
  } axi_request_t;

  typedef struct {
    bit done;
    bit aborted;
    bit [1:0] response;
    bit [31:0] data;
  } axi_result_t;

  axi_request_t axi_queue[$];
  axi_result_t axi_results[int];
  int axi_next_id = 0;
  int axi_next_issue = 0;
  int axi_done_id = -1;
  int axi_current = -1;
  axi_request_t axi_active;
  int axi_phase = 0;
  bit axi_address_done;
  bit axi_data_done;
  int axi_wait;
  longint axi_issue_cycle;
  int axi_reset_request = 12;
  int axi_edge = 0;
  int axi_reset_age = 0;
  int axi_ready_percent = 70;
  bit axi_cut_by_core = 0;
  bit b_held = 0;
  bit r_held = 0;
  bit [1:0] b_last;
  bit [33:0] r_last;
  bit axi_ran = 0;
  bit axi_entry_hold = 0;
  bit axi_entry_taken_before = 0;
  int axi_entry_ready_edges = 0;
  int axi_entry_handshakes = 0;
  int axi_core_reset_handshakes = 0;
  longint axi_cycle = 0;
  int axi_ready_level = -1;
  bit axi_reset_after_run = 0;
  string axi_trial = "";
  longint axi_start_cycle;
  longint axi_finish_cycle;

  // an AXI reset placed by a test in an access, with stage 1 requested, 2 in the reset and 3 watching the
  // edges after its release
  int axi_cut_stage = 0;
  int axi_drop_edges;
  event axi_done;
  localparam bit [31:0] AXI_ENTRY_MARK = 32'h2A5;

  function automatic int core_edge_now();
    if (core_stamp == $realtime) return core_edge;
    if (clk_rose_at == $realtime) return rst_n ? core_edge + 1 : 0;
    return core_edge;
  endfunction

  always @(posedge axi_clk) begin
    int ce = core_edge_now();
    int core_age = core_reset_age + ((core_stamp != $realtime && clk_rose_at == $realtime && !rst_n) ? 1 : 0);
    bit handshake;
    axi_cycle++;
    if (!axi_rst_n) begin
      axi_edge = 0;
      axi_reset_age++;
      axi_reset_after_run = axi_ran;
    end else begin
      axi_edge++;
      axi_reset_age = 0;
      axi_ran = 1;
    end

    if (axi_reset_request > 0) begin
      axi_reset_request--;
      axi_rst_n <= axi_reset_request == 0;
    end

    handshake = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready);
    if (handshake && judge_pins) begin
      if (axi_rst_n && axi_edge < 4)
        bench_fail($sformatf("AXI handshake at axi_clk edge %0d after the AXI reset", axi_edge));
      if (!rst_n && core_age > 4) bench_fail("AXI handshake during the core reset");
      if (!rst_n && core_age >= 1) axi_core_reset_handshakes++;
      if (ce >= 1 && ce < 4) bench_fail($sformatf("AXI handshake at core edge %0d after the core reset", ce));
      if (axi_rst_n && axi_entry_hold) axi_entry_taken_before = 1;
    end
    if (axi_rst_n && judge_pins && axi_edge < 4 && (s_axi_awready || s_axi_wready || s_axi_arready))
      bench_fail($sformatf("AXI READY high at axi_clk edge %0d after the AXI reset%s", axi_edge, axi_trial));
    if (axi_rst_n && axi_edge < 4 && axi_reset_after_run && (s_axi_rvalid || s_axi_bvalid))
      bench_fail($sformatf("%s high at axi_clk edge %0d after the AXI reset%s", s_axi_rvalid ? "RVALID" : "BVALID",
                           axi_edge, axi_trial));

    // no response for the access dropped by a placed reset
    if (!axi_rst_n && axi_cut_stage == 1) axi_cut_stage = 2;
    if (axi_rst_n && axi_cut_stage == 2) begin
      axi_cut_stage = 3;
      axi_drop_edges = 8;
    end
    if (axi_rst_n && axi_cut_stage == 3) begin
      if (s_axi_rvalid || s_axi_bvalid)
        bench_fail($sformatf("%s of the dropped access at axi_clk edge %0d after the AXI reset%s",
                             s_axi_rvalid ? "RVALID" : "BVALID", axi_edge, axi_trial));
      axi_drop_edges--;
      if (axi_drop_edges == 0) axi_cut_stage = 0;
    end

    if (!axi_rst_n) begin
      if (axi_ran) watch_axi_reset();
      if (axi_current >= 0 && axi_reset_age == 1) begin
        if (axi_active.write)
          foreach (worlds[i]) worlds[i].forget_write(axi_active.address, axi_active.strobe, axi_active.data);
        axi_results[axi_current].aborted = 1;
        axi_results[axi_current].done = 1;
        axi_current = -1;
      end
      b_held = 0;
      r_held = 0;
      axi_phase = 0;
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_arvalid <= 0;
      s_axi_bready <= 0;
      s_axi_rready <= 0;
      if (axi_reset_request == 0 && axi_queue.size() > 0) axi_start();
    end else if (judge_pins) begin
      axi_monitor();
      axi_step();
    end
    if (!axi_rst_n && axi_reset_age >= entry_hold_edges) axi_entry_hold = 0;
    if (axi_entry_hold) begin
      s_axi_awvalid <= 1;
      s_axi_awaddr <= REG_GANG_DRAIN_LIMIT;
      s_axi_wvalid <= 1;
      s_axi_wdata <= AXI_ENTRY_MARK;
      s_axi_wstrb <= 4'hF;
      s_axi_arvalid <= 1;
      s_axi_araddr <= REG_ID;
    end
    if (axi_ready_level >= 0) begin
      s_axi_bready <= axi_ready_level[0];
      s_axi_rready <= axi_ready_level[0];
    end
    -> axi_done;
  end

  // READY, BVALID and RVALID are driven low at the first axi_clk edge at which axi_rst_n is sampled low
  function automatic void watch_axi_reset();
    string where = $sformatf("at entry edge %0d of the AXI reset%s", axi_reset_age, axi_trial);
    if (axi_reset_age < 2) return;
    if (s_axi_awready || s_axi_wready || s_axi_arready) axi_entry_ready_edges++;
    if (s_axi_awvalid && s_axi_awready) axi_entry_handshakes++;
    if (s_axi_wvalid && s_axi_wready) axi_entry_handshakes++;
    if (s_axi_arvalid && s_axi_arready) axi_entry_handshakes++;
    if (s_axi_awready) bench_fail({"s_axi_awready high ", where, s_axi_awvalid ? ", write address taken" : ""});
    if (s_axi_wready) bench_fail({"s_axi_wready high ", where, s_axi_wvalid ? ", write data taken" : ""});
    if (s_axi_arready) bench_fail({"s_axi_arready high ", where, s_axi_arvalid ? ", read address taken" : ""});
    if (s_axi_rvalid) bench_fail({"s_axi_rvalid high ", where, s_axi_rready ? ", response taken" : ""});
    if (s_axi_bvalid) bench_fail({"s_axi_bvalid high ", where, s_axi_bready ? ", response taken" : ""});
  endfunction

  task automatic axi_monitor();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      bench_fail("AXI control output unknown after reset");
    if (b_held && !s_axi_bvalid) bench_fail("BVALID dropped before BREADY");
    if (b_held && s_axi_bvalid && s_axi_bresp != b_last) bench_fail("BRESP changed while BVALID waited");
    if (r_held && !s_axi_rvalid) bench_fail("RVALID dropped before RREADY");
    if (r_held && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != r_last) bench_fail("R payload changed while RVALID waited");
    if (s_axi_bvalid && axi_phase != 2) bench_fail("BVALID without a write waiting for it");
    if (s_axi_rvalid && axi_phase != 4) bench_fail("RVALID without a read waiting for it");
    b_held = s_axi_bvalid && !s_axi_bready;
    b_last = s_axi_bresp;
    r_held = s_axi_rvalid && !s_axi_rready;
    r_last = {s_axi_rresp, s_axi_rdata};
  endtask

  task automatic axi_start();
    axi_active = axi_queue.pop_front();
    axi_current = axi_next_issue++;
    axi_issue_cycle = cycle;
    axi_start_cycle = axi_cycle;
    axi_address_done = 0;
    axi_data_done = 0;
    axi_cut_by_core = 0;
    if (axi_active.write) begin
      s_axi_awvalid <= 1;
      s_axi_awaddr <= axi_active.address;
      s_axi_wvalid <= 1;
      s_axi_wdata <= axi_active.data;
      s_axi_wstrb <= axi_active.strobe;
      axi_phase = 1;
    end else begin
      s_axi_arvalid <= 1;
      s_axi_araddr <= axi_active.address;
      axi_phase = 3;
    end
  endtask

  task automatic axi_step();
    if (!rst_n && (axi_phase == 2 || axi_phase == 4 || axi_address_done || axi_data_done)) axi_cut_by_core = 1;
    case (axi_phase)
      0: if (axi_queue.size() > 0) axi_start();
      1: begin
        if (s_axi_awvalid && s_axi_awready) axi_address_done = 1;
        if (s_axi_wvalid && s_axi_wready) axi_data_done = 1;
        s_axi_awvalid <= !axi_address_done;
        s_axi_wvalid <= !axi_data_done;
        if (axi_address_done && axi_data_done) begin
          axi_phase = 2;
          s_axi_bready <= $urandom_range(99) < axi_ready_percent;
        end
        axi_wait = 0;
      end
      2: begin
        if (s_axi_bvalid && s_axi_bready) begin
          axi_finish(s_axi_bresp, 32'd0);
          s_axi_bready <= 0;
        end else s_axi_bready <= $urandom_range(99) < axi_ready_percent;
      end
      3: begin
        if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 0;
          axi_phase = 4;
          s_axi_rready <= $urandom_range(99) < axi_ready_percent;
        end
      end
      4: begin
        if (s_axi_rvalid && s_axi_rready) begin
          axi_finish(s_axi_rresp, s_axi_rdata);
          s_axi_rready <= 0;
        end else s_axi_rready <= $urandom_range(99) < axi_ready_percent;
      end
      default: ;
    endcase
  endtask

  task automatic axi_finish(bit [1:0] response, bit [31:0] data);
    bit [1:0] expected;
    bit [31:0] model_data;
    bit [31:0] mask;
    axi_result_t result;
    result.done = 1;
    result.aborted = 0;
    result.response = response;
    result.data = data;
    if (axi_cut_by_core) begin
      if (response != RESP_SLVERR && response != RESP_OKAY)
        bench_fail($sformatf("AXI access to %h cut by the core reset answered %0d", axi_active.address, response));
      if (axi_active.write)
        foreach (worlds[i]) worlds[i].forget_write(axi_active.address, axi_active.strobe, axi_active.data);
    end else if (axi_active.write) begin
      foreach (worlds[i]) begin
        expected = worlds[i].reg_write(axi_active.address, axi_active.data, axi_active.strobe, axi_issue_cycle, response);
        if (axi_active.expect_response >= 0) expected = 2'(axi_active.expect_response);
        if (response != expected)
          worlds[i].fail($sformatf("write %h to %h answered %0d, expected %0d", axi_active.data, axi_active.address,
                                   response, expected));
      end
    end else begin
      foreach (worlds[i]) begin
        expected = worlds[i].reg_read(axi_active.address, model_data);
        mask = worlds[i].reg_mask(axi_active.address);
        if (axi_active.expect_response >= 0) expected = 2'(axi_active.expect_response);
        if (response != expected)
          worlds[i].fail($sformatf("read of %h answered %0d, expected %0d", axi_active.address, response, expected));
        else if (axi_active.check_data && ((data ^ model_data) & mask) != 0)
          worlds[i].fail($sformatf("read of %h gave %h, expected %h in bits %h", axi_active.address, data,
                                   model_data & mask, mask));
      end
      if (response == RESP_SLVERR && data != 0)
        bench_fail($sformatf("read of %h answered SLVERR with data %h", axi_active.address, data));
    end
    axi_results[axi_current] = result;
    axi_current = -1;
    axi_phase = 0;
    axi_finish_cycle = axi_cycle;
  endtask

  // register access for the tests
  task automatic axi_submit(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe, bit check_data,
                            int expect_response, output int id);
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.check_data = check_data;
    request.expect_response = expect_response;
    id = axi_next_id++;
    axi_queue.push_back(request);
  endtask

  task automatic axi_wait_result(int id, output axi_result_t result);
    int waited = 0;
    while (!(axi_results.exists(id) && axi_results[id].done)) begin
      @(posedge axi_clk);
      waited++;
      if (waited > 4000) begin
        bench_fail($sformatf("AXI transaction %0d never answered", id));
        result.done = 0;
        result.aborted = 1;
        return;
      end
    end
    result = axi_results[id];
    axi_results.delete(id);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int expect_response = -1);
    int id;
    axi_result_t result;
    axi_submit(1, address, data, strobe, 0, expect_response, id);
    axi_wait_result(id, result);
  endtask

  task automatic reg_check(bit [15:0] address, int expect_response = -1);
    int id;
    axi_result_t result;
    axi_submit(0, address, 0, 0, 1, expect_response, id);
    axi_wait_result(id, result);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    int id;
    axi_result_t result;
    axi_submit(0, address, 0, 0, 0, -1, id);
    axi_wait_result(id, result);
    data = result.data;
  endtask

  // test utilities
  task automatic cycles(int count);
    repeat (count) @(core_done);
  endtask

  task automatic configure_queue(int q, bit [41:0] base, int area, int count, int g, int priority_level,
                                 int expect_response = -1);
    reg_write(desc_address(q, 0), base[31:0], 4'hF, expect_response);
    reg_write(desc_address(q, 1), {22'd0, base[41:32]}, 4'hF, expect_response);
    reg_write(desc_address(q, 2), 32'(area), 4'hF, expect_response);
    reg_write(desc_address(q, 3), desc_word3(count, g, priority_level, 1), 4'hF, expect_response);
  endtask

  task automatic configure_wave(int q, int w, int unit, int lines);
    reg_write(entry_address(q, w, 0), entry_word0(unit, 0, lines));
    reg_write(entry_address(q, w, 1), 32'd0);
  endtask

  // a queue whose waves spread over units from first_unit
  task automatic configure_gang_queue(int q, int g, int count, int lines, int first_unit, bit [41:0] base);
    configure_queue(q, base, count * lines, count, g, q % 16);
    for (int w = 0; w < count; w++) configure_wave(q, w, (first_unit + w) % UNITS, lines);
  endtask

  task automatic gang(int op, int g, int slice);
    int target = qs_transfers + qs_requests.size() + 1;
    qs_requests.push_back(gang_request(op, g, slice));
    while (qs_transfers < target) @(core_done);
  endtask

  task automatic gang_raw(bit [63:0] data);
    int target = qs_transfers + qs_requests.size() + 1;
    qs_requests.push_back(data);
    while (qs_transfers < target) @(core_done);
  endtask

  task automatic wait_state(int g, int value, int limit = 20000);
    int waited = 0;
    while (model.state[g] != value) begin
      @(core_done);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("gang %0d not in state %0d after %0d cycles (state %0d)", g, value, limit, model.state[g]));
        dump_state();
        report_block(g);
        return;
      end
    end
  endtask

  task automatic wait_restore_commands(int g, int limit = 20000);
    int waited = 0;
    while (!((model.state[g] == ST_RESTORING || model.state[g] == ST_RUNNING) && model.commands_done[g])) begin
      @(core_done);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("commands of gang %0d not sent after %0d cycles (state %0d)", g, limit, model.state[g]));
        return;
      end
    end
  endtask

  // what the block itself reports
  task automatic report_block(int g);
    bit [31:0] value;
    int list[$];
    reg_read(REG_GANG_STATUS + 16'(4 * g), value);
    $display("  block: GANG_STATUS[%0d] = %h", g, value);
    model.members(g, list);
    foreach (list[i]) begin
      reg_read(REG_QUEUE_STATUS + 16'(4 * list[i]), value);
      $display("  block: QUEUE_STATUS[%0d] = %h", list[i], value);
    end
    reg_read(REG_IRQ_STATUS, value);
    $display("  block: IRQ_STATUS = %h", value);
    reg_read(REG_ERROR_CODE, value);
    $display("  block: ERROR_CODE = %h", value);
    reg_read(REG_ERROR_INFO, value);
    $display("  block: ERROR_INFO = %h", value);
  endtask

  task automatic settle(int limit = 20000, int margin = 3000);
    int waited = 0;
    int quiet = 0;
    while (quiet < 24) begin
      @(core_done);
      waited++;
      quiet = model.settled(margin) ? quiet + 1 : 0;
      if (waited > limit) begin
        bench_fail($sformatf("block not settled after %0d cycles", limit));
        dump_state();
        return;
      end
    end
  endtask

  // read back the state of gangs and queues and compare with the model
  task automatic check_status(int gangs[$], int queues[$], int units[$]);
    settle();
    foreach (gangs[i]) reg_check(REG_GANG_STATUS + 16'(4 * gangs[i]));
    foreach (queues[i]) begin
      reg_check(REG_QUEUE_STATUS + 16'(4 * queues[i]));
      for (int w = 0; w < WAVES && w < model.wave_count(queues[i]); w++) begin
        reg_check(entry_address(queues[i], w, 0));
        reg_check(entry_address(queues[i], w, 1));
      end
    end
    foreach (units[i]) begin
      reg_check(REG_UNIT_FREE + 16'(4 * units[i]));
      reg_check(REG_UNIT_MAP + 16'(4 * units[i]));
    end
    check_errors();
  endtask

  task automatic check_errors();
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_ERROR_CODE);
    reg_check(REG_ERROR_INFO);
    reg_check(REG_ERROR_COUNT);
    cycles(4);
    if (irq !== model.irq_expected()) bench_fail($sformatf("irq is %b, expected %b", irq, model.irq_expected()));
  endtask

  // expect one error and clear it
  task automatic expect_error(int code, bit [31:0] info);
    int waited = 0;
    while (!model.irq_status[0] && waited < 200) begin
      @(core_done);
      waited++;
    end
    if (model.error_code != code || model.error_info != info)
      bench_fail($sformatf("model recorded error %0d info %h, test expects %0d info %h", model.error_code,
                           model.error_info, code, info));
    cycles(30);
    reg_check(REG_ERROR_CODE);
    reg_check(REG_ERROR_INFO);
    reg_check(REG_IRQ_STATUS);
    if (irq !== model.irq_expected()) bench_fail($sformatf("irq is %b after error %0d", irq, code));
    reg_write(REG_IRQ_STATUS, 32'h1);
    cycles(8);
    if (irq !== model.irq_expected()) bench_fail($sformatf("irq is %b after clearing error %0d", irq, code));
  endtask

  task automatic wait_quiet_saves(int limit = 20000);
    int waited = 0;
    while (model.save_flight.size() > 0 || model.expected_write.size() > 0) begin
      @(core_done);
      waited++;
      if (waited > limit) begin
        bench_fail("saves still in flight");
        return;
      end
    end
  endtask

  function automatic bit [41:0] area_base(int q);
    return 42'h100000 + 42'(q) * 42'h800;
  endfunction

  // common start: registers the tests rely on
  task automatic start_block();
    bit [31:0] value;
    while (core_edge < 8 || axi_edge < 4) @(core_done);
    reg_check(REG_ID);
    reg_read(REG_CONFIG, value);
    gang_width = int'(value[3:0]);
    model.gang_width = gang_width;
    $display("GANG_WIDTH %0d read from CONFIG", gang_width);
    if (gang_width < 4 || gang_width > 12) bench_fail($sformatf("CONFIG gives GANG_WIDTH %0d", gang_width));
    reg_check(REG_GANG_DRAIN_LIMIT);
    reg_check(REG_QUEUE_DRAIN_LIMIT);
    reg_check(REG_DRAIN_TIME_LIMIT);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_IRQ_ENABLE);
    reg_check(REG_ERROR_COUNT);
  endtask

  `include "cse_tb_tests.svh"

  initial begin
    string_queue_t tests;
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    race_mode = $test$plusargs("races");
    model = new(8);
    model.verbose = $test$plusargs("verbose");
    worlds.push_back(model);
    shader = new();
    fabric = new();
    clear_measurement();
    $display("test %s seed %0d period %0.3f ns axi skew %0.0f ps", test_name, seed, period_ns, axi_skew_ps);

    // A comma-separated list runs its tests one after another, each with its own watchdog. Every test
    // after the first starts in both resets, as the first does at power-up, so that it finds the block as
    // it would alone.
    tests = test_list(test_name);
    foreach (tests[i]) begin
      if (i > 0) begin
        core_reset_request = 12;
        axi_reset_request = 12;
        while (rst_n || axi_rst_n || core_edge != 0 || axi_edge != 0) @(core_done);
      end
      test_running = tests[i];
      test_start = cycle;
      failures = bench_failures;
      $display("test %s from cycle %0d", test_running, cycle);
      case (tests[i])
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "credit_reset": test_credit_reset();
        "late_cancel": test_late_cancel();
        "errors": test_errors();
        "review_save": test_review_save();
        "review_resume": test_review_resume();
        "cases": test_cases();
        "sweep": test_sweep();
        "random": test_random();
        "reentry": test_reentry();
        "reset_axi_phase": test_reset_axi_phase();
        "powerup": test_powerup();
        default: bench_fail($sformatf("unknown test %s", tests[i]));
      endcase
      $display("test %s: %0d failed checks", test_running, bench_failures - failures);
    end
    finish_run();
  end

  function automatic string_queue_t test_list(string names);
    string_queue_t list;
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    return list;
  endfunction

  task automatic finish_run();
    settle(20000, 0);
    foreach (worlds[i]) worlds[i].final_check();
    prune_worlds();
    if (shader.save_credits != SAVE_CREDIT_DEPTH)
      bench_fail($sformatf("shader engine holds %0d save credits at the end, expected 128", shader.save_credits));
    if (fabric.read_credits != READ_CREDIT_DEPTH)
      bench_fail($sformatf("fabric holds %0d read credits at the end, expected 128", fabric.read_credits));
    $display("commands %0d, save lines %0d, writes %0d, restore lines %0d, launched %0d, restored %0d, saved %0d, ended %0d",
             model.commands_seen, model.save_lines_seen, model.writes_seen, model.restore_lines_seen,
             shader.launched_count, shader.restored_count, shader.saved_count, shader.ended_count);
    foreach (model.errors_seen[code]) $display("error code %0d raised %0d times", code, model.errors_seen[code]);
    report_races();
    $display("cycles %0d", cycle);
    if (bench_failures > 0) begin
      $display("first failure: %s", bench_first_failure);
      $display("BENCH FAIL (%0d failed checks)", bench_failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
