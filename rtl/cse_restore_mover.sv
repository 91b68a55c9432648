module cse_restore_mover (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         scan_en,

  // east
  output logic         mf_rq_valid,
  output logic [47:0]  mf_rq_addr,
  input  logic         mf_rq_credit,
  input  logic         mf_rd_valid,
  input  logic [511:0] mf_rd_data,
  output logic         mf_rd_credit,

  // west
  output logic         se_rs_valid,
  output logic [511:0] se_rs_data,
  output logic [19:0]  se_rs_tag,
  input  logic         se_rs_credit,

  // waves from the restore sequencer, in command order
  input  logic         wave_valid,
  output logic         wave_ready,
  input  logic [9:0]   wave_handle,
  input  logic [41:0]  wave_base,
  input  logic [9:0]   wave_lines,
  input  logic         wave_marker,
  input  logic [3:0]   wave_gang,

  // a gang's marker has passed the se_rs egress register
  output logic         restored_valid,
  output logic [3:0]   restored_gang,
  output logic         walker_idle
);

  import cse_pkg::*;

  localparam int FIFO_DEPTH = 16;
  localparam int OUTSTANDING_BITS = 12;

  // local reset copy
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // wave FIFO between the walkers
  // A wave of no lines is taken but never enters the FIFO, since the output
  // walker has nothing to send for it. A marker keeps its gang in the low
  // bits of the handle field.
  logic       fifo_marker [FIFO_DEPTH];
  logic [9:0] fifo_handle [FIFO_DEPTH];
  logic [9:0] fifo_lines [FIFO_DEPTH];
  logic [3:0] fifo_write_pointer;
  logic [3:0] fifo_read_pointer;
  logic [4:0] fifo_count;
  logic       fifo_push;
  logic [1:0] fifo_pop;
  logic       pending_valid;
  logic       wave_taken;

  assign wave_ready = local_rst_n && fifo_count != 5'(FIFO_DEPTH) && !pending_valid;
  assign wave_taken = wave_valid && wave_ready;
  assign fifo_push = wave_taken && (wave_marker || wave_lines != '0);

  for (genvar f = 0; f < FIFO_DEPTH; f++) begin : g_fifo
    logic       entry_clk;
    logic       marker;
    logic [9:0] handle;
    logic [9:0] lines;

    cse_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write_pointer == 4'(f)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      marker <= wave_marker;
      handle <= wave_marker ? {6'b0, wave_gang} : wave_handle;
      lines <= wave_lines;
    end

    assign fifo_marker[f] = marker;
    assign fifo_handle[f] = handle;
    assign fifo_lines[f] = lines;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 4'(fifo_push);
      fifo_read_pointer <= fifo_read_pointer + 4'(fifo_pop);
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  // request walker, with one wave waiting behind the current one
  logic        walk;
  logic [9:0]  current_remaining;
  logic [41:0] current_address;
  logic [9:0]  pending_lines;
  logic [41:0] pending_base;
  logic        request_credit_in;
  logic [7:0]  request_credits;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic        issue;
  logic        current_done;
  logic        ingress_write;

  assign walk = wave_taken && !wave_marker && wave_lines != '0;
  assign issue = current_remaining != '0 && request_credits != '0 && outstanding != '1;
  assign current_done = current_remaining == '0 || (issue && current_remaining == 10'd1);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      current_remaining <= '0;
      pending_valid <= 1'b0;
    end else if (current_done) begin
      if (pending_valid)
        current_remaining <= pending_lines;
      else if (walk)
        current_remaining <= wave_lines;
      else
        current_remaining <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (issue)
        current_remaining <= current_remaining - 10'd1;
      if (walk)
        pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (current_done && pending_valid)
      current_address <= pending_base;
    else if (current_done)
      current_address <= wave_base;
    else if (issue)
      current_address <= current_address + 42'd1;
  end

  logic pending_clk;

  cse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (walk),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_lines <= wave_lines;
    pending_base <= wave_base;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      request_credit_in <= 1'b0;
    else
      request_credit_in <= mf_rq_credit;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      request_credits <= '0;
    else
      request_credits <= request_credits + 8'(request_credit_in) - 8'(issue);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + OUTSTANDING_BITS'(issue) - OUTSTANDING_BITS'(ingress_write);
  end

  // request egress flop
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      mf_rq_valid <= 1'b0;
    else
      mf_rq_valid <= issue;
  end

  always_ff @(posedge clk) begin
    mf_rq_addr <= {current_address, 6'b0};
  end

  // ingress flop
  logic         ingress_valid;
  logic [511:0] ingress_data;
  logic         dropped;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= mf_rd_valid;
  end

  always_ff @(posedge clk) begin
    ingress_data <= mf_rd_data;
  end

  // data with no request outstanding is dropped, and its credit returned
  assign ingress_write = ingress_valid && outstanding != '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      dropped <= 1'b0;
    else
      dropped <= ingress_valid && outstanding == '0;
  end

  // stage buffer
  logic [6:0]   write_pointer;
  logic [7:0]   available;
  logic         read_now;
  logic [6:0]   read_pointer;
  logic [511:0] buffer_data;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      write_pointer <= '0;
    else if (ingress_write)
      write_pointer <= write_pointer + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      available <= '0;
    else
      available <= available + 8'(ingress_write) - 8'(read_now);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      read_pointer <= '0;
    else if (read_now)
      read_pointer <= read_pointer + 7'd1;
  end

  cse_stage_buffer u_stage (
    .clk          (clk),
    .write_enable (ingress_write),
    .write_addr   (write_pointer),
    .write_data   (ingress_data),
    .read_enable  (read_now),
    .read_addr    (read_pointer),
    .read_data    (buffer_data)
  );

  // restore credits from the shader engine
  logic       restore_credit_in;
  logic [7:0] restore_credits;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      restore_credit_in <= 1'b0;
    else
      restore_credit_in <= se_rs_credit;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      restore_credits <= '0;
    else
      restore_credits <= restore_credits + 8'(restore_credit_in) - 8'(read_now);
  end

  // output walker
  // When the last line of a wave is read, a marker right behind it leaves the
  // FIFO in the same cycle, so no bubble falls at a gang boundary.
  logic       head_valid;
  logic       head_marker;
  logic [9:0] head_handle;
  logic [9:0] head_lines;
  logic       head_wave;
  logic       next_valid;
  logic       next_marker;
  logic [3:0] next_gang;
  logic [9:0] line_index;
  logic [9:0] line_index_next;
  logic       last_line;
  logic       pop_head;
  logic       pop_next;

  assign head_valid = fifo_count != '0;
  assign head_marker = fifo_marker[fifo_read_pointer];
  assign head_handle = fifo_handle[fifo_read_pointer];
  assign head_lines = fifo_lines[fifo_read_pointer];
  assign head_wave = head_valid && !head_marker;

  assign next_valid = fifo_count > 5'd1;
  assign next_marker = fifo_marker[fifo_read_pointer + 4'd1];
  assign next_gang = fifo_handle[fifo_read_pointer + 4'd1][3:0];

  assign read_now = head_wave && available != '0 && restore_credits != '0;
  assign line_index_next = line_index + 10'd1;
  assign last_line = read_now && line_index_next == head_lines;
  assign pop_head = (head_valid && head_marker) || last_line;
  assign pop_next = last_line && next_valid && next_marker;
  assign fifo_pop = 2'(pop_head) + 2'(pop_next);

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      line_index <= '0;
    else if (last_line)
      line_index <= '0;
    else if (read_now)
      line_index <= line_index_next;
  end

  // output pipeline
  logic        line_valid1;
  logic        line_valid2;
  logic [19:0] line_tag1;
  logic [19:0] line_tag2;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      line_valid1 <= 1'b0;
      line_valid2 <= 1'b0;
      se_rs_valid <= 1'b0;
    end else begin
      line_valid1 <= read_now;
      line_valid2 <= line_valid1;
      se_rs_valid <= line_valid2;
    end
  end

  always_ff @(posedge clk) begin
    line_tag1 <= {head_handle, line_index};
    line_tag2 <= line_tag1;
    se_rs_tag <= line_tag2;
    se_rs_data <= buffer_data;
  end

  // markers
  // A marker joins the pipeline right behind the youngest line or marker in
  // it, so restored_valid rises in the cycle after the gang's last line has
  // left the egress register.
  logic       marker_now;
  logic [3:0] marker_gang;
  logic       insert1;
  logic       insert2;
  logic       insert3;
  logic       insert_out;
  logic       marker_valid1;
  logic       marker_valid2;
  logic       marker_valid3;
  logic [3:0] marker_gang1;
  logic [3:0] marker_gang2;
  logic [3:0] marker_gang3;

  assign marker_now = (head_valid && head_marker) || pop_next;
  assign marker_gang = head_marker ? head_handle[3:0] : next_gang;

  assign insert1 = marker_now && (read_now || marker_valid1);
  assign insert2 = marker_now && !insert1 && (line_valid1 || marker_valid2);
  assign insert3 = marker_now && !insert1 && !insert2 && (line_valid2 || marker_valid3);
  assign insert_out = marker_now && !insert1 && !insert2 && !insert3;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      marker_valid1 <= 1'b0;
      marker_valid2 <= 1'b0;
      marker_valid3 <= 1'b0;
      restored_valid <= 1'b0;
    end else begin
      marker_valid1 <= insert1;
      marker_valid2 <= marker_valid1 || insert2;
      marker_valid3 <= marker_valid2 || insert3;
      restored_valid <= marker_valid3 || insert_out;
    end
  end

  always_ff @(posedge clk) begin
    marker_gang1 <= marker_gang;
    marker_gang2 <= insert2 ? marker_gang : marker_gang1;
    marker_gang3 <= insert3 ? marker_gang : marker_gang2;
    restored_gang <= insert_out ? marker_gang : marker_gang3;
  end

  // credit return to the fabric
  // The count starts at the full depth, so the first 128 pulses grant the
  // buffer.
  logic [7:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      credits_owed <= 8'(STAGE_DEPTH);
    else
      credits_owed <= credits_owed + 8'(line_valid1) + 8'(dropped) - 8'(credits_owed != '0);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      mf_rd_credit <= 1'b0;
    else
      mf_rd_credit <= port_enable && credits_owed != '0;
  end

  assign walker_idle = current_remaining == '0
                    && !pending_valid
                    && fifo_count == '0
                    && outstanding == '0
                    && !ingress_valid
                    && available == '0
                    && !line_valid1
                    && !line_valid2
                    && !se_rs_valid
                    && !marker_valid1
                    && !marker_valid2
                    && !marker_valid3;

endmodule
