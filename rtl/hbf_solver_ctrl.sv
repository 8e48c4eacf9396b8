// Solver program start control

module hbf_solver_ctrl #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [LANES-1:0] start_request,
  input  logic             output_room,
  output logic [LANES-1:0] start_grant,
  output logic             reserve
);

  localparam int SPACING = 64;
  localparam int TURN = LANES > 1 ? $clog2(LANES) : 1;

  logic [TURN-1:0] turn;
  logic [6:0] since;
  logic       grant;

  // Decide one cycle ahead of the registered grant, so that 63 counted cycles
  // give 64 cycles between grants.
  assign grant = start_request[turn] && output_room && since >= 7'(SPACING - 1)
              && start_grant == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      start_grant <= '0;
      reserve <= 1'b0;
    end else begin
      start_grant <= '0;
      reserve <= grant;
      if (grant) begin
        start_grant[turn] <= 1'b1;
        turn <= turn == TURN'(LANES - 1) ? '0 : turn + 1'b1;
      end
    end
  end

  // count the cycles since the last grant, up to the spacing
  hbf_en_reg #(.WIDTH(7)) u_since (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || start_grant != '0 || since < 7'(SPACING - 1)),
    .d       (rst ? 7'(SPACING - 1) : start_grant != '0 ? 7'd1 : since + 7'd1),
    .q       (since)
  );

endmodule
