`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bernina_cse dut (.*);

  int length [CHAINS];
  int parity [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];

  // bits where scan_out did not follow scan_in at this delay and parity
  function automatic int differences(int chain, int delay, int invert, int first, int count);
    int result = 0;
    for (int cycle = first; cycle < first + count; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ invert[0])) begin
        result++;
      end
    end
    return result;
  endfunction

  initial begin
    string name;
    int file;
    int chain;
    int longest = 0;
    int cycles;
    int failures = 0;
    logic [31:0] state [CHAINS];

    // expected chains from the layout database
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
      parity[i] = 0;
    end
    if (!$value$plusargs("chains=%s", name)) begin
      $display("FAIL setup: no +chains file");
      $finish;
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("FAIL setup: cannot read %s", name);
      $finish;
    end
    while (!$feof(file)) begin
      int flops;
      int invert;
      if ($fscanf(file, "%d %d %d\n", chain, flops, invert) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        parity[chain] = invert;
        if (flops > longest) begin
          longest = flops;
        end
      end
    end
    $fclose(file);

    // one pseudo-random stream per chain
    cycles = longest + PATTERN;
    sent = new[cycles];
    received = new[cycles];
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9e37_79b9 ^ (i * 32'h0101_0101 + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        sent[cycle][i] = state[i][0];
      end
      scan_in = sent[cycle];
      #4;
      received[cycle] = scan_out;
      #1;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int found = -1;
      int found_parity = 0;

      if (length[i] >= 0) begin
        wrong = differences(i, length[i], parity[i], length[i], PATTERN);
        if (wrong == 0 && parity[i] != 0) begin
          $display("PASS chain %0d: %0d scan flops, scan_out inverted", i, length[i]);
          continue;
        end
        if (wrong == 0) begin
          $display("PASS chain %0d: %0d scan flops, scan_out true", i, length[i]);
          continue;
        end
      end

      // look for the delay that the chain does show
      for (int delay = 0; delay + PATTERN / 2 <= cycles && found < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (found < 0 && differences(i, delay, invert, delay, PATTERN / 2) == 0) begin
            found = delay;
            found_parity = invert;
          end
        end
      end
      failures++;
      if (length[i] < 0) begin
        $write("FAIL chain %0d: not traced in the database", i);
      end else begin
        $write("FAIL chain %0d: %0d of %0d bits differ from %0d flops with parity %0d", i, wrong,
               PATTERN, length[i], parity[i]);
      end
      if (found >= 0) begin
        $display(", scan_out follows scan_in after %0d cycles with parity %0d", found, found_parity);
      end else begin
        $display(", scan_out follows scan_in at none of the delays tried");
      end
    end

    $display("scan shift: %0d cycles, %0d of %0d chains failed", cycles, failures, CHAINS);
    $finish;
  end

endmodule
