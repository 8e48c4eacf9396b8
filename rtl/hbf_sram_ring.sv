// Sample terms ring memory

module hbf_sram_ring (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic         macro_clock;
  logic         read_pending;
  logic [127:0] macro_data;

  // keep the macros idle during scan shift
  assign macro_enable = enable && !scan_en;
  assign macro_write  = enable && write && !scan_en;

  // Tie the test enable low, so that the macros stay unclocked during scan shift. They hold
  // no scan flops and their enables are low then, so an open gate would only spend clock power.
  hbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gclk        (macro_clock)
  );

  fakeram_256x64 u_lower (
    .rd_out  (macro_data[63:0]),
    .wd_in   (write_data[63:0]),
    .addr_in (addr),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .clk     (macro_clock)
  );

  fakeram_256x64 u_upper (
    .rd_out  (macro_data[127:64]),
    .wd_in   (write_data[127:64]),
    .addr_in (addr),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .clk     (macro_clock)
  );

  // register the macro output after each read
  always_ff @(posedge clk)
    read_pending <= macro_enable && !write;

  hbf_en_reg #(.WIDTH(128)) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (macro_data),
    .q       (read_data)
  );

endmodule
