// Sliding-sum entry queue

module hbf_slide_queue #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  logic [WIDTH-1:0] slot [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    hbf_en_reg #(.WIDTH(WIDTH)) u_slot (
      .clk,
      .scan_en,
      .enable (push && write_pointer == POINTER'(i)),
      .d      (push_data),
      .q      (slot[i])
    );
  end

  assign head = slot[read_pointer];

  // check occupancy
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == (POINTER+1)'(DEPTH)))
        else $error("slide entry queue overflow");
      assert (!(pop && count == '0))
        else $error("slide entry queue read while empty");
    end
  end

endmodule
