module cse_stage_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  output logic [511:0] read_data
);

  logic [511:0] macro_data;

  cse_rf_128x64 u_slice0 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[63:0])
  );

  cse_rf_128x64 u_slice1 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[127:64])
  );

  cse_rf_128x64 u_slice2 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[191:128]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[191:128])
  );

  cse_rf_128x64 u_slice3 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[255:192]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[255:192])
  );

  cse_rf_128x64 u_slice4 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[319:256]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[319:256])
  );

  cse_rf_128x64 u_slice5 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[383:320]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[383:320])
  );

  cse_rf_128x64 u_slice6 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[447:384]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[447:384])
  );

  cse_rf_128x64 u_slice7 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[511:448]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[511:448])
  );

  // read register at the macro face
  // It loads every cycle with no enable, because each macro holds its output
  // between reads.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
