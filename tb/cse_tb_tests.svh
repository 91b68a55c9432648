  // sustained save and restore streams across gang boundaries
  task automatic test_workload();
    int queues[4][$];
    longint first;
    longint last;
    int lines;
    longint window;
    max_cycles = 40000;
    queues[0] = '{0, 1, 2, 3};
    queues[1] = '{4, 8, 12, 16};
    queues[2] = '{5, 6, 7, 9};
    queues[3] = '{20, 24, 28, 32};
    fabric.latency = 48;
    shader.in_order = 1;
    shader.saved_delay_max = 0;
    start_block();
    for (int g = 0; g < 4; g++)
      foreach (queues[g][i]) configure_gang_queue(queues[g][i], g, 5, 64, (queues[g][i] * 5) % UNITS, area_base(queues[g][i]));

    // saved images of gangs 2 and 3
    gang(GANG_RESUME, 2, 100000);
    gang(GANG_RESUME, 3, 100000);
    wait_state(2, ST_RUNNING);
    wait_state(3, ST_RUNNING);
    gang(GANG_SUSPEND, 2, 0);
    gang(GANG_SUSPEND, 3, 0);
    wait_state(2, ST_SAVED);
    wait_state(3, ST_SAVED);
    gang(GANG_RESUME, 0, 100000);
    gang(GANG_RESUME, 1, 100000);
    wait_state(0, ST_RUNNING);
    wait_state(1, ST_RUNNING);
    settle();

    // both streams at once
    clear_measurement();
    measure = 1;
    qs_requests.push_back(gang_request(GANG_SUSPEND, 0, 0));
    qs_requests.push_back(gang_request(GANG_SUSPEND, 1, 0));
    qs_requests.push_back(gang_request(GANG_RESUME, 2, 100000));
    gang(GANG_RESUME, 3, 100000);
    wait_state(0, ST_SAVED);
    wait_state(1, ST_SAVED);
    wait_state(2, ST_RUNNING);
    wait_state(3, ST_RUNNING);
    measure = 0;

    first = write_first[0] < write_first[1] ? write_first[0] : write_first[1];
    last = write_last[0] > write_last[1] ? write_last[0] : write_last[1];
    lines = write_count[0] + write_count[1];
    window = last - first + 1;
    $display("save window: cycles %0d to %0d, %0d lines, %0d cycles without mf_wr credit", first, last, lines,
             write_credit_empty_cycles);
    if (lines != 2 * 4 * 5 * 64 || window < 2000) bench_fail($sformatf("save stream of %0d lines over %0d cycles", lines, window));
    $display("FIGURE save_lines_per_kcycle %0d", longint'(lines) * 1000 / window);
    $display("FIGURE save_gang_gap_cycles %0d", write_first[1] - write_last[0] - 1);
    $display("FIGURE save_latency_cycles %0d", save_latency_max);
    $display("save latency from %0d to %0d cycles", save_latency_min, save_latency_max);

    first = restore_first[2] < restore_first[3] ? restore_first[2] : restore_first[3];
    last = restore_last[2] > restore_last[3] ? restore_last[2] : restore_last[3];
    lines = restore_count[2] + restore_count[3];
    window = last - first + 1;
    $display("restore window: cycles %0d to %0d, %0d lines, %0d cycles without se_rs credit", first, last, lines,
             restore_credit_empty_cycles);
    if (lines != 2 * 4 * 5 * 64 || window < 2000)
      bench_fail($sformatf("restore stream of %0d lines over %0d cycles", lines, window));
    $display("FIGURE restore_lines_per_kcycle %0d", longint'(lines) * 1000 / window);
    $display("FIGURE restore_gang_gap_cycles %0d", restore_first[3] - restore_last[2] - 1);
    $display("FIGURE restore_latency_cycles %0d", restore_latency_max);
    $display("restore latency from %0d to %0d cycles", restore_latency_min, restore_latency_max);
    if (save_latency_max > 7 || restore_latency_max > 7) bench_fail("latency above 7 cycles");

    check_status('{0, 1, 2, 3}, '{0, 4, 20}, '{0, 5, 20});
  endtask

  // a core reset alone in mid-traffic, then a gang request at edge 4
  task automatic test_reset_core();
    bit [63:0] request;
    int id;
    int read_id;
    axi_result_t result;
    max_cycles = 30000;
    fabric.latency = 100;
    start_block();
    configure_gang_queue(0, 0, 4, 32, 0, area_base(0));
    configure_gang_queue(1, 0, 4, 32, 4, area_base(1));
    configure_gang_queue(2, 1, 4, 32, 8, area_base(2));
    configure_gang_queue(3, 1, 4, 32, 12, area_base(3));
    gang(GANG_RESUME, 1, 100000);
    wait_state(1, ST_RUNNING);
    gang(GANG_SUSPEND, 1, 0);
    wait_state(1, ST_SAVED);
    gang(GANG_RESUME, 0, 100000);
    wait_state(0, ST_RUNNING);
    settle();

    // both streams running, an AXI read outstanding
    gang(GANG_SUSPEND, 0, 0);
    gang(GANG_RESUME, 1, 100000);
    while (sv_sent < 60 || rs_seen < 10) @(core_done);
    axi_submit(0, REG_ID, 0, 0, 1, -1, id);
    cycles(2);
    core_reset_request = 10;
    cycles(4);
    axi_submit(0, REG_ID, 0, 0, 1, -1, read_id);
    request = gang_request(0, 5, 0);
    qs_requests.push_back(request);
    axi_wait_result(id, result);
    while (core_edge < 6) @(core_done);
    if (qs_requests.size() != 0 || qs_transfer_edge != 4)
      bench_fail($sformatf("gang request presented from edge 4 taken at edge %0d", qs_transfer_edge));
    axi_wait_result(read_id, result);
    if (result.aborted || result.response != RESP_OKAY) bench_fail("read issued during the core reset not answered OKAY");
    expect_error(E_GANG_REQUEST, request[31:0]);

    // everything back to its reset state, tables kept
    for (int g = 0; g < GANGS; g++) reg_check(REG_GANG_STATUS + 16'(4 * g));
    for (int q = 0; q < 4; q++) begin
      reg_check(REG_QUEUE_STATUS + 16'(4 * q));
      reg_check(desc_address(q, 0));
      reg_check(desc_address(q, 3));
    end
    for (int u = 0; u < 16; u++) begin
      reg_check(REG_UNIT_FREE + 16'(4 * u));
      reg_check(REG_UNIT_MAP + 16'(4 * u));
    end
    reg_check(REG_ERROR_COUNT);
    reg_check(REG_DRAIN_TIME_LIMIT);

    // the block works again once the descriptors are enabled
    for (int q = 0; q < 4; q++) reg_write(desc_address(q, 3), desc_word3(4, q / 2, q % 16, 1));
    reg_write(REG_ERROR_COUNT, 0);
    gang(GANG_RESUME, 0, 100000);
    gang(GANG_RESUME, 1, 100000);
    wait_state(0, ST_RUNNING);
    wait_state(1, ST_RUNNING);
    gang(GANG_SUSPEND, 0, 0);
    wait_state(0, ST_SAVED);
    gang(GANG_RESUME, 0, 100000);
    wait_state(0, ST_RUNNING);
    check_status('{0, 1}, '{0, 2}, '{0, 8});
    reset_entry_core();
  endtask

  // an AXI reset alone in mid-traffic, then an access at the first axi_clk edge
  task automatic test_reset_axi();
    int id;
    int read_id;
    axi_result_t result;
    max_cycles = 30000;
    fabric.latency = 150;
    start_block();
    configure_gang_queue(0, 0, 4, 48, 0, area_base(0));
    configure_gang_queue(1, 0, 4, 48, 4, area_base(1));
    gang(GANG_RESUME, 0, 100000);
    wait_state(0, ST_RUNNING);
    settle();
    gang(GANG_SUSPEND, 0, 0);
    while (sv_sent < 40) @(core_done);

    // a write cut by the reset, and a read issued as the reset ends
    axi_submit(1, REG_GANG_DRAIN_LIMIT, 32'd5, 4'hF, 0, -1, id);
    repeat (3) @(posedge axi_clk);
    axi_reset_request = 6;
    axi_wait_result(id, result);
    if (!result.aborted) bench_note("write finished before the AXI reset");
    axi_submit(0, REG_ID, 0, 0, 1, -1, read_id);
    axi_wait_result(read_id, result);
    if (result.aborted) bench_fail("read issued at the end of the AXI reset was dropped");

    // the core domain kept going
    wait_state(0, ST_SAVED);
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd5);
    reg_check(REG_GANG_DRAIN_LIMIT);
    check_status('{0}, '{0, 1}, '{0, 4});

    // table reads against the block's own loads, then a table read cut by a second reset, while a
    // restore streams
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd0);
    configure_wave(4, 0, 9, 3);
    configure_wave(5, 0, 10, 5);
    gang(GANG_RESUME, 0, 100000);
    for (int i = 0; i < 6; i++) begin
      reg_check(entry_address(4, 0, i % 2));
      reg_check(entry_address(5, 0, i % 2));
      reg_check(desc_address(i % 2, i / 2));
    end
    while (rs_seen < 20) @(core_done);
    axi_submit(0, desc_address(1, 0), 0, 0, 0, -1, id);
    repeat (2) @(posedge axi_clk);
    axi_reset_request = 5;
    axi_wait_result(id, result);
    axi_submit(1, REG_IRQ_ENABLE, 32'h7, 4'hF, 0, -1, read_id);
    axi_wait_result(read_id, result);
    if (result.aborted) bench_fail("write issued at the end of the AXI reset was dropped");
    reg_check(REG_IRQ_ENABLE);

    // two more resets cut a status read, one core cycle apart in phase
    for (int phase = 0; phase < 2; phase++) begin
      cycles(1 + phase);
      axi_submit(0, REG_GANG_STATUS, 0, 0, 0, -1, id);
      repeat (2) @(posedge axi_clk);
      axi_reset_request = 5;
      axi_wait_result(id, result);
      reg_check(REG_IRQ_ENABLE);
    end
    wait_state(0, ST_RUNNING);
    check_status('{0}, '{0, 1}, '{0, 4});
    reset_entry_axi();
  endtask

  // pulses and transfers at edges 3 and 4 after a reset
  task automatic test_credit_reset();
    bit [31:0] first_event = slot_free_event(SF_ENDED, 0, 0, 0, 0);
    bit [31:0] second_event = slot_free_event(SF_ENDED, 1, 1, 1, 1);
    bit [63:0] request = gang_request(0, 3, 0);
    max_cycles = 30000;
    fabric.latency = 50;
    manual_links = 4'hF;
    // a drive set after edge k is sampled at edge k + 2
    while (core_edge != 1) @(core_done);
    manual_pulse = 4'hF;
    manual_event = first_event;
    manual_event_valid = 1;
    @(core_done);
    manual_pulse = 4'hF;
    manual_event = second_event;
    manual_event_valid = 1;
    start_block();
    expect_error(E_SLOT_FREE, second_event);
    reg_check(REG_ERROR_COUNT);

    configure_gang_queue(0, 0, 3, 8, 0, area_base(0));
    single_credit_round(0);

    // a gang request presented at edge 3 of a second reset
    core_reset_request = 8;
    while (rst_n) @(core_done);
    qs_hold_until_edge3 = 1;
    qs_requests.push_back(request);
    while (core_edge < 8) @(core_done);
    qs_hold_until_edge3 = 0;
    if (qs_edge3_transfer) bench_note("qs_gang_ready was high at edge 3; the request must have been dropped");
    else bench_note("qs_gang_ready was low at edge 3; the request is taken at edge 4");
    cycles(20);
    check_errors();
    reg_write(desc_address(0, 3), desc_word3(3, 0, 0, 1));
    gang(GANG_RESUME, 0, 100000);
    wait_state(0, ST_RUNNING);
  endtask

  // One credit on each link, held by the block since its reset: one command, one write, one read request
  // and one restore line. Gang g must be idle, and the links under manual control.
  task automatic single_credit_round(int g);
    int commands = cmd_seen;
    int writes = fabric.writes;
    int reads = fabric.reads;
    int lines = rs_seen;

    // one se_cmd credit: one command
    gang(GANG_RESUME, g, 100000);
    cycles(200);
    if (cmd_seen - commands != 1) bench_fail($sformatf("%0d commands with one se_cmd credit", cmd_seen - commands));
    manual_pulse[0] = 1;
    cycles(100);
    if (cmd_seen - commands != 2) bench_fail($sformatf("%0d commands with two se_cmd credits", cmd_seen - commands));
    credit_auto(shader.command_credits, 0);
    wait_state(g, ST_RUNNING);

    // one mf_wr credit: one write
    gang(GANG_SUSPEND, g, 0);
    cycles(300);
    if (fabric.writes - writes != 1) bench_fail($sformatf("%0d writes with one mf_wr credit", fabric.writes - writes));
    credit_auto(fabric.write_credits, 2);
    wait_state(g, ST_SAVED);

    // one mf_rq and one se_rs credit: one request, one line
    gang(GANG_RESUME, g, 100000);
    cycles(300);
    if (fabric.reads - reads != 1) bench_fail($sformatf("%0d read requests with one mf_rq credit", fabric.reads - reads));
    if (rs_seen - lines != 1) bench_fail($sformatf("%0d restore lines with one se_rs credit", rs_seen - lines));
    credit_auto(fabric.request_credits, 3);
    cycles(300);
    if (rs_seen - lines != 1) bench_fail($sformatf("%0d restore lines with one se_rs credit", rs_seen - lines));
    credit_auto(shader.restore_credits, 1);
    wait_state(g, ST_RUNNING);
    settle();
  endtask

  // A core reset in mid-traffic with every core input valid and every credit high from its entry edge
  // on. Nothing may be taken in reset, and the credits sent then must not count after it.
  task automatic reset_entry_core();
    int sent;
    int seen;
    int write_id;
    int read_id;
    axi_result_t result;

    // a save and a restore streaming
    gang(GANG_SUSPEND, 1, 0);
    wait_state(1, ST_SAVED);
    gang(GANG_SUSPEND, 0, 0);
    gang(GANG_RESUME, 1, 100000);
    sent = sv_sent;
    seen = rs_seen;
    while (sv_sent < sent + 40 || rs_seen < seen + 20) @(core_done);

    // a descriptor read just taken, a write behind it, gang requests from two edges ahead, then the reset
    axi_submit(0, desc_address(2, 0), 0, 0, 1, -1, read_id);
    axi_submit(1, REG_GANG_DRAIN_LIMIT, 32'd5, 4'hF, 0, -1, write_id);
    while (axi_phase != 4) @(core_done);
    entry_request = gang_request(0, 5, 0);
    qs_requests.push_back(entry_request);
    qs_requests.push_back(entry_request);
    manual_links = 4'hF;
    entry_held_edges = 0;
    entry_grant_edges = 0;
    entry_transfers = 0;
    axi_core_reset_handshakes = 0;
    core_entry_hold = 1;
    @(core_done);
    core_reset_request = 12;
    while (core_reset_request > 0) @(core_done);
    qs_requests.delete();
    while (core_edge < 4) @(core_done);
    core_entry_hold = 0;
    $display("core reset entry: inputs held valid at %0d edges, ready or credit high at %0d edges, %0d gang requests taken, %0d AXI handshakes in the reset",
             entry_held_edges, entry_grant_edges, entry_transfers, axi_core_reset_handshakes);
    if (entry_held_edges != entry_hold_edges) bench_fail($sformatf("inputs held at %0d edges of the core reset, expected %0d",
                                                                 entry_held_edges, entry_hold_edges));
    axi_wait_result(read_id, result);
    $display("core reset entry: descriptor read taken before the reset answered %s", result.response == RESP_SLVERR ? "SLVERR" : "OKAY");
    axi_wait_result(write_id, result);

    // nothing of the held inputs counts after the reset
    cycles(20);
    check_errors();
    for (int q = 0; q < 4; q++) reg_write(desc_address(q, 3), desc_word3(4, q / 2, q % 16, 1));
    manual_pulse = 4'hF;
    single_credit_round(0);
    gang(GANG_RESUME, 1, 100000);
    wait_state(1, ST_RUNNING);
    check_status('{0, 1}, '{0, 2}, '{0, 8});
  endtask

  // An AXI reset in mid-traffic with AW, W and AR valid from the edge before its entry edge. No READY may
  // be high in reset, and the held write must not reach the register.
  task automatic reset_entry_axi();
    int sent;
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd3);
    gang(GANG_SUSPEND, 0, 0);
    sent = sv_sent;
    while (sv_sent < sent + 40) @(core_done);

    axi_entry_ready_edges = 0;
    axi_entry_handshakes = 0;
    axi_entry_taken_before = 0;
    axi_entry_hold = 1;
    @(axi_done);
    axi_reset_request = 8;
    while (axi_reset_request > 0 || axi_edge < 4) @(axi_done);
    $display("AXI reset entry: READY high at %0d edges, %0d handshakes in the reset, %0d before it",
             axi_entry_ready_edges, axi_entry_handshakes, axi_entry_taken_before);

    // the core domain kept going, and the held write had no effect
    if (axi_entry_taken_before) bench_note("held AXI access taken at the edge before the reset, so the register is not compared");
    else reg_check(REG_GANG_DRAIN_LIMIT);
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd0);
    wait_state(0, ST_SAVED);
    check_status('{0}, '{0, 1}, '{0, 4});
  endtask

  // bad requests, bad lines, bad events and register errors
  task automatic test_errors();
    bit [63:0] bad[$];
    bit [31:0] event_data;
    bit [63:0] request;
    int handle;
    max_cycles = 40000;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // malformed gang requests
    bad.push_back(gang_request(0, 1, 100));
    bad.push_back(gang_request(3, 1, 100));
    bad.push_back(gang_request(GANG_RESUME, 16, 100));
    bad.push_back(gang_request(GANG_RESUME, 63, 100));
    bad.push_back(gang_request(GANG_RESUME, 2, 0));
    bad.push_back(gang_request(GANG_SUSPEND, 2, 0));
    foreach (bad[i]) begin
      gang_raw(bad[i]);
      expect_error(E_GANG_REQUEST, bad[i][31:0]);
    end
    reg_check(REG_ERROR_COUNT);
    reg_write(REG_ERROR_COUNT, 32'hFFFF_FFFF, 4'b1110);
    reg_check(REG_ERROR_COUNT);
    reg_write(REG_ERROR_COUNT, 32'h1234);
    reg_check(REG_ERROR_COUNT);

    // an error with its interrupt disabled, then enabled
    reg_write(REG_IRQ_ENABLE, 32'h0);
    gang_raw(bad[0]);
    cycles(30);
    reg_check(REG_IRQ_STATUS);
    if (irq !== 0) bench_fail("irq raised while disabled");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    cycles(8);
    if (irq !== 1) bench_fail("irq not raised once enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    cycles(8);
    check_errors();
    reg_write(REG_ERROR_COUNT, 32'h0, 4'b0001);
    reg_check(REG_ERROR_COUNT);

    // refusals at resume
    for (int i = 0; i <= gang_width; i++) begin
      configure_queue(40 + i, area_base(40 + i), 4, 1, 7, 0);
      configure_wave(40 + i, 0, i, 4);
    end
    request = gang_request(GANG_RESUME, 7, 500);
    gang_raw(request);
    expect_error(E_MEMBERS, request[31:0]);
    configure_queue(56, area_base(56), 400, 17, 8, 0);
    for (int w = 0; w < WAVES; w++) configure_wave(56, w, w, 4);
    request = gang_request(GANG_RESUME, 8, 500);
    gang_raw(request);
    expect_error(E_ENTRY, request[31:0]);
    configure_queue(57, area_base(57), 8, 2, 9, 0);
    configure_wave(57, 0, 3, 4);
    configure_wave(57, 1, 40, 4);
    request = gang_request(GANG_RESUME, 9, 500);
    gang_raw(request);
    expect_error(E_ENTRY, request[31:0]);
    configure_queue(58, area_base(58), 19, 2, 10, 0);
    configure_wave(58, 0, 3, 10);
    configure_wave(58, 1, 4, 10);
    request = gang_request(GANG_RESUME, 10, 500);
    gang_raw(request);
    expect_error(E_AREA, request[31:0]);
    check_status('{7, 8, 9, 10}, '{56}, '{3, 4});

    // a running gang: second resume, then bad slot-free events
    configure_gang_queue(10, 5, 2, 16, 20, area_base(10));
    gang(GANG_RESUME, 5, 100000);
    wait_state(5, ST_RUNNING);
    request = gang_request(GANG_RESUME, 5, 100);
    gang_raw(request);
    expect_error(E_GANG_REQUEST, request[31:0]);
    event_data = slot_free_event(SF_SAVED, 10, 0, model.wave_unit[10][0], model.wave_slot[10][0]);
    manual_event = event_data;
    manual_event_valid = 1;
    expect_error(E_SLOT_FREE, event_data);
    event_data = slot_free_event(SF_ENDED, 10, 5, 20, 0);
    manual_event = event_data;
    manual_event_valid = 1;
    expect_error(E_SLOT_FREE, event_data);
    event_data = slot_free_event(SF_ENDED, 10, 3, 20, 0);
    manual_event = event_data;
    manual_event_valid = 1;
    expect_error(E_SLOT_FREE, event_data);
    check_status('{5}, '{10}, '{20, 21});

    // save lines with a foreign handle and an index beyond the state
    shader.send_enable = 0;
    gang(GANG_SUSPEND, 5, 0);
    while (model.save_handle[10][1] < 0) @(core_done);
    cycles(10);
    handle = model.save_handle[10][0];
    injected_tags.push_back(line_tag(handle ^ 10'h200, 3));
    expect_error(E_SAVE_TAG, {12'd0, line_tag(handle ^ 10'h200, 3)});
    injected_tags.push_back(line_tag(handle | 10'h0F0, 0));
    expect_error(E_SAVE_TAG, {12'd0, line_tag(handle | 10'h0F0, 0)});
    injected_tags.push_back(line_tag(handle, 16));
    expect_error(E_SAVE_INDEX, {12'd0, line_tag(handle, 16)});
    shader.send_enable = 1;
    wait_state(5, ST_SAVED);

    // a line of the save just finished, once its buffer has closed
    cycles(20);
    injected_tags.push_back(line_tag(handle, 1));
    expect_error(E_SAVE_TAG, {12'd0, line_tag(handle, 1)});
    event_data = slot_free_event(SF_ENDED, 10, 0, 20, 0);
    manual_event = event_data;
    manual_event_valid = 1;
    expect_error(E_SLOT_FREE, event_data);
    check_status('{5}, '{10}, '{20, 21});
    gang(GANG_RESUME, 5, 100000);
    wait_state(5, ST_RUNNING);

    // every wave column in both save contexts: a line beyond the state, and a saved event after the restore
    configure_gang_queue(62, 11, 16, 2, 0, area_base(62));
    configure_gang_queue(63, 11, 16, 2, 16, area_base(63));
    gang(GANG_RESUME, 11, 100000);
    wait_state(11, ST_RUNNING);
    for (int pass = 0; pass < 2; pass++) begin
      shader.send_enable = 0;
      gang(GANG_SUSPEND, 11, 0);
      while (!all_saves_sent(62, 63)) @(core_done);
      cycles(10);
      for (int q = 62; q < 64; q++)
        for (int w = 0; w < WAVES; w++) injected_tags.push_back(line_tag(model.save_handle[q][w], 2));
      while (injected_tags.size() > 0) @(core_done);
      cycles(10);
      shader.send_enable = 1;
      wait_state(11, ST_SAVED);
      check_errors();
      reg_write(REG_IRQ_STATUS, 32'h1);
      gang(GANG_RESUME, 11, 100000);
      wait_state(11, ST_RUNNING);
      for (int q = 62; q < 64; q++)
        for (int w = 0; w < WAVES; w++) begin
          manual_event = slot_free_event(SF_SAVED, q, w, model.wave_unit[q][w], model.wave_slot[q][w]);
          manual_event_valid = 1;
          cycles(2);
        end
      check_status('{11}, '{62, 63}, '{0, 16});
      reg_write(REG_IRQ_STATUS, 32'h1);
    end

    // register map
    reg_check(16'h0008);
    reg_check(16'h0034);
    reg_check(16'h0140);
    reg_check(16'h03A0);
    reg_check(16'h04A0);
    reg_check(16'h0800);
    reg_check(16'h1800);
    reg_check(16'h4000);
    reg_check(16'hFFFC);
    reg_write(16'h0008, 32'h1);
    reg_write(16'h0800, 32'h1);
    reg_write(16'h4000, 32'h1);
    reg_write(REG_GANG_DRAIN_LIMIT, 32'h12345678, 4'b0001);
    reg_check(REG_GANG_DRAIN_LIMIT);
    reg_write(REG_GANG_DRAIN_LIMIT, 32'h0000AB00, 4'b0010);
    reg_check(REG_GANG_DRAIN_LIMIT);
    reg_write(REG_DRAIN_TIME_LIMIT, 32'hFFFFFFFF);
    reg_check(REG_DRAIN_TIME_LIMIT);
    reg_write(REG_DRAIN_TIME_LIMIT, 32'h00000000, 4'b0100);
    reg_check(REG_DRAIN_TIME_LIMIT);
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'hFFFFFFFF);
    reg_check(REG_QUEUE_DRAIN_LIMIT);
    reg_write(desc_address(60, 5), 32'hA5A5A5A5);
    reg_write(desc_address(60, 5), 32'h3C3C3C3C, 4'b1010);
    reg_check(desc_address(60, 5));
    reg_write(desc_address(60, 7), 32'h01020304);
    reg_check(desc_address(60, 7));
    reg_write(entry_address(60, 15, 1), 32'hA5A5A5A5);
    reg_write(entry_address(60, 15, 1), 32'h00001234, 4'b0001);
    reg_check(entry_address(60, 15, 1));
    reg_write(entry_address(61, 15, 1), 32'h00001234, 4'b0001);
    reg_check(entry_address(61, 15, 1));
    reg_write(REG_GANG_DRAIN_LIMIT, 32'h0);
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h0);
    reg_write(REG_DRAIN_TIME_LIMIT, 32'h010000);
    gang(GANG_SUSPEND, 5, 0);
    wait_state(5, ST_SAVED);
    check_status('{5}, '{10}, '{20});
  endtask

  function automatic bit all_saves_sent(int first, int last);
    for (int q = first; q <= last; q++)
      for (int w = 0; w < model.wave_count(q); w++)
        if (model.save_handle[q][w] < 0) return 0;
    return 1;
  endfunction

  // design-review cases of the save side: DR-1, DR-2, DR-3
  task automatic test_review_save();
    max_cycles = 40000;
    fabric.latency = 80;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // a wave retired mid-slice, then expiry into a save
    configure_gang_queue(0, 1, 4, 12, 3, area_base(0));
    gang(GANG_RESUME, 1, 800);
    wait_state(1, ST_RUNNING);
    cycles(100);
    shader.end_wave(0, 1, cycle);
    wait_state(1, ST_SAVED);
    check_status('{1}, '{0}, '{3, 4, 5, 6});
    reg_write(REG_IRQ_STATUS, 32'h2);
    gang(GANG_RESUME, 1, 100000);
    wait_state(1, ST_RUNNING);
    check_status('{1}, '{0}, '{3, 4, 5, 6});
    gang(GANG_SUSPEND, 1, 0);
    wait_state(1, ST_SAVED);

    // ended events crossing save commands
    configure_gang_queue(1, 2, 4, 12, 8, area_base(1));
    gang(GANG_RESUME, 2, 100000);
    wait_state(2, ST_RUNNING);
    settle();
    shader.end_on_save[1 * WAVES + 2] = 1;
    gang(GANG_SUSPEND, 2, 0);
    while (model.save_handle[1][0] < 0) @(core_done);
    shader.end_wave(1, 3, cycle);
    wait_state(2, ST_SAVED);
    check_status('{2}, '{1}, '{8, 9, 10, 11});
    gang(GANG_RESUME, 2, 100000);
    wait_state(2, ST_RUNNING);
    check_status('{2}, '{1}, '{8, 9, 10, 11});

    // a slot reused by another gang between save and resume
    configure_queue(2, area_base(2), 20, 2, 3, 2);
    configure_wave(2, 0, 10, 10);
    configure_wave(2, 1, 10, 10);
    configure_queue(3, area_base(3), 30, 3, 4, 3);
    for (int w = 0; w < 3; w++) configure_wave(3, w, 10, 10);
    gang(GANG_RESUME, 3, 100000);
    wait_state(3, ST_RUNNING);
    gang(GANG_SUSPEND, 3, 0);
    wait_state(3, ST_SAVED);
    gang(GANG_RESUME, 4, 100000);
    wait_state(4, ST_RUNNING);
    gang(GANG_RESUME, 3, 100000);
    wait_state(3, ST_RUNNING);
    check_status('{3, 4}, '{2, 3}, '{10});
    gang(GANG_SUSPEND, 4, 0);
    wait_state(4, ST_SAVED);
    shader.end_wave(2, 0, cycle);
    cycles(40);
    gang(GANG_RESUME, 4, 100000);
    wait_state(4, ST_RUNNING);
    check_status('{3, 4}, '{2, 3}, '{10});

    // suspend then resume at once while mf_wr credits are held back
    configure_gang_queue(4, 5, 2, 100, 30, area_base(4));
    gang(GANG_RESUME, 5, 100000);
    wait_state(5, ST_RUNNING);
    settle();
    fabric.write_credits.hold = 1;
    qs_requests.push_back(gang_request(GANG_SUSPEND, 5, 0));
    gang(GANG_RESUME, 5, 100000);
    cycles(600);
    if (model.state[5] != ST_SAVING || !model.resume_held[5]) bench_fail("gang 5 not saving with its resume held");
    reg_check(REG_GANG_STATUS + 16'(4 * 5));
    reg_check(REG_QUEUE_STATUS + 16'(4 * 4));
    fabric.write_credits.hold = 0;
    wait_state(5, ST_RUNNING);
    check_status('{5}, '{4}, '{30, 31});
  endtask

  // design-review cases of the resume side: DR-11, DR-12, several expiries at once
  task automatic test_review_resume();
    bit [63:0] request;
    int list[$];
    max_cycles = 40000;
    fabric.latency = 60;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // an oversubscribed gang is refused and the next one proceeds
    configure_queue(10, area_base(10), 64, 16, 6, 1);
    configure_queue(11, area_base(11), 64, 16, 6, 1);
    configure_queue(12, area_base(12), 8, 2, 6, 1);
    for (int w = 0; w < WAVES; w++) begin
      configure_wave(10, w, 7, 4);
      configure_wave(11, w, 7, 4);
    end
    configure_wave(12, 0, 7, 4);
    configure_wave(12, 1, 7, 4);
    configure_gang_queue(13, 7, 2, 8, 7, area_base(13));
    reg_write(desc_address(13, 5), 32'hA5A5A5A5);
    request = gang_request(GANG_RESUME, 6, 100000);
    qs_requests.push_back(request);
    gang(GANG_RESUME, 7, 100000);
    wait_state(7, ST_RUNNING);
    expect_error(E_DEMAND, request[31:0]);
    check_status('{6, 7}, '{13}, '{7});

    // writes to a busy queue are refused
    reg_write(desc_address(13, 0), 32'h1234, 4'hF);
    reg_write(desc_address(13, 3), desc_word3(2, 7, 1, 0));
    reg_write(desc_address(13, 5), 32'h55);
    reg_write(entry_address(13, 0, 0), entry_word0(9, 0, 8));
    reg_write(entry_address(13, 1, 1), 32'h10);
    configure_queue(14, area_base(14), 8, 1, 8, 0);
    reg_write(desc_address(14, 3), desc_word3(1, 7, 0, 1));
    reg_write(entry_address(15, 0, 0), entry_word0(9, 0, 8));
    reg_check(desc_address(13, 0));
    reg_check(desc_address(13, 3));
    reg_check(desc_address(13, 5));
    reg_check(desc_address(14, 3));
    check_status('{7, 8}, '{13}, '{7, 8});

    // a drain limit raised mid-slice, then lowered mid-slice
    gang(GANG_SUSPEND, 7, 0);
    wait_state(7, ST_SAVED);
    gang(GANG_RESUME, 7, 1500);
    wait_state(7, ST_RUNNING);
    cycles(300);
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd16);
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'd16);
    wait_state(7, ST_DRAINING);
    check_status('{7}, '{13}, '{7, 8});
    shader.end_wave(13, 0, cycle);
    cycles(20);
    shader.end_wave(13, 1, cycle);
    wait_state(7, ST_IDLE);
    check_status('{7}, '{13}, '{7, 8});
    reg_write(REG_IRQ_STATUS, 32'h4);
    gang(GANG_RESUME, 7, 1500);
    wait_state(7, ST_RUNNING);
    cycles(300);
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd0);
    wait_state(7, ST_SAVED);
    check_status('{7}, '{13}, '{7, 8});

    // two gangs expiring in the same cycle
    configure_gang_queue(20, 9, 3, 6, 20, area_base(20));
    configure_gang_queue(21, 10, 3, 6, 24, area_base(21));
    qs_requests.push_back(gang_request(GANG_RESUME, 9, 603));
    gang(GANG_RESUME, 10, 600);
    wait_state(10, ST_RUNNING);
    if (model.expiry_at[9] != model.expiry_at[10])
      bench_note($sformatf("expiries at %0d and %0d", model.expiry_at[9], model.expiry_at[10]));
    wait_state(9, ST_SAVED);
    wait_state(10, ST_SAVED);
    check_status('{9, 10}, '{20, 21}, '{20, 24});
  endtask

  // restore-side cases: expiry and suspend during a long restore, mixed save and drain, drain time limit,
  // a restore without lines behind another
  task automatic test_cases();
    longint commands_left;
    max_cycles = 50000;
    fabric.latency = 300;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // a long restore with a suspend held during it, then a slice that ends during it
    configure_gang_queue(20, 8, 3, 150, 5, area_base(20));
    gang(GANG_RESUME, 8, 100000);
    wait_state(8, ST_RUNNING);
    gang(GANG_SUSPEND, 8, 0);
    wait_state(8, ST_SAVED);
    gang(GANG_RESUME, 8, 100000);
    wait_state(8, ST_RESTORING);
    gang(GANG_SUSPEND, 8, 0);
    cycles(50);
    if (model.state[8] != ST_RESTORING) bench_fail("restore of gang 8 too short for the case");
    reg_check(REG_GANG_STATUS + 16'(4 * 8));
    wait_state(8, ST_SAVED);
    check_status('{8}, '{20}, '{5, 6, 7});
    gang(GANG_RESUME, 8, 5);
    wait_state(8, ST_RESTORING);
    cycles(100);
    reg_check(REG_GANG_STATUS + 16'(4 * 8));
    wait_state(8, ST_SAVED);
    check_status('{8}, '{20}, '{5, 6, 7});

    // one queue drained and one saved, with a wave ended before expiry
    fabric.latency = 120;
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd16);
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'd1);
    configure_gang_queue(49, 9, 1, 10, 12, area_base(49));
    configure_gang_queue(22, 9, 3, 10, 14, area_base(22));
    gang(GANG_RESUME, 9, 1200);
    wait_state(9, ST_RUNNING);
    cycles(200);
    shader.end_wave(22, 1, cycle);
    wait_state(9, ST_SAVING);
    cycles(200);
    reg_check(REG_QUEUE_STATUS + 16'(4 * 49));
    shader.end_wave(49, 0, cycle);
    wait_state(9, ST_SAVED);
    check_status('{9}, '{22, 49}, '{12, 14, 15, 16});
    gang(GANG_RESUME, 9, 100000);
    wait_state(9, ST_RUNNING);
    check_status('{9}, '{22, 49}, '{12, 14, 15, 16});

    // a draining queue whose waves never end is saved after the drain time limit
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'd16);
    reg_write(REG_DRAIN_TIME_LIMIT, 32'd400);
    configure_gang_queue(23, 10, 2, 20, 30, area_base(23));
    gang(GANG_RESUME, 10, 300);
    wait_state(10, ST_DRAINING);
    cycles(100);
    reg_check(REG_GANG_STATUS + 16'(4 * 10));
    wait_state(10, ST_SAVED);
    check_status('{10}, '{23}, '{30, 31});
    gang(GANG_RESUME, 10, 100000);
    wait_state(10, ST_RUNNING);
    check_status('{10}, '{23}, '{30, 31});

    // a restore without lines behind the held lines of an earlier restore
    fabric.latency = 60;
    configure_gang_queue(24, 11, 4, 100, 0, area_base(24));
    configure_gang_queue(25, 12, 2, 0, 8, area_base(25));
    gang(GANG_RESUME, 11, 100000);
    gang(GANG_RESUME, 12, 100000);
    wait_state(11, ST_RUNNING);
    wait_state(12, ST_RUNNING);
    gang(GANG_SUSPEND, 11, 0);
    gang(GANG_SUSPEND, 12, 0);
    wait_state(11, ST_SAVED);
    wait_state(12, ST_SAVED);
    settle();
    shader.restore_credits.hold = 1;
    gang(GANG_RESUME, 11, 100000);
    gang(GANG_RESUME, 12, 400);
    wait_restore_commands(12);
    commands_left = cycle;
    cycles(1000);
    if (model.restore_lines_left[11] == 0) bench_fail("lines of gang 11 not held back for the case");
    reg_check(REG_GANG_STATUS + 16'(4 * 12));
    reg_check(REG_GANG_STATUS + 16'(4 * 11));
    shader.restore_credits.hold = 0;
    wait_state(12, ST_RUNNING);
    $display("gang 12 running %0d cycles after its last command, behind the lines of gang 11", cycle - commands_left);
    cycles(100);
    reg_check(REG_GANG_STATUS + 16'(4 * 12));
    reg_check(REG_GANG_STATUS + 16'(4 * 11));
    wait_state(12, ST_SAVED);
    gang(GANG_SUSPEND, 11, 0);
    wait_state(11, ST_SAVED);
    check_status('{11, 12}, '{24, 25}, '{0, 3, 8, 9});
  endtask

  // every wave of every queue through a drain, a drain-time save, a restore and a save
  task automatic test_sweep();
    bit [31:0] event_data;
    int errors_before;
    max_cycles = 80000;
    fabric.latency = 40;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_DRAIN_TIME_LIMIT, 32'd250);
    for (int q = 0; q < QUEUES; q++) begin
      configure_queue(q, area_base(q), 16, WAVES, q / 4, q % 16);
      for (int w = 0; w < WAVES; w++)
        reg_write(entry_address(q, w, 0), entry_word0((q * WAVES + w) % UNITS, 0, (q + w) % 5 == 0 ? 1 : 0));
    end

    for (int g = 0; g < GANGS; g++) begin
      // writes to the members while idle beside saved gangs, then while running beside idle gangs
      for (int q = 4 * g; q < 4 * g + 4; q++) begin
        reg_write(desc_address(q, 6), {16'(g), 16'(q)});
        reg_write(entry_address(q, WAVES - 1, 1), 32'(q));
      end

      // drained at the suspend, then the limits drop to 0; the limits in force at expiry still apply
      reg_write(REG_GANG_DRAIN_LIMIT, 32'h3FF);
      reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h1F);
      gang(GANG_RESUME, g, 100000);
      wait_state(g, ST_RUNNING);
      cycles(80);
      for (int q = 4 * g; q < 4 * g + 4; q++) begin
        reg_write(desc_address(q, 6), 32'hFFFF0000);
        reg_write(entry_address(q, 0, 1), 32'h55);
        reg_check(desc_address(q, 6));
      end
      gang(GANG_SUSPEND, g, 0);
      wait_state(g, ST_DRAINING);
      cycles(30);
      reg_write(REG_GANG_DRAIN_LIMIT, 32'h0);
      reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h0);
      if (model.state[g] != ST_DRAINING) bench_fail($sformatf("gang %0d left draining before its drain time limit", g));
      wait_state(g, ST_SAVED);

      // a saved event for every restored wave, none of which has a save command
      gang(GANG_RESUME, g, 100000);
      wait_state(g, ST_RUNNING);
      errors_before = model.error_count;
      for (int q = 4 * g; q < 4 * g + 4; q++)
        for (int w = 0; w < WAVES; w++) begin
          event_data = slot_free_event(SF_SAVED, q, w, model.wave_unit[q][w], model.wave_slot[q][w]);
          manual_event = event_data;
          manual_event_valid = 1;
          cycles(2);
        end
      cycles(4);
      if (model.error_count != errors_before + 4 * WAVES)
        bench_fail($sformatf("gang %0d: %0d saved events refused by the model, expected %0d", g,
                             model.error_count - errors_before, 4 * WAVES));
      reg_check(REG_ERROR_COUNT);
      reg_check(REG_QUEUE_STATUS + 16'(4 * (4 * g + g % 4)));
      gang(GANG_SUSPEND, g, 0);
      wait_state(g, ST_SAVED);
    end

    // each gang restored, ended and drained to idle, then written while the gangs after it are saved
    reg_write(REG_GANG_DRAIN_LIMIT, 32'h3FF);
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h1F);
    for (int g = 0; g < GANGS; g++) begin
      gang(GANG_RESUME, g, 100000);
      wait_state(g, ST_RUNNING);
      for (int q = 4 * g; q < 4 * g + 4; q++)
        for (int w = 0; w < WAVES; w++) shader.end_wave(q, w, cycle);
      while (model.gang_live(g) > 0) @(core_done);
      cycles(80);
      gang(GANG_SUSPEND, g, 0);
      wait_state(g, ST_IDLE);
      cycles(80);
      for (int q = 4 * g; q < 4 * g + 4; q++) begin
        reg_write(desc_address(q, 7), {16'(q), 16'(g)});
        reg_check(desc_address(q, 7));
      end
    end

    begin
      int gangs[$];
      int queues[$];
      int units[$];
      for (int g = 0; g < GANGS; g++) gangs.push_back(g);
      for (int q = 0; q < QUEUES; q++) queues.push_back(q);
      for (int u = 0; u < UNITS; u++) units.push_back(u);
      settle();
      foreach (gangs[i]) reg_check(REG_GANG_STATUS + 16'(4 * gangs[i]));
      foreach (queues[i]) reg_check(REG_QUEUE_STATUS + 16'(4 * queues[i]));
      foreach (units[i]) begin
        reg_check(REG_UNIT_FREE + 16'(4 * units[i]));
        reg_check(REG_UNIT_MAP + 16'(4 * units[i]));
      end
      check_errors();
    end
  endtask

  // seeded mix of everything at small sizes
  task automatic test_random();
    int members[GANGS][$];
    int gangs_used = 6;
    int next_queue = 0;
    int steps = 0;
    longint next_check;
    max_cycles = 45000;
    fabric.latency = $urandom_range(300, 30);
    fabric.write_credits.return_delay = $urandom_range(20, 1);
    shader.restore_credits.return_delay = $urandom_range(6, 0);
    shader.command_credits.return_delay = $urandom_range(6, 0);
    shader.cross_percent = 15;
    shader.save_rate_percent = $urandom_range(100, 60);
    shader.saved_delay_max = 10;
    shader.end_min = 150;
    shader.end_max = $urandom_range(2500, 600);
    axi_ready_percent = 50;
    $display("fabric latency %0d, waves end within %0d cycles", fabric.latency, shader.end_max);
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_GANG_DRAIN_LIMIT, $urandom_range(6));
    reg_write(REG_QUEUE_DRAIN_LIMIT, $urandom_range(3));
    reg_write(REG_DRAIN_TIME_LIMIT, $urandom_range(1500, 200));

    for (int g = 0; g < gangs_used; g++) begin
      int count = $urandom_range(3, 1);
      for (int i = 0; i < count; i++) begin
        int q = next_queue;
        int waves = $urandom_range(6, 1);
        int area = 0;
        next_queue += $urandom_range(3, 1);
        members[g].push_back(q);
        reg_write(desc_address(q, 0), area_base(q) & 32'hFFFFFFFF);
        reg_write(desc_address(q, 1), 32'd0);
        for (int w = 0; w < waves; w++) begin
          int lines = $urandom_range(9) == 0 ? 0 : $urandom_range(24, 1);
          area += lines;
          configure_wave(q, w, $urandom_range(7) + 8 * (g % 4), lines);
        end
        reg_write(desc_address(q, 2), area + $urandom_range(3));
        reg_write(desc_address(q, 3), desc_word3(waves, g, $urandom_range(15), 1));
        reg_write(desc_address(q, 6), {16'(g), 16'(q)});
      end
    end

    next_check = cycle + 3000;
    while (cycle < 24000) begin
      int g = $urandom_range(gangs_used - 1);
      int action = $urandom_range(99);
      steps++;
      if (action < 35) begin
        if ((model.state[g] == ST_IDLE || model.state[g] == ST_SAVED) && cycle - model.last_change[g] > 40 &&
            !model.start_unsure(g))
          gang(GANG_RESUME, g, $urandom_range(1500, 150));
      end else if (action < 55) begin
        if (model.state[g] == ST_RUNNING && model.expiry_at[g] - cycle > 40 && !end_near(g) && !model.start_unsure(g)) begin
          if (race_mode && $urandom_range(1) == 0) racing_suspend(g);
          else announced_suspend(g);
        end
      end else if (action < 58) begin
        gang_raw(gang_request($urandom_range(3) == 0 ? 0 : 3, g, 10));
      end else if (action < 62) begin
        if (no_decision_near(100)) begin
          reg_write(REG_GANG_DRAIN_LIMIT, $urandom_range(6));
          reg_write(REG_QUEUE_DRAIN_LIMIT, $urandom_range(3));
        end
      end else if (action < 66) begin
        int q = members[g][0];
        // without races, a write that meets a change between busy and idle is avoided, since the gang must
        // stay in its state for the whole transaction
        if (model.start_unsure(g)) cycles(5);
        else if (race_mode) racing_write(g, q);
        else if (cycle - model.last_change[g] > 40 &&
            (model.state[g] == ST_IDLE || model.state[g] == ST_SAVED ||
             (model.state[g] == ST_RUNNING && !model.suspend_held[g] && model.expiry_at[g] - cycle > 200)))
          reg_write(desc_address(q, 6), $urandom());
      end else if (action < 68 && cycle >= next_check) begin
        random_check(members, gangs_used);
        next_check = cycle + 3000;
      end else begin
        cycles($urandom_range(120, 5));
      end
    end

    // wind down: every gang ends idle or saved
    shader.end_max = 0;
    for (int g = 0; g < gangs_used; g++) begin
      int waited = 0;
      while (model.state[g] != ST_IDLE && model.state[g] != ST_SAVED && waited < 20000) begin
        if (model.state[g] == ST_RUNNING && !model.suspend_held[g] && !end_near(g)) announced_suspend(g);
        cycles(20);
        waited += 20;
      end
    end
    random_check(members, gangs_used);
    $display("random steps %0d", steps);
  endtask

  // An ended event of one of the gang's waves is placed from three cycles before to three cycles after the
  // suspend transfer, with the drain limits set, where that is safe, so that the one wave decides between
  // drain and save.
  task automatic racing_suspend(int g);
    int waited = 0;
    int choice[$];
    int offset;
    int q;
    int w;
    suspend_coming[g] = 1;
    cycles(8);
    while (end_near(g) && waited < 400) begin
      @(core_done);
      waited++;
    end
    for (int queue = 0; queue < QUEUES; queue++)
      if (model.enabled(queue) && model.gang_of(queue) == g)
        for (int wave = 0; wave < WAVES; wave++)
          if (model.live[queue][wave] && shader.wave_here[queue * WAVES + wave] && !shader.restoring[queue * WAVES + wave])
            choice.push_back(queue * WAVES + wave);
    if (choice.size() > 0 && limits_safe(120)) begin
      int pick = choice[$urandom_range(choice.size() - 1)];
      if ($urandom_range(1) == 0) begin
        reg_write(REG_GANG_DRAIN_LIMIT, model.gang_live(g) - 1);
        reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h1F);
      end else begin
        reg_write(REG_GANG_DRAIN_LIMIT, 32'h3FF);
        reg_write(REG_QUEUE_DRAIN_LIMIT, model.queue_live(pick / WAVES) - 1);
      end
    end
    if (choice.size() == 0 || model.state[g] != ST_RUNNING || model.suspend_held[g] || model.decide_at[g] >= 0 ||
        model.expiry_at[g] - cycle < 60 || end_near(g)) begin
      suspend_coming[g] = 0;
      return;
    end
    choice.shuffle();
    q = choice[0] / WAVES;
    w = choice[0] % WAVES;
    offset = $urandom_range(6) - 3;
    if (offset >= 0) begin
      qs_requests.push_back(gang_request(GANG_SUSPEND, g, 0));
      cycles(offset);
      shader.end_wave(q, w, cycle);
    end else begin
      shader.end_wave(q, w, cycle);
      cycles(-offset);
      qs_requests.push_back(gang_request(GANG_SUSPEND, g, 0));
    end
    while (qs_requests.size() > 0) @(core_done);
    cycles(4);
    suspend_coming[g] = 0;
  endtask

  // no expiry can take the drain limits within margin cycles
  function automatic bit limits_safe(int margin);
    for (int g = 0; g < GANGS; g++) begin
      if (model.state[g] == ST_RUNNING && model.expiry_at[g] - cycle < margin) return 0;
      if (model.suspend_held[g] || model.decide_at[g] >= 0) return 0;
    end
    return 1;
  endfunction

  // A descriptor write placed on purpose against a resume of an idle gang, or against the last ended
  // events of a draining gang. Its response decides, and a read-back shows whether it took effect.
  task automatic racing_write(int g, int q);
    int id;
    axi_result_t result;
    bit [31:0] value = $urandom();
    if (model.state[g] == ST_IDLE && !model.resume_held[g] && cycle - model.last_change[g] > 40) begin
      axi_submit(1, desc_address(q, 6), value, 4'hF, 0, -1, id);
      cycles($urandom_range(14));
      gang(GANG_RESUME, g, $urandom_range(1500, 150));
      axi_wait_result(id, result);
      reg_check(desc_address(q, 6));
    end else if (model.state[g] == ST_DRAINING && drain_can_end(g)) begin
      int ending = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        if (model.enabled(queue) && model.gang_of(queue) == g)
          for (int wave = 0; wave < WAVES; wave++)
            if (model.live[queue][wave]) begin
              shader.end_wave(queue, wave, cycle);
              ending++;
            end
      cycles(ending + $urandom_range(14) - 6);
      axi_submit(1, desc_address(q, 6), value, 4'hF, 0, -1, id);
      axi_wait_result(id, result);
      reg_check(desc_address(q, 6));
    end else begin
      reg_write(desc_address(q, 6), value);
    end
  endtask

  function automatic bit drain_can_end(int g);
    for (int q = 0; q < QUEUES; q++)
      if (model.enabled(q) && model.gang_of(q) == g) begin
        if (model.decision_near(q, 64)) return 0;
        for (int w = 0; w < WAVES; w++)
          if (model.live[q][w] && (!shader.wave_here[q * WAVES + w] || shader.saving[q * WAVES + w] ||
                                   shader.restoring[q * WAVES + w]))
            return 0;
      end
    return 1;
  endfunction

  // The scheduler announces a suspend and sends it only after no ended event of the gang has been due
  // for 40 cycles. Within two cycles of the decision either outcome of such an event is allowed, and the
  // model predicts only one.
  task automatic announced_suspend(int g);
    int waited = 0;
    suspend_coming[g] = 1;
    cycles(8);
    while (end_near(g) && waited < 400) begin
      @(core_done);
      waited++;
    end
    if (model.state[g] == ST_RUNNING && !model.suspend_held[g] && model.expiry_at[g] - cycle > 40 && !end_near(g))
      gang(GANG_SUSPEND, g, 0);
    suspend_coming[g] = 0;
  endtask

  // an ended event of the gang's waves queued, driven or seen in the last 40 cycles
  function automatic bit end_near(int g);
    foreach (shader.events[i])
      if (shader.events[i].data[0] == SF_ENDED && model.gang_of(int'(shader.events[i].data[6:1])) == g) return 1;
    for (int q = 0; q < QUEUES; q++)
      if (model.enabled(q) && model.gang_of(q) == g)
        for (int w = 0; w < WAVES; w++)
          if (shader.ended_cycle[q * WAVES + w] > cycle - 40) return 1;
    return recent_end(g);
  endfunction

  function automatic bit recent_end(int g);
    for (int q = 0; q < QUEUES; q++)
      if (model.enabled(q) && model.gang_of(q) == g)
        for (int w = 0; w < WAVES; w++)
          if (model.ended_at[q][w] > cycle - 40) return 1;
    return 0;
  endfunction

  function automatic bit no_decision_near(int margin);
    for (int q = 0; q < QUEUES; q++) if (model.decision_near(q, margin)) return 0;
    for (int g = 0; g < GANGS; g++)
      if (model.state[g] == ST_DRAINING || model.state[g] == ST_SAVING || model.state[g] == ST_PENDING ||
          model.state[g] == ST_RESTORING)
        return 0;
    return 1;
  endfunction

  task automatic random_check(int members[GANGS][$], int gangs_used);
    int waited = 0;
    while (!model.settled(1500) && waited < 4000) begin
      @(core_done);
      waited++;
    end
    if (!model.settled(1500)) return;
    for (int g = 0; g < gangs_used; g++) begin
      reg_check(REG_GANG_STATUS + 16'(4 * g));
      foreach (members[g][i]) reg_check(REG_QUEUE_STATUS + 16'(4 * members[g][i]));
    end
    for (int u = 0; u < 32; u += 3) reg_check(REG_UNIT_FREE + 16'(4 * u));
    check_errors();
  endtask

  // Gangs that enter the pending order or the save order a second time while an older gang still waits.
  // +part=pending, +part=resume or +part=timeout runs one case alone.
  task automatic test_reentry();
    string part = "all";
    void'($value$plusargs("part=%s", part));
    max_cycles = 40000;
    fabric.latency = 60;
    fabric.write_credits.return_delay = 0;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    if (part == "all" || part == "pending") reentry_pending();
    if (part == "all" || part == "resume") reentry_save(0);
    if (part == "all" || part == "timeout") reentry_save(1);
  endtask

  // Gangs 0 to 3 resumed two cycles apart, gang 1 refused by its area size, and gang 1 resumed again 90
  // cycles after the first resume, while gang 3 waits for its load. Gang 1 must be refused twice and
  // every other gang launched once.
  task automatic reentry_pending();
    int launched = shader.launched_count;
    int errors;
    reg_write(REG_GANG_DRAIN_LIMIT, 32'h3FF);
    reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h1F);
    configure_queue(0, area_base(0), 32, 16, 0, 0);
    configure_queue(1, area_base(1), 1, 2, 1, 1);
    configure_queue(2, area_base(2), 32, 16, 2, 2);
    configure_queue(3, area_base(3), 8, 4, 3, 3);
    for (int w = 0; w < 16; w++) begin
      configure_wave(0, w, w, 1 + w % 2);
      configure_wave(2, w, 18 + w, 1 + w % 2);
    end
    for (int w = 0; w < 2; w++) configure_wave(1, w, 16 + w, 2 + w);
    for (int w = 0; w < 4; w++) configure_wave(3, w, 34 + w, 1 + w % 2);
    errors = model.error_count;

    for (int g = 0; g < 4; g++) begin
      qs_requests.push_back(gang_request(GANG_RESUME, g, 100000));
      cycles(2);
    end
    cycles(82);
    bench_note($sformatf("second resume of gang 1, gang 3 in state %0d in the model", model.state[3]));
    gang(GANG_RESUME, 1, 100000);
    wait_state(0, ST_RUNNING, 3000);
    wait_state(2, ST_RUNNING, 3000);
    wait_state(3, ST_RUNNING, 3000);
    cycles(200);
    if (model.error_count - errors != 2)
      bench_fail($sformatf("gang 1 refused %0d times, expected 2", model.error_count - errors));
    if (shader.launched_count - launched != 36)
      bench_fail($sformatf("%0d launch commands, expected 36", shader.launched_count - launched));
    check_status('{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 16, 18, 34});
  endtask

  // Three running gangs expire in turn: held, whose save lines the shader engine holds back, returning 5
  // cycles after it and waiting 15 cycles after it. Once the save of returning is done, waiting waits
  // for the handle context that the lines of held occupy. returning then comes back to the save path: it
  // is resumed, restored and suspended again, or with timeout set its drained queue is still live at
  // DRAIN_TIME_LIMIT. The lines of held are released last, and waiting must be saved before the second
  // save of returning.
  task automatic reentry_save(bit timeout);
    int held = timeout ? 8 : 5;
    int returning = held + 1;
    int waiting = held + 2;
    int queue_held = timeout ? 18 : 10;
    int queue_returning = queue_held - 2;
    int queue_waiting = queue_held + 2;
    int queues[$];
    int waited = 0;
    queues = '{queue_held, queue_returning, queue_waiting};
    reg_write(REG_GANG_DRAIN_LIMIT, timeout ? 32'h3FF : 32'h0);
    reg_write(REG_QUEUE_DRAIN_LIMIT, timeout ? 32'h1 : 32'h0);
    reg_write(REG_DRAIN_TIME_LIMIT, timeout ? 32'd150 : 32'h010000);
    configure_gang_queue(queue_held, held, 4, 6, 20, area_base(queue_held));
    configure_gang_queue(queue_returning, returning, 2, 3, 24, area_base(queue_returning));
    configure_gang_queue(queue_waiting, waiting, 2, 3, 26, area_base(queue_waiting));
    if (timeout) begin
      configure_gang_queue(queue_returning + 1, returning, 1, 3, 28, area_base(queue_returning + 1));
      queues.push_back(queue_returning + 1);
    end
    gang(GANG_RESUME, held, 100000);
    gang(GANG_RESUME, returning, 100000);
    gang(GANG_RESUME, waiting, 100000);
    wait_state(held, ST_RUNNING);
    wait_state(returning, ST_RUNNING);
    wait_state(waiting, ST_RUNNING);
    settle();

    // three expiries
    shader.hold_queue[queue_held] = 1;
    qs_requests.push_back(gang_request(GANG_SUSPEND, held, 0));
    cycles(5);
    qs_requests.push_back(gang_request(GANG_SUSPEND, returning, 0));
    cycles(10);
    gang(GANG_SUSPEND, waiting, 0);
    while ((model.queue_live(queue_returning) > 0 || model.writes_left[returning] > 0) && waited < 3000) begin
      @(core_done);
      waited++;
    end
    if (waited >= 3000)
      bench_fail($sformatf("save of gang %0d not done while the lines of gang %0d are held", returning, held));

    // back on the save path
    if (timeout) begin
      waited = 0;
      while (model.drain_fired[queue_returning + 1] < 0 && waited < 3000) begin
        @(core_done);
        waited++;
      end
    end else begin
      gang(GANG_RESUME, returning, 100000);
      wait_state(returning, ST_RUNNING);
      gang(GANG_SUSPEND, returning, 0);
      wait_state(returning, ST_SAVING);
    end
    cycles(40);
    if (model.save_handle[queue_waiting][0] >= 0 || !model.live[queue_waiting][0])
      bench_fail($sformatf("save of gang %0d not held behind the lines of gang %0d, as the case needs", waiting,
                           held));

    shader.hold_queue[queue_held] = 0;
    wait_state(held, ST_SAVED, 3000);
    wait_state(waiting, ST_SAVED, 3000);
    wait_state(returning, ST_SAVED, 3000);
    check_status('{held, returning, waiting}, queues, '{20, 24, 26});
  endtask

  // Gang 0 saves queue 0, whose wave 0 has no lines and ends only later, and gang 1 saves once, so that
  // the save of gang 2 opens the buffer of gang 0 again at the same member and wave. The ended event of
  // that wave is placed at every cycle from the suspend of gang 2 to three cycles past its saved event,
  // with gang 0 saved at expiry, then at the drain time limit. +part=expiry or +part=timeout runs one
  // case alone.
  task automatic test_late_cancel();
    string part = "all";
    void'($value$plusargs("part=%s", part));
    max_cycles = 150000;
    fabric.write_credits.return_delay = 0;
    shader.in_order = 1;
    shader.saved_delay_max = 0;
    start_block();
    configure_queue(0, area_base(0), 1, 2, 0, 0);
    configure_wave(0, 0, 1, 0);
    configure_wave(0, 1, 2, 1);
    configure_gang_queue(1, 1, 1, 1, 3, area_base(1));
    configure_gang_queue(2, 2, 1, 2, 4, area_base(2));
    if (part == "all" || part == "expiry") late_cancel_sweep(0);
    if (part == "all" || part == "timeout") late_cancel_sweep(1);
  endtask

  task automatic late_cancel_sweep(bit timeout);
    string name = "expiry";
    bit placed[int];
    int first;
    int ended;
    int lines;
    int saved;
    int position = 0;
    int failed[$];
    int failures;
    bit past = 0;

    if (timeout) name = "the drain time limit";
    while (!past && position < 64) begin
      failures = bench_failures;
      late_cancel_case(timeout, position, ended, lines, saved);
      if (bench_failures != failures) failed.push_back(ended);
      if (position == 0) first = ended;
      if (ended < 1000) placed[ended] = 1;
      past = ended < 1000 && ended >= saved + 3;
      position++;
    end

    // Offsets are counted from the save command of gang 2. A cancel before the open of its buffer
    // delays the open, so offsets below 0 may skip one.
    $display("late cancel at %s: %0d placements, ended event %0d to %0d cycles after the save command of gang 2, its last line at %0d and its saved event at %0d",
             name, position, first, ended, lines, saved);
    if (failed.size() > 0)
      $display("late cancel at %s: checks failed at %0d placements, the first with the ended event at %0d and the last at %0d",
               name, failed.size(), failed[0], failed[$]);
    if (!past) bench_fail($sformatf("ended event never placed 3 cycles past the saved event of gang 2 (%0d placements)", position));
    if (first > 0) bench_fail($sformatf("first ended event %0d cycles after the save command of gang 2", first));
    for (int offset = 0; past && offset <= ended; offset++)
      if (!placed.exists(offset)) bench_fail($sformatf("no ended event placed %0d cycles after the save command of gang 2", offset));
  endtask

  // One placement, from a core reset. The offsets returned are those of the ended event, the last line
  // of gang 2 and its saved event from its save command, as sampled at the pins.
  task automatic late_cancel_case(bit timeout, int position, output int ended, output int lines, output int saved);
    string where = $sformatf("placement %0d at expiry", position);
    longint command_at = -1;
    longint ended_at = -1;
    longint lines_at = -1;
    longint saved_at = -1;
    int writes;
    int seen;
    int polled = -1;
    int next = 0;
    int id;
    int step = 0;
    int waited = 0;
    bit [1:0] reported = '0;
    axi_result_t result;

    if (timeout) where = $sformatf("placement %0d at the drain time limit", position);

    // core reset alone, then the queues enabled again
    core_reset_request = 12;
    while (rst_n) @(core_done);
    while (core_edge < 8) @(core_done);
    for (int q = 0; q < 3; q++) reg_write(desc_address(q, 3), desc_word3(q == 0 ? 2 : 1, q, q, 1));
    if (timeout) begin
      reg_write(REG_GANG_DRAIN_LIMIT, 32'h3FF);
      reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h1F);
      reg_write(REG_DRAIN_TIME_LIMIT, 32'd100);
    end
    qs_requests.push_back(gang_request(GANG_RESUME, 0, 100000));
    qs_requests.push_back(gang_request(GANG_RESUME, 1, 100000));
    gang(GANG_RESUME, 2, 100000);
    for (int g = 0; g < 3; g++) wait_state(g, ST_RUNNING);

    // gang 0 on buffer 0, wave 1 written and wave 0 held in its save
    shader.end_in_save[0] = 1;
    gang(GANG_SUSPEND, 0, 0);
    if (timeout) begin
      wait_state(0, ST_DRAINING);
      reg_write(REG_GANG_DRAIN_LIMIT, 32'h0);
      reg_write(REG_QUEUE_DRAIN_LIMIT, 32'h0);
    end
    while ((model.live[0][1] || model.writes_left[0] > 0) && waited < 2000) begin
      @(core_done);
      waited++;
    end
    if (model.state[0] != ST_SAVING || !model.live[0][0] || timeout != (model.drain_fired[0] >= 0))
      bench_fail($sformatf("%s: gang 0 not saving with wave 0 of queue 0 live after its save", where));

    // gang 1 on buffer 1
    gang(GANG_SUSPEND, 1, 0);
    wait_state(1, ST_SAVED);

    // Gang 2 reopens buffer 0, and its lines are held until 6 cycles after its save command. GANG_STATUS
    // of gangs 0 and 2 is read in turn until both read saved, so the order against the pins is checked
    // only to within the latency of a read.
    shader.hold_queue[2] = 1;
    writes = write_count[2];
    seen = model.save_lines_seen;
    gang(GANG_SUSPEND, 2, 0);
    while (step <= position || reported != 2'b11) begin
      if (step == position) shader.end_saving_wave(0, 0, cycle);
      if (command_at < 0 && model.save_handle[2][0] >= 0) command_at = cycle;
      if (shader.hold_queue[2] && command_at >= 0 && cycle >= command_at + 6) shader.hold_queue[2] = 0;
      if (ended_at < 0 && !model.live[0][0]) ended_at = cycle;
      if (model.save_lines_seen != seen) lines_at = cycle;
      seen = model.save_lines_seen;
      if (saved_at < 0 && model.saved[2][0]) saved_at = cycle;

      if (polled >= 0 && axi_results.exists(id) && axi_results[id].done) begin
        bit [31:0] status = axi_results[id].data;
        axi_results.delete(id);
        if (status[3:0] == 4'(ST_SAVED)) begin
          reported[polled / 2] = 1;
          if (polled == 2 && (write_count[2] - writes < 2 || saved_at < 0))
            bench_fail($sformatf("%s: gang 2 reads saved at cycle %0d with %0d of its 2 lines written and its wave %s",
                                 where, cycle, write_count[2] - writes, saved_at < 0 ? "live" : "saved"));
          if (polled == 0 && ended_at < 0)
            bench_fail($sformatf("%s: gang 0 reads saved at cycle %0d before the ended event of its wave 0", where, cycle));
        end
        next = polled == 0 ? 2 : 0;
        polled = -1;
      end
      if (polled < 0 && reported != 2'b11) begin
        polled = reported[0] ? 2 : reported[1] ? 0 : next;
        axi_submit(0, REG_GANG_STATUS + 16'(4 * polled), 0, 0, 0, -1, id);
      end

      @(core_done);
      step++;
      if (step > position + 600) begin
        bench_fail($sformatf("%s: gangs 0 and 2 not read as saved (%b) %0d cycles after the suspend of gang 2", where,
                             reported, step));
        break;
      end
    end
    if (polled >= 0) axi_wait_result(id, result);
    shader.hold_queue[2] = 0;
    if (write_count[2] - writes != 2)
      bench_fail($sformatf("%s: %0d of the 2 lines of gang 2 written", where, write_count[2] - writes));
    if (command_at < 0) bench_fail($sformatf("%s: no save command of gang 2", where));

    // the model's view of the three gangs, their queues and units
    wait_state(0, ST_SAVED, 400);
    wait_state(2, ST_SAVED, 400);
    settle(400);
    for (int q = 0; q < 3; q++) begin
      reg_check(REG_GANG_STATUS + 16'(4 * q));
      reg_check(REG_QUEUE_STATUS + 16'(4 * q));
      for (int w = 0; w < model.wave_count(q); w++) reg_check(entry_address(q, w, 1));
    end
    for (int u = 1; u <= 4; u++) reg_check(REG_UNIT_FREE + 16'(4 * u));
    check_errors();

    ended = command_at >= 0 && ended_at >= 0 ? int'(ended_at - command_at) : 1000;
    lines = command_at >= 0 && lines_at >= 0 ? int'(lines_at - command_at) : 1000;
    saved = command_at >= 0 && saved_at >= 0 ? int'(saved_at - command_at) : 1000;
  endtask

  // AXI resets of one to six cycles placed at every edge of a local and a table access, from the edge
  // at which the address is first sampled to two edges past the response, with BREADY and RREADY held
  // high, then low. The writes carry the value already held, so the outcome of a dropped write is known.
  typedef struct {
    string name;
    bit write;
    bit [15:0] address;
    bit [31:0] value;
  } access_t;

  task automatic test_reset_axi_phase();
    access_t accesses[$];
    int trials = 0;
    int dropped = 0;
    max_cycles = 40000;
    accesses.push_back('{"ID read", 0, REG_ID, 32'h0});
    accesses.push_back('{"GANG_DRAIN_LIMIT write", 1, REG_GANG_DRAIN_LIMIT, 32'h0});
    accesses.push_back('{"descriptor read", 0, desc_address(6, 5), 32'h5A5A_0605});
    accesses.push_back('{"descriptor write", 1, desc_address(6, 5), 32'h5A5A_0605});
    accesses.push_back('{"entry read", 0, entry_address(6, 3, 1), 32'h0000_0123});
    accesses.push_back('{"entry write", 1, entry_address(6, 3, 1), 32'h0000_0123});
    start_block();
    reg_write(desc_address(6, 5), 32'h5A5A_0605);
    reg_write(entry_address(6, 3, 1), 32'h0000_0123);

    foreach (accesses[kind]) begin
      access_t access = accesses[kind];
      int id;
      int length;
      int placements;
      longint submitted;
      axi_result_t result;

      // edges of the access without a reset
      axi_ready_level = 1;
      axi_submit(access.write, access.address, access.value, 4'hF, 1, -1, id);
      axi_wait_result(id, result);
      length = int'(axi_finish_cycle - axi_start_cycle);
      $display("%s: response taken at edge %0d of the access", access.name, length);

      // ready level, reset length and entry edge of each placement
      placements = 2 * 6 * (length + 2);
      for (int trial = 0; trial < placements; trial++) begin
        int entry = 1 + trial % (length + 2);
        int low = 1 + trial / (length + 2) % 6;
        int level = trial < placements / 2 ? 1 : 0;
        axi_trial = $sformatf(" (%s, reset of %0d cycles from edge %0d of the access, BREADY and RREADY %s)",
                              access.name, low, entry, level ? "high" : "low");
        axi_ready_level = level;

        // The master starts the access at the next edge, where it drives the address. A reset requested
        // after edge k is first sampled at edge k + 2.
        @(axi_done);
        submitted = axi_cycle;
        axi_submit(access.write, access.address, access.value, 4'hF, 1, -1, id);
        repeat (entry - 1) @(axi_done);
        axi_reset_request = low + 1;
        axi_cut_stage = 1;
        while (axi_cut_stage != 0) @(axi_done);
        if (axi_start_cycle != submitted + 1) bench_fail("access not started at the edge after its submission");
        axi_wait_result(id, result);
        trials++;
        if (result.aborted) dropped++;
      end
      axi_trial = "";
    end
    axi_ready_level = -1;
    $display("AXI resets placed in %0d accesses, %0d of them dropped", trials, dropped);
    foreach (accesses[kind]) reg_check(accesses[kind].address);
    check_errors();
  endtask

  // Power-up with the state of flops that no reset has reached placed by the probes of
  // tb/cse_tb_powerup.sv, which only the bench of make check-powerup is built with: the AXI reset pipe
  // high, the register file's view of the AXI reset released, and the slave idle with a request to write
  // 0x01000000 to descriptor word 3 of queue 5. Both resets fall after the first edge of both clocks,
  // rst_n is sampled low at one clk edge only and axi_rst_n at ten axi_clk edges. No descriptor word may
  // change.
  task automatic test_powerup();
    bit [31:0] value;
    max_cycles = 4000;
    core_reset_request = 0;
    axi_reset_request = 0;
    rst_n = 1;
    axi_rst_n = 1;
    judge_pins = 0;
    #(period_ns * 0.25ns);
    if (powerup_placed != 2'b11) begin
      bench_fail($sformatf("power-up state not placed (probes %b), the bench needs tb/cse_tb_powerup.sv", powerup_placed));
      return;
    end

    @(posedge axi_clk);
    #(period_ns * 0.1ns);
    rst_n = 0;
    axi_rst_n = 0;
    judge_pins = 1;
    @(posedge clk);
    #(period_ns * 0.1ns);
    rst_n = 1;
    repeat (10) @(posedge axi_clk);
    #(period_ns * 0.1ns);
    axi_rst_n = 1;

    // The power-up contents of the table are unknown, so word 4 of queue 0 is checked against the data
    // of the register write that a held request would carry into it.
    start_block();
    reg_write(REG_GANG_DRAIN_LIMIT, 32'd3);
    cycles(40);
    reg_read(desc_address(0, 4), value);
    if (value == 32'd3) bench_fail("descriptor word 4 of queue 0 reads 3, the data of the GANG_DRAIN_LIMIT write");
    reg_read(desc_address(5, 3), value);
    if (value[24])
      bench_fail($sformatf("queue 5 reads enabled (descriptor word 3 is %h) though software never wrote it", value));
    reg_check(desc_address(5, 3));
    reg_check(REG_GANG_DRAIN_LIMIT);
    check_errors();
  endtask
