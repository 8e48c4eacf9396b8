// Register file

module hbf_regfile #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rf_write,
  input  logic [2:0]               rf_row,
  input  logic [127:0]             rf_data,
  input  logic                     load,
  input  logic [2*LANES-1:0][4:0]  read_channel,
  output logic [2*LANES-1:0][31:0] read_data
);

  logic [7:0][127:0] next_rows;
  logic [7:0][127:0] current_rows;
  logic [31:0][31:0] current_channels;

  // gate each row of both slots
  for (genvar row = 0; row < 8; row++) begin : row_bank
    hbf_en_reg #(.WIDTH(128)) u_next (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (rf_write && rf_row == 3'(row)),
      .d       (rf_data),
      .q       (next_rows[row])
    );

    hbf_en_reg #(.WIDTH(128)) u_current (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load),
      .d       (next_rows[row]),
      .q       (current_rows[row])
    );
  end

  // Channel 4r+k sits in bits 32k+31:32k of row r.
  assign current_channels = current_rows;

  // register the read ports
  always_ff @(posedge clk)
    for (int port = 0; port < 2 * LANES; port++)
      read_data[port] <= current_channels[read_channel[port]];

endmodule
