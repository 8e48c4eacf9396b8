// Solver converter write queue

module hbf_solver_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 71
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  // DEPTH must be a power of two, since the pointers wrap by overflow.
  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [WIDTH-1:0]   slot [DEPTH];
  logic               full;
  logic               take;

  assign empty = count == '0;
  assign full = count == (POINTER + 1)'(DEPTH);
  assign take = pop && !empty;
  assign head = slot[read_pointer];

  // Storage

  for (genvar n = 0; n < DEPTH; n++) begin : g_slot
    hbf_en_reg #(.WIDTH(WIDTH)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && write_pointer == POINTER'(n)),
      .d       (push_data),
      .q       (slot[n])
    );
  end

  // Pointers and fill

  hbf_en_reg #(.WIDTH(POINTER)) u_write_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || push),
    .d       (rst ? '0 : write_pointer + 1'b1),
    .q       (write_pointer)
  );

  hbf_en_reg #(.WIDTH(POINTER)) u_read_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || take),
    .d       (rst ? '0 : read_pointer + 1'b1),
    .q       (read_pointer)
  );

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(take);
  end

  // Overflow check
  always_ff @(posedge clk)
    if (!rst)
      assert (!(push && full && !take))
        else $error("solver write queue overflow");

endmodule
