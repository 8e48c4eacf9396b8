// FIFO memory

module hbf_sram_fifo (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data
);

  logic         macro_write;
  logic         macro_read;
  logic         write_clock;
  logic         read_clock;
  logic         read_pending;
  logic [127:0] macro_data;

  // keep the macros idle during scan shift
  assign macro_write = write_enable && !scan_en;
  assign macro_read  = read_enable && !scan_en;

  // Tie the test enables low, so that the macros stay unclocked during scan shift. They hold
  // no scan flops and their enables are low then, so an open gate would only spend clock power.
  hbf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .test_enable (1'b0),
    .gclk        (write_clock)
  );

  hbf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (1'b0),
    .gclk        (read_clock)
  );

  fakeregfile_64x64 u_lower (
    .rdata_out (macro_data[63:0]),
    .wdata_in  (write_data[63:0]),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .wclk      (write_clock),
    .rclk      (read_clock)
  );

  fakeregfile_64x64 u_upper (
    .rdata_out (macro_data[127:64]),
    .wdata_in  (write_data[127:64]),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .wclk      (write_clock),
    .rclk      (read_clock)
  );

  // register the macro output after each read
  always_ff @(posedge clk)
    read_pending <= macro_read;

  hbf_en_reg #(.WIDTH(128)) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (macro_data),
    .q       (read_data)
  );

endmodule
