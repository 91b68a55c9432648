module bernina_cse #(
  parameter int GANG_WIDTH = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // west: save lines from the shader engines
  input  logic         se_sv_valid,
  input  logic [511:0] se_sv_data,
  input  logic [19:0]  se_sv_tag,
  output logic         se_sv_credit,

  // west: restore lines to the shader engines
  output logic         se_rs_valid,
  output logic [511:0] se_rs_data,
  output logic [19:0]  se_rs_tag,
  input  logic         se_rs_credit,

  // west: wave commands and slot-free events
  output logic         se_cmd_valid,
  output logic [63:0]  se_cmd_data,
  input  logic         se_cmd_credit,
  input  logic         se_sf_valid,
  input  logic [31:0]  se_sf_data,

  // east: memory fabric writes
  output logic         mf_wr_valid,
  output logic [47:0]  mf_wr_addr,
  output logic [511:0] mf_wr_data,
  input  logic         mf_wr_credit,

  // east: memory fabric reads
  output logic         mf_rq_valid,
  output logic [47:0]  mf_rq_addr,
  input  logic         mf_rq_credit,
  input  logic         mf_rd_valid,
  input  logic [511:0] mf_rd_data,
  output logic         mf_rd_credit,

  // north: queue scheduler
  input  logic         qs_gang_valid,
  output logic         qs_gang_ready,
  input  logic [63:0]  qs_gang_data,

  // north: AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // south: scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // reset pipes
  logic [1:0] core_reset_pipe;
  logic [1:0] axi_reset_pipe;
  logic       core_rst_n;
  logic       axi_core_rst_n;

  always_ff @(posedge clk) begin
    core_reset_pipe <= {core_reset_pipe[0], rst_n};
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_pipe <= {axi_reset_pipe[0], axi_rst_n};
  end

  assign core_rst_n = core_reset_pipe[1];
  assign axi_core_rst_n = axi_reset_pipe[1];

  // Port grants take the reset pin as well as both pipe stages, so that every ready and credit
  // return falls at the first edge that samples a reset low and rises no earlier than before.
  logic core_port_enable;
  logic axi_port_enable;

  assign core_port_enable = rst_n && core_reset_pipe[0] && core_reset_pipe[1];
  assign axi_port_enable = axi_rst_n && axi_reset_pipe[0] && axi_reset_pipe[1];

  // The register block samples the AXI reset on clk half an axi_clk cycle after launch, so it takes
  // the pipe without the pin. The pipe falls at the edge at which the slave resets.
  logic axi_pipe_released;

  assign axi_pipe_released = axi_reset_pipe[0] && axi_reset_pipe[1];

  assign scan_out = '0;

  // membership copy and gang states
  logic [63:0]   queue_enable;
  logic [255:0]  queue_gang;
  logic [15:0]   gang_idle;

  // descriptor table context ports
  logic [1:0]    desc_valid;
  logic [1:0]    desc_ready;
  logic [11:0]   desc_queue;
  logic [1:0]    desc_rvalid;
  logic [511:0]  desc_rdata;

  // save-list lanes and write-backs
  logic [7:0]    read_valid;
  logic [7:0]    read_ready;
  logic [63:0]   read_row;
  logic [7:0]    read_rvalid;
  logic [511:0]  read_rdata;
  logic [1:0]    write_valid;
  logic [1:0]    write_ready;
  logic [11:0]   write_queue;
  logic [7:0]    write_wave;
  logic [127:0]  write_data;

  // register file
  logic          req_valid;
  logic          req_write;
  logic [15:0]   req_addr;
  logic [31:0]   req_wdata;
  logic [3:0]    req_wstrb;
  logic          rsp_valid;
  logic          rsp_error;
  logic [31:0]   rsp_rdata;
  logic          core_ready;
  logic          qdt_valid;
  logic          qdt_ready;
  logic          qdt_write;
  logic [5:0]    qdt_queue;
  logic [2:0]    qdt_word;
  logic          list_valid;
  logic          list_ready;
  logic          list_write;
  logic [5:0]    list_queue;
  logic [3:0]    list_wave;
  logic          list_word;
  logic [31:0]   table_wdata;
  logic [3:0]    table_wstrb;
  logic          qdt_done;
  logic          qdt_refused;
  logic [31:0]   qdt_rdata;
  logic          list_done;
  logic          list_refused;
  logic [31:0]   list_rdata;
  logic [9:0]    gang_drain_limit;
  logic [4:0]    queue_drain_limit;
  logic [23:0]   drain_time_limit;

  // status and errors
  logic [159:0]  gang_status;
  logic [1023:0] queue_live;
  logic [1023:0] queue_saved;
  logic [239:0]  unit_free;
  logic [1279:0] unit_map;
  logic [2:0]    control_error_valid;
  logic [11:0]   control_error_code;
  logic [95:0]   control_error_info;
  logic          line_error_valid;
  logic [3:0]    line_error_code;
  logic [19:0]   line_error_tag;
  logic          gang_saved_event;
  logic          gang_idle_event;

  // save context
  logic          save_load_valid;
  logic          save_load_ready;
  logic [3:0]    save_load_gang;
  logic [63:0]   save_load_queues;
  logic          save_drained;
  logic          save_unload;
  logic          retire_valid;
  logic [5:0]    retire_queue;
  logic [3:0]    retire_wave;
  logic          save_wave_valid;
  logic          save_wave_ready;
  logic          save_wave_live;
  logic [3:0]    save_wave_member;
  logic [3:0]    save_wave_number;
  logic [5:0]    save_wave_queue;
  logic [41:0]   save_wave_base;
  logic [3:0]    save_wave_priority;
  logic [5:0]    save_wave_unit;
  logic [4:0]    save_wave_slot;
  logic [9:0]    save_wave_lines;

  // restore context
  logic          restore_load_valid;
  logic          restore_load_ready;
  logic [3:0]    restore_load_gang;
  logic          restore_load_saved;
  logic          restore_loaded;
  logic [3:0]    restore_error;
  logic [3:0]    restore_gang;
  logic          restore_saved;
  logic          restore_drained;
  logic          restore_unload;
  logic [3:0]    entry_valid;
  logic [23:0]   entry_unit;
  logic          restore_wave_valid;
  logic          restore_wave_ready;
  logic [3:0]    restore_wave_member;
  logic [3:0]    restore_wave_number;
  logic [5:0]    restore_wave_queue;
  logic [41:0]   restore_wave_base;
  logic [3:0]    restore_wave_priority;
  logic [5:0]    restore_wave_unit;
  logic [9:0]    restore_wave_lines;
  logic [13:0]   restore_wave_offset;

  // resume arbiter and drain controller
  logic          refuse_valid;
  logic [3:0]    refuse_gang;
  logic [3:0]    refuse_code;
  logic          grant_valid;
  logic [3:0]    grant_gang;
  logic          start_valid;
  logic [5:0]    start_queue;
  logic [3:0]    start_wave;
  logic          start_restore;
  logic          slot_return_valid;
  logic [5:0]    slot_return_unit;
  logic [4:0]    slot_return_slot;
  logic          save_command_valid;
  logic          save_command_accept;
  logic [5:0]    save_command_unit;
  logic [4:0]    save_command_slot;
  logic [5:0]    save_command_queue;
  logic [3:0]    save_command_wave;
  logic [9:0]    save_command_handle;
  logic [9:0]    save_command_lines;
  logic [3:0]    save_command_priority;

  // save mover table
  logic          table_valid;
  logic [2:0]    table_op;
  logic          table_buffer;
  logic [7:0]    table_index;
  logic [41:0]   table_base;
  logic [13:0]   table_offset;
  logic [9:0]    table_lines;
  logic [1:0]    table_idle;

  // restore mover waves
  logic          mover_valid;
  logic          mover_ready;
  logic [9:0]    mover_handle;
  logic [41:0]   mover_base;
  logic [9:0]    mover_lines;
  logic          mover_marker;
  logic [3:0]    mover_gang;
  logic          restored_valid;
  logic [3:0]    restored_gang;
  logic          launched_valid;
  logic [3:0]    launched_gang;

  // outputs that this configuration leaves open
  /* verilator lint_off UNUSEDSIGNAL */
  logic          walker_idle;
  logic [13:0]   save_wave_offset;
  logic          save_context_saved;
  logic [3:0]    save_context_gang;
  logic [3:0]    save_load_error;
  logic          save_loaded;
  logic [3:0]    save_entry_valid;
  logic [23:0]   save_entry_unit;
  logic [4:0]    restore_wave_slot;
  logic          restore_wave_live;
  /* verilator lint_on UNUSEDSIGNAL */

  cse_qdt u_qdt (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .reg_valid    (qdt_valid),
    .reg_ready    (qdt_ready),
    .reg_write    (qdt_write),
    .reg_queue    (qdt_queue),
    .reg_word     (qdt_word),
    .reg_wdata    (table_wdata),
    .reg_wstrb    (table_wstrb),
    .reg_done     (qdt_done),
    .reg_refused  (qdt_refused),
    .reg_rdata    (qdt_rdata),
    .ctx_valid    (desc_valid),
    .ctx_ready    (desc_ready),
    .ctx_queue    (desc_queue),
    .ctx_rvalid   (desc_rvalid),
    .ctx_rdata    (desc_rdata),
    .queue_enable (queue_enable),
    .queue_gang   (queue_gang),
    .gang_idle    (gang_idle)
  );

  cse_save_lists u_save_lists (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .reg_valid    (list_valid),
    .reg_ready    (list_ready),
    .reg_write    (list_write),
    .reg_queue    (list_queue),
    .reg_wave     (list_wave),
    .reg_word     (list_word),
    .reg_wdata    (table_wdata),
    .reg_wstrb    (table_wstrb),
    .reg_done     (list_done),
    .reg_refused  (list_refused),
    .reg_rdata    (list_rdata),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_row     (read_row),
    .read_rvalid  (read_rvalid),
    .read_rdata   (read_rdata),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_queue  (write_queue),
    .write_wave   (write_wave),
    .write_data   (write_data),
    .queue_enable (queue_enable),
    .queue_gang   (queue_gang),
    .gang_idle    (gang_idle)
  );

  cse_switch_ctx #(
    .GANG_WIDTH (GANG_WIDTH)
  ) u_save_ctx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restore_mode  (1'b0),
    .load_valid    (save_load_valid),
    .load_ready    (save_load_ready),
    .load_gang     (save_load_gang),
    .load_saved    (1'b0),
    .load_queues   (save_load_queues),
    .loaded        (save_loaded),
    .load_error    (save_load_error),
    .context_gang  (save_context_gang),
    .context_saved (save_context_saved),
    .unload        (save_unload),
    .queue_enable  (queue_enable),
    .queue_gang    (queue_gang),
    .wave_rows     (queue_live),
    .desc_valid    (desc_valid[0]),
    .desc_ready    (desc_ready[0]),
    .desc_queue    (desc_queue[5:0]),
    .desc_rvalid   (desc_rvalid[0]),
    .desc_rdata    (desc_rdata[255:0]),
    .read_valid    (read_valid[3:0]),
    .read_ready    (read_ready[3:0]),
    .read_row      (read_row[31:0]),
    .read_rvalid   (read_rvalid[3:0]),
    .read_rdata    (read_rdata[255:0]),
    .entry_valid   (save_entry_valid),
    .entry_unit    (save_entry_unit),
    .retire_valid  (retire_valid),
    .retire_queue  (retire_queue),
    .retire_wave   (retire_wave),
    .wave_valid    (save_wave_valid),
    .wave_ready    (save_wave_ready),
    .wave_live     (save_wave_live),
    .wave_member   (save_wave_member),
    .wave_number   (save_wave_number),
    .wave_queue    (save_wave_queue),
    .wave_base     (save_wave_base),
    .wave_priority (save_wave_priority),
    .wave_unit     (save_wave_unit),
    .wave_slot     (save_wave_slot),
    .wave_lines    (save_wave_lines),
    .wave_offset   (save_wave_offset),
    .drained       (save_drained)
  );

  cse_switch_ctx #(
    .GANG_WIDTH (GANG_WIDTH)
  ) u_restore_ctx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restore_mode  (1'b1),
    .load_valid    (restore_load_valid),
    .load_ready    (restore_load_ready),
    .load_gang     (restore_load_gang),
    .load_saved    (restore_load_saved),
    .load_queues   ('1),
    .loaded        (restore_loaded),
    .load_error    (restore_error),
    .context_gang  (restore_gang),
    .context_saved (restore_saved),
    .unload        (restore_unload),
    .queue_enable  (queue_enable),
    .queue_gang    (queue_gang),
    .wave_rows     (queue_saved),
    .desc_valid    (desc_valid[1]),
    .desc_ready    (desc_ready[1]),
    .desc_queue    (desc_queue[11:6]),
    .desc_rvalid   (desc_rvalid[1]),
    .desc_rdata    (desc_rdata[511:256]),
    .read_valid    (read_valid[7:4]),
    .read_ready    (read_ready[7:4]),
    .read_row      (read_row[63:32]),
    .read_rvalid   (read_rvalid[7:4]),
    .read_rdata    (read_rdata[511:256]),
    .entry_valid   (entry_valid),
    .entry_unit    (entry_unit),
    .retire_valid  (1'b0),
    .retire_queue  (6'd0),
    .retire_wave   (4'd0),
    .wave_valid    (restore_wave_valid),
    .wave_ready    (restore_wave_ready),
    .wave_live     (restore_wave_live),
    .wave_member   (restore_wave_member),
    .wave_number   (restore_wave_number),
    .wave_queue    (restore_wave_queue),
    .wave_base     (restore_wave_base),
    .wave_priority (restore_wave_priority),
    .wave_unit     (restore_wave_unit),
    .wave_slot     (restore_wave_slot),
    .wave_lines    (restore_wave_lines),
    .wave_offset   (restore_wave_offset),
    .drained       (restore_drained)
  );

  cse_drain_ctrl #(
    .GANG_WIDTH (GANG_WIDTH)
  ) u_drain_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .port_enable           (core_port_enable),
    .scan_en               (scan_en),
    .qs_gang_valid         (qs_gang_valid),
    .qs_gang_ready         (qs_gang_ready),
    .qs_gang_data          (qs_gang_data),
    .se_sf_valid           (se_sf_valid),
    .se_sf_data            (se_sf_data),
    .gang_drain_limit      (gang_drain_limit),
    .queue_drain_limit     (queue_drain_limit),
    .drain_time_limit      (drain_time_limit),
    .queue_enable          (queue_enable),
    .queue_gang            (queue_gang),
    .restore_load_valid    (restore_load_valid),
    .restore_load_ready    (restore_load_ready),
    .restore_load_gang     (restore_load_gang),
    .restore_load_saved    (restore_load_saved),
    .refuse_valid          (refuse_valid),
    .refuse_gang           (refuse_gang),
    .refuse_code           (refuse_code),
    .grant_valid           (grant_valid),
    .grant_gang            (grant_gang),
    .start_valid           (start_valid),
    .start_queue           (start_queue),
    .start_wave            (start_wave),
    .start_restore         (start_restore),
    .restored_valid        (restored_valid),
    .restored_gang         (restored_gang),
    .launched_valid        (launched_valid),
    .launched_gang         (launched_gang),
    .slot_return_valid     (slot_return_valid),
    .slot_return_unit      (slot_return_unit),
    .slot_return_slot      (slot_return_slot),
    .save_load_valid       (save_load_valid),
    .save_load_ready       (save_load_ready),
    .save_load_gang        (save_load_gang),
    .save_load_queues      (save_load_queues),
    .save_drained          (save_drained),
    .save_unload           (save_unload),
    .retire_valid          (retire_valid),
    .retire_queue          (retire_queue),
    .retire_wave           (retire_wave),
    .save_wave_valid       (save_wave_valid),
    .save_wave_ready       (save_wave_ready),
    .save_wave_live        (save_wave_live),
    .save_wave_member      (save_wave_member),
    .save_wave_number      (save_wave_number),
    .save_wave_queue       (save_wave_queue),
    .save_wave_base        (save_wave_base),
    .save_wave_priority    (save_wave_priority),
    .save_wave_unit        (save_wave_unit),
    .save_wave_slot        (save_wave_slot),
    .save_wave_lines       (save_wave_lines),
    .save_command_valid    (save_command_valid),
    .save_command_accept   (save_command_accept),
    .save_command_unit     (save_command_unit),
    .save_command_slot     (save_command_slot),
    .save_command_queue    (save_command_queue),
    .save_command_wave     (save_command_wave),
    .save_command_handle   (save_command_handle),
    .save_command_lines    (save_command_lines),
    .save_command_priority (save_command_priority),
    .write_valid           (write_valid[0]),
    .write_ready           (write_ready[0]),
    .write_queue           (write_queue[5:0]),
    .write_wave            (write_wave[3:0]),
    .write_data            (write_data[63:0]),
    .table_valid           (table_valid),
    .table_op              (table_op),
    .table_buffer          (table_buffer),
    .table_index           (table_index),
    .table_base            (table_base),
    .table_offset          (table_offset),
    .table_lines           (table_lines),
    .table_idle            (table_idle),
    .gang_idle             (gang_idle),
    .gang_status           (gang_status),
    .queue_live            (queue_live),
    .queue_saved           (queue_saved),
    .error_valid           (control_error_valid),
    .error_code            (control_error_code),
    .error_info            (control_error_info),
    .gang_saved_event      (gang_saved_event),
    .gang_idle_event       (gang_idle_event)
  );

  cse_resume_arb u_resume_arb (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .ctx_loaded            (restore_loaded),
    .ctx_error             (restore_error),
    .ctx_gang              (restore_gang),
    .ctx_saved             (restore_saved),
    .ctx_drained           (restore_drained),
    .ctx_unload            (restore_unload),
    .entry_valid           (entry_valid),
    .entry_unit            (entry_unit),
    .wave_valid            (restore_wave_valid),
    .wave_ready            (restore_wave_ready),
    .wave_member           (restore_wave_member),
    .wave_number           (restore_wave_number),
    .wave_queue            (restore_wave_queue),
    .wave_base             (restore_wave_base),
    .wave_priority         (restore_wave_priority),
    .wave_unit             (restore_wave_unit),
    .wave_lines            (restore_wave_lines),
    .wave_offset           (restore_wave_offset),
    .refuse_valid          (refuse_valid),
    .refuse_gang           (refuse_gang),
    .refuse_code           (refuse_code),
    .grant_valid           (grant_valid),
    .grant_gang            (grant_gang),
    .start_valid           (start_valid),
    .start_queue           (start_queue),
    .start_wave            (start_wave),
    .start_restore         (start_restore),
    .launched_valid        (launched_valid),
    .launched_gang         (launched_gang),
    .slot_return_valid     (slot_return_valid),
    .slot_return_unit      (slot_return_unit),
    .slot_return_slot      (slot_return_slot),
    .restored_valid        (restored_valid),
    .restored_gang         (restored_gang),
    .save_command_valid    (save_command_valid),
    .save_command_accept   (save_command_accept),
    .save_command_unit     (save_command_unit),
    .save_command_slot     (save_command_slot),
    .save_command_queue    (save_command_queue),
    .save_command_wave     (save_command_wave),
    .save_command_handle   (save_command_handle),
    .save_command_lines    (save_command_lines),
    .save_command_priority (save_command_priority),
    .se_cmd_valid          (se_cmd_valid),
    .se_cmd_data           (se_cmd_data),
    .se_cmd_credit         (se_cmd_credit),
    .write_valid           (write_valid[1]),
    .write_ready           (write_ready[1]),
    .write_queue           (write_queue[11:6]),
    .write_wave            (write_wave[7:4]),
    .write_data            (write_data[127:64]),
    .mover_valid           (mover_valid),
    .mover_ready           (mover_ready),
    .mover_handle          (mover_handle),
    .mover_base            (mover_base),
    .mover_lines           (mover_lines),
    .mover_marker          (mover_marker),
    .mover_gang            (mover_gang),
    .unit_free             (unit_free),
    .unit_map              (unit_map)
  );

  cse_save_mover #(
    .GANG_WIDTH (GANG_WIDTH)
  ) u_save_mover (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_enable  (core_port_enable),
    .scan_en      (scan_en),
    .se_sv_valid  (se_sv_valid),
    .se_sv_data   (se_sv_data),
    .se_sv_tag    (se_sv_tag),
    .se_sv_credit (se_sv_credit),
    .mf_wr_valid  (mf_wr_valid),
    .mf_wr_addr   (mf_wr_addr),
    .mf_wr_data   (mf_wr_data),
    .mf_wr_credit (mf_wr_credit),
    .table_valid  (table_valid),
    .table_op     (table_op),
    .table_buffer (table_buffer),
    .table_index  (table_index),
    .table_base   (table_base),
    .table_offset (table_offset),
    .table_lines  (table_lines),
    .table_idle   (table_idle),
    .error_valid  (line_error_valid),
    .error_code   (line_error_code),
    .error_tag    (line_error_tag)
  );

  cse_restore_mover u_restore_mover (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_enable    (core_port_enable),
    .scan_en        (scan_en),
    .mf_rq_valid    (mf_rq_valid),
    .mf_rq_addr     (mf_rq_addr),
    .mf_rq_credit   (mf_rq_credit),
    .mf_rd_valid    (mf_rd_valid),
    .mf_rd_data     (mf_rd_data),
    .mf_rd_credit   (mf_rd_credit),
    .se_rs_valid    (se_rs_valid),
    .se_rs_data     (se_rs_data),
    .se_rs_tag      (se_rs_tag),
    .se_rs_credit   (se_rs_credit),
    .wave_valid     (mover_valid),
    .wave_ready     (mover_ready),
    .wave_handle    (mover_handle),
    .wave_base      (mover_base),
    .wave_lines     (mover_lines),
    .wave_marker    (mover_marker),
    .wave_gang      (mover_gang),
    .restored_valid (restored_valid),
    .restored_gang  (restored_gang),
    .walker_idle    (walker_idle)
  );

  cse_axil_slave u_axil_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_core_rst_n),
    .port_enable   (axi_port_enable),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata)
  );

  cse_regs #(
    .GANG_WIDTH (GANG_WIDTH)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_enable       (core_port_enable),
    .scan_en           (scan_en),
    .axi_released_in   (axi_pipe_released),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .rsp_valid         (rsp_valid),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata),
    .core_ready        (core_ready),
    .qdt_valid         (qdt_valid),
    .qdt_ready         (qdt_ready),
    .qdt_write         (qdt_write),
    .qdt_queue         (qdt_queue),
    .qdt_word          (qdt_word),
    .list_valid        (list_valid),
    .list_ready        (list_ready),
    .list_write        (list_write),
    .list_queue        (list_queue),
    .list_wave         (list_wave),
    .list_word         (list_word),
    .table_wdata       (table_wdata),
    .table_wstrb       (table_wstrb),
    .qdt_done          (qdt_done),
    .qdt_refused       (qdt_refused),
    .qdt_rdata         (qdt_rdata),
    .list_done         (list_done),
    .list_refused      (list_refused),
    .list_rdata        (list_rdata),
    .gang_drain_limit  (gang_drain_limit),
    .queue_drain_limit (queue_drain_limit),
    .drain_time_limit  (drain_time_limit),
    .gang_status       (gang_status),
    .queue_live        (queue_live),
    .queue_saved       (queue_saved),
    .unit_free         (unit_free),
    .unit_map          (unit_map),
    .error_valid       ({line_error_valid, control_error_valid}),
    .error_code        ({line_error_code, control_error_code}),
    .error_info        ({12'd0, line_error_tag, control_error_info}),
    .gang_saved_event  (gang_saved_event),
    .gang_idle_event   (gang_idle_event),
    .irq               (irq)
  );

endmodule
