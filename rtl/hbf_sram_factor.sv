// Factor store memory

module hbf_sram_factor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic        macro_write;
  logic        macro_read;
  logic        write_clock;
  logic        read_clock;
  logic        read_pending;
  logic [63:0] macro_data;

  // keep the macro idle during scan shift
  assign macro_write = write_enable && !scan_en;
  assign macro_read  = read_enable && !scan_en;

  // Tie the test enables low, so that the macro stays unclocked during scan shift. It holds
  // no scan flops and its enables are low then, so an open gate would only spend clock power.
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

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_data),
    .wdata_in  (write_data),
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

  hbf_en_reg #(.WIDTH(64)) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (macro_data),
    .q       (read_data)
  );

endmodule
