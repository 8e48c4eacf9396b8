// Running sum memory

module hbf_sram_sum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_clock;
  logic        read_pending;
  logic [63:0] macro_data;

  // keep the macro idle during scan shift
  assign macro_enable = enable && !scan_en;
  assign macro_write  = enable && write && !scan_en;

  // Tie the test enable low, so that the macro stays unclocked during scan shift. It holds
  // no scan flops and its enables are low then, so an open gate would only spend clock power.
  hbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gclk        (macro_clock)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_data),
    .wd_in   (write_data),
    .addr_in (addr),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .clk     (macro_clock)
  );

  // register the macro output after each read
  always_ff @(posedge clk)
    read_pending <= macro_enable && !write;

  hbf_en_reg #(.WIDTH(64)) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (macro_data),
    .q       (read_data)
  );

endmodule
