`timescale 1ns/10ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int FIRST_EDGE = 4;
  localparam int TIMEOUT = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         se_sv_valid = 1'b0;
  logic [511:0] se_sv_data = '0;
  logic [19:0]  se_sv_tag = '0;
  logic         se_sv_credit;
  logic         se_rs_valid;
  logic [511:0] se_rs_data;
  logic [19:0]  se_rs_tag;
  logic         se_rs_credit = 1'b0;
  logic         se_cmd_valid;
  logic [63:0]  se_cmd_data;
  logic         se_cmd_credit = 1'b0;
  logic         se_sf_valid = 1'b0;
  logic [31:0]  se_sf_data = '0;
  logic         mf_wr_valid;
  logic [47:0]  mf_wr_addr;
  logic [511:0] mf_wr_data;
  logic         mf_wr_credit = 1'b0;
  logic         mf_rq_valid;
  logic [47:0]  mf_rq_addr;
  logic         mf_rq_credit = 1'b0;
  logic         mf_rd_valid = 1'b0;
  logic [511:0] mf_rd_data = '0;
  logic         mf_rd_credit;
  logic         qs_gang_valid = 1'b0;
  logic         qs_gang_ready;
  logic [63:0]  qs_gang_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bernina_cse dut (.*);

  // clk at 2 ns and axi_clk at half its rate, rising together
  always #1 clk = ~clk;
  always #2 axi_clk = ~axi_clk;

  int core_edge = 0;
  int axi_edge = 0;
  always @(posedge clk) core_edge <= rst_n === 1'b1 ? core_edge + 1 : 0;
  always @(posedge axi_clk) axi_edge <= axi_rst_n === 1'b1 ? axi_edge + 1 : 0;

  // control outputs, sampled in the middle of every core cycle
  localparam int SIGNALS = 15;
  string name [SIGNALS] = '{"qs_gang_ready", "se_sv_credit", "se_rs_valid", "se_cmd_valid",
                            "mf_wr_valid", "mf_rq_valid", "mf_rd_credit", "irq", "s_axi_awready",
                            "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                            "s_axi_bresp", "s_axi_rresp"};
  int unknown [SIGNALS];
  int samples [SIGNALS];
  int first_edge [SIGNALS];
  int credits [2];
  logic checking = 1'b0;

  function automatic void sample(int index, logic [1:0] value, bit core, bit counted);
    if (!counted) begin
      return;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_edge[index] = core ? core_edge : axi_edge;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    bit core;
    bit axi;
    core = core_edge >= FIRST_EDGE;
    axi = axi_edge >= FIRST_EDGE;
    if (checking) begin
      sample(0, qs_gang_ready, 1, core);
      sample(1, se_sv_credit, 1, core);
      sample(2, se_rs_valid, 1, core);
      sample(3, se_cmd_valid, 1, core);
      sample(4, mf_wr_valid, 1, core);
      sample(5, mf_rq_valid, 1, core);
      sample(6, mf_rd_credit, 1, core);
      sample(7, irq, 1, core);
      sample(8, s_axi_awready, 0, axi);
      sample(9, s_axi_wready, 0, axi);
      sample(10, s_axi_bvalid, 0, axi);
      sample(11, s_axi_arready, 0, axi);
      sample(12, s_axi_rvalid, 0, axi);
      sample(13, s_axi_bresp, 0, axi && s_axi_bvalid === 1'b1);
      sample(14, s_axi_rresp, 0, axi && s_axi_rvalid === 1'b1);
      if (core && se_sv_credit === 1'b1) begin
        credits[0]++;
      end
      if (core && mf_rd_credit === 1'b1) begin
        credits[1]++;
      end
    end
  end

  // one read and one write on the register port, so that both responses are sampled
  task automatic axi_read(input logic [15:0] address, output bit answered);
    int wait_cycles = 0;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < TIMEOUT);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < TIMEOUT) begin
      @(posedge axi_clk);
      wait_cycles++;
    end
    answered = wait_cycles < TIMEOUT;
    $display("read 0x%h: data 0x%h, response %b after %0d cycles", address, s_axi_rdata, s_axi_rresp,
             wait_cycles);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output bit answered);
    int wait_cycles = 0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < TIMEOUT) begin
      bit address_taken;
      bit data_taken;
      @(posedge axi_clk);
      wait_cycles++;
      address_taken = s_axi_awready === 1'b1;
      data_taken = s_axi_wready === 1'b1;
      #0.1;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    while (s_axi_bvalid !== 1'b1 && wait_cycles < TIMEOUT) begin
      @(posedge axi_clk);
      wait_cycles++;
    end
    answered = wait_cycles < TIMEOUT;
    $display("write 0x%h: response %b after %0d cycles", address, s_axi_bresp, wait_cycles);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  initial begin
    bit read_answered;
    bit write_answered;
    int failures;

    failures = 0;

    // both resets for 16 core cycles, released between edges
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    repeat (RUN_CYCLES - 100) @(negedge clk);
    axi_read(16'h0000, read_answered);
    axi_write(16'h0010, 32'h0, write_answered);
    repeat (100) @(negedge clk);
    checking = 1'b0;

    for (int i = 0; i < SIGNALS; i++) begin
      if (samples[i] == 0) begin
        $display("FAIL %s: never sampled", name[i]);
        failures++;
      end else if (unknown[i] != 0) begin
        $display("FAIL %s: unknown in %0d of %0d samples, first after edge %0d of its clock", name[i],
                 unknown[i], samples[i], first_edge[i]);
        failures++;
      end else begin
        $display("PASS %s: known in %0d samples", name[i], samples[i]);
      end
    end
    if (!read_answered) begin
      $display("FAIL read: no response within %0d cycles", TIMEOUT);
      failures++;
    end
    if (!write_answered) begin
      $display("FAIL write: no response within %0d cycles", TIMEOUT);
      failures++;
    end
    $display("credit pulses after reset: se_sv_credit %0d, mf_rd_credit %0d", credits[0], credits[1]);
    $display("four-state run: %0d core cycles after reset, %0d failures", core_edge, failures);
    $finish;
  end

endmodule
