// Register clock gate duty

module hbf_gate_duty #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);

  longint unsigned cycles  = 0;
  longint unsigned enabled = 0;
  longint unsigned changed = 0;

  // Count only edges outside the block's synchronized reset. The enable, d and q read
  // here are the values before the edge, the ones the gate latched and the bank loads.
  always @(posedge clk) begin
    if (!helicon_bf.rst) begin
      cycles <= cycles + 1;
      if (enable) begin
        enabled <= enabled + 1;
        if (d != q) begin
          changed <= changed + 1;
        end
      end
    end
  end

  // print one line a bank instance
  final begin
    $display("GATE_DUTY %m width %0d cycles %0d enabled %0d changed %0d", WIDTH, cycles, enabled, changed);
  end

endmodule

bind hbf_en_reg hbf_gate_duty #(.WIDTH(WIDTH)) u_gate_duty (
  .clk    (clk),
  .enable (enable),
  .d      (d),
  .q      (q)
);
