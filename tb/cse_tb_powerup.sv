// Flops that no reset has reached yet are placed at time 0 for +test=powerup. The probes are bound by
// module name and only the bench of make check-powerup is built with them, because the sign-off bench
// may not reach inside the design.
module cse_tb_powerup_slave;
  import cse_tb_pkg::*;

  initial begin
    if (powerup_run()) begin
      bernina_cse.axi_reset_pipe = 2'b11;
      cse_axil_slave.local_rst_n = 1'b1;
      cse_axil_slave.state = cse_axil_slave.state.first();
      cse_axil_slave.req_valid = 1'b1;
      cse_axil_slave.req_write = 1'b1;
      cse_axil_slave.req_addr = 16'h10AC;
      cse_axil_slave.req_wdata = 32'h0100_0000;
      cse_axil_slave.req_wstrb = 4'hF;
      powerup_placed[0] = 1;
    end
  end
endmodule

module cse_tb_powerup_regs;
  import cse_tb_pkg::*;

  initial begin
    if (powerup_run()) begin
      cse_regs.axi_released = 3'b111;
      powerup_placed[1] = 1;
    end
  end
endmodule

bind cse_axil_slave cse_tb_powerup_slave u_tb_powerup ();
bind cse_regs cse_tb_powerup_regs u_tb_powerup ();
