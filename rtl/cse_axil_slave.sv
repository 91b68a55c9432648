module cse_axil_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        port_enable,
  input  logic        core_ready,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // requests to the register file on clk
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_WRITE,
    STATE_ACCEPT_READ,
    STATE_REQUEST,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  logic local_rst_n;

  always_ff @(posedge axi_clk) begin
    local_rst_n <= axi_rst_n;
  end

  state_t state;
  logic   prefer_write;
  logic   open_to_accept;
  logic   take_write;
  logic   take_read;

  // The register file drops rsp_valid within two clk cycles of req_valid falling, while the next request
  // follows at least three axi_clk cycles later, so the return to zero of the handshake needs no wait.
  assign open_to_accept = port_enable && core_ready;
  assign take_write = open_to_accept && s_axi_awvalid && s_axi_wvalid && (prefer_write || !s_axi_arvalid);
  assign take_read = open_to_accept && s_axi_arvalid && !take_write;

  // AW and W are accepted together, one cycle after both are seen valid. READY is held for that one
  // cycle only, and AXI keeps VALID high until it, so the transfer takes place at the end of the cycle.
  // port_enable takes the reset pin as well as the pipe, so the state, every READY and VALID and the
  // request to the register file are reset from the first edge that samples axi_rst_n low, whatever
  // the pipe and this block held before.
  always_ff @(posedge axi_clk) begin
    if (!local_rst_n || !port_enable) begin
      state <= STATE_IDLE;
      prefer_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_write) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= STATE_ACCEPT_WRITE;
          end else if (take_read) begin
            s_axi_arready <= 1'b1;
            state <= STATE_ACCEPT_READ;
          end
        end
        STATE_ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          prefer_write <= 1'b0;
          req_valid <= 1'b1;
          state <= STATE_REQUEST;
        end
        STATE_ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          prefer_write <= 1'b1;
          req_valid <= 1'b1;
          state <= STATE_REQUEST;
        end
        STATE_REQUEST: begin
          // a core reset answers the transaction with SLVERR
          if (!core_ready || rsp_valid) begin
            req_valid <= 1'b0;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            state <= req_write ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge axi_clk) begin
    if (state == STATE_ACCEPT_WRITE) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (state == STATE_ACCEPT_READ) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  // response fields
  always_ff @(posedge axi_clk) begin
    if (state == STATE_REQUEST) begin
      if (!core_ready || rsp_error) begin
        s_axi_bresp <= RESP_SLVERR;
        s_axi_rresp <= RESP_SLVERR;
      end else begin
        s_axi_bresp <= RESP_OKAY;
        s_axi_rresp <= RESP_OKAY;
      end
      s_axi_rdata <= core_ready ? rsp_rdata : '0;
    end
  end

endmodule
