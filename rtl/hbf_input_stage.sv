// Input stage

module hbf_input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_type,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         rf_write,
  output logic [2:0]   rf_row,
  output logic [127:0] rf_data,
  output logic         next_full,
  output logic         next_first,
  output logic [2:0]   next_k,
  output logic [31:0]  next_eps,
  input  logic         frame_start
);

  import hbf_pkg::*;

  localparam int DEPTH = 64;

  logic         accept;
  logic         port_valid;
  logic         port_type;
  logic [127:0] port_data;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   fifo_count;
  logic [6:0]   held;
  logic         held_full;
  logic         held_last;
  logic [DEPTH-1:0] types;
  logic [DEPTH-1:0] types_next;

  logic         head_type;
  logic         slot_open;
  logic         issue;
  logic         issue_sample;
  logic [3:0]   issued_beats;
  logic         read_valid;
  logic         read_type;
  logic         beat_valid;
  logic         beat_type;
  logic [127:0] beat_data;

  logic         config_write;
  logic         eps_damaged;
  logic         eps_usable;
  logic [30:0]  config_eps;
  logic [2:0]   config_k;
  logic [15:0]  config_n;
  logic [30:0]  shadow_eps;
  logic [30:0]  line_eps;
  logic [2:0]   shadow_k;
  logic [15:0]  shadow_n;
  logic [15:0]  line_n;
  logic [15:0]  line_length;
  logic [15:0]  sample_index;
  logic         line_first;
  logic         line_last;
  logic         last_beat;
  logic         capture_line;
  logic [2:0]   write_row;

  // register the port
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk)
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= accept;

  hbf_en_reg #(.WIDTH(129)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       ({in_type, in_data}),
    .q       ({port_type, port_data})
  );

  // count beats held, port register included
  always_ff @(posedge clk)
    if (rst)
      held <= '0;
    else
      held <= held + 7'(accept) - 7'(issue);

  assign held_full = held == 7'(DEPTH);
  assign held_last = held == 7'(DEPTH - 1);

  // Load in_ready from the early reset so that it is low in the first cycle of reset too.
  // in_valid enters last because it arrives late from the port.
  always_ff @(posedge clk)
    in_ready <= !rst_early && (issue || !(held_full || (held_last && in_valid && in_ready)));

  // write the FIFO
  // The type flags have no reset, so a row written in a reset cycle still
  // takes the port's type.
  always_comb begin
    types_next = types;
    if (port_valid)
      types_next[write_pointer[5:0]] = port_type;
  end

  hbf_en_reg #(.WIDTH(DEPTH + 7)) u_write_side (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || port_valid),
    .d       ({types_next, rst ? 7'd0 : write_pointer + 7'd1}),
    .q       ({types, write_pointer})
  );

  // issue reads in order
  assign fifo_count   = write_pointer - read_pointer;
  assign head_type    = types[read_pointer[5:0]];
  assign slot_open    = issued_beats != 4'd8 || frame_start;
  assign issue        = !rst && fifo_count != 7'd0 && (head_type || slot_open);
  assign issue_sample = issue && !head_type;

  // Open the read side's gate whenever the FIFO holds a beat, because issue
  // itself is too deep for a gate enable. The pointer and count add issue and
  // issue_sample, so an open cycle without a read leaves them unchanged.
  hbf_en_reg #(.WIDTH(11)) u_read_side (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || frame_start || write_pointer != read_pointer),
    .d       (rst ? 11'd0 : {read_pointer + 7'(issue),
                             (frame_start ? 4'd0 : issued_beats) + 4'(issue_sample)}),
    .q       ({read_pointer, issued_beats})
  );

  hbf_sram_fifo u_fifo (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (port_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (port_data),
    .read_enable  (issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (beat_data)
  );

  // follow the two-cycle read
  always_ff @(posedge clk)
    if (rst) begin
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      beat_valid <= read_valid;
    end

  always_ff @(posedge clk) begin
    read_type <= head_type;
    beat_type <= read_type;
  end

  // write sample beats into the next slot
  assign rf_write = beat_valid && !beat_type;
  assign rf_row   = write_row;
  assign rf_data  = beat_data;

  hbf_en_reg #(.WIDTH(3)) u_write_row (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || rf_write),
    .d       (rst ? 3'd0 : write_row + 3'd1),
    .q       (write_row)
  );

  // sanitize configuration fields
  // A damaged eps (sign bit set, infinite or NaN) takes the reset loading factor,
  // while +0 and positive subnormals still ask for no loading.
  assign config_write = beat_valid && beat_type;
  assign eps_damaged  = beat_data[31] || beat_data[30:23] == 8'hFF;
  assign eps_usable   = !eps_damaged && beat_data[30:23] != 8'h00;
  assign config_eps   = eps_damaged ? EPS_RESET[30:0] : eps_usable ? beat_data[30:0] : 31'h0;
  assign config_k     = beat_data[34:32] > 3'd4 ? 3'd4 : beat_data[34:32];
  assign config_n     = beat_data[63:48];

  // Fold the reset into the gated banks as a load of the reset values.
  // The eps sign is never stored because every stored eps is positive.
  hbf_en_reg #(.WIDTH(50)) u_shadow (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || config_write),
    .d       (rst ? {EPS_RESET[30:0], K_RESET, N_RESET} : {config_eps, config_k, config_n}),
    .q       ({shadow_eps, shadow_k, shadow_n})
  );

  // track samples within the line
  // A length of 0 wraps to 65536 samples in the 16-bit compare.
  assign last_beat    = rf_write && write_row == 3'd7;
  assign line_first   = sample_index == 16'd0;
  assign line_length  = line_first ? shadow_n : line_n;
  assign line_last    = sample_index == line_length - 16'd1;
  assign capture_line = last_beat && line_first;

  hbf_en_reg #(.WIDTH(17)) u_position (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || last_beat),
    .d       (rst ? 17'd0 : {line_last ? 16'd0 : sample_index + 16'd1, line_first}),
    .q       ({sample_index, next_first})
  );

  hbf_en_reg #(.WIDTH(50)) u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || capture_line),
    .d       (rst ? {EPS_RESET[30:0], K_RESET, N_RESET} : {shadow_eps, shadow_k, shadow_n}),
    .q       ({line_eps, next_k, line_n})
  );

  assign next_eps = {1'b0, line_eps};

  // mark the slot full or free
  always_ff @(posedge clk)
    if (rst)
      next_full <= 1'b0;
    else if (last_beat)
      next_full <= 1'b1;
    else if (frame_start)
      next_full <= 1'b0;

  // Enable the checks only once a reset has acted, because the state is
  // arbitrary before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_on <= 1'b1;

  // check the FIFO and slot handshakes
  always_ff @(posedge clk)
    if (!rst && checks_on) begin
      assert (!(port_valid && fifo_count == 7'(DEPTH)))
        else $error("FIFO written while full");
      assert (held <= 7'(DEPTH))
        else $error("more beats held than the FIFO has entries");
      assert (!(rf_write && next_full))
        else $error("sample beat written into a full slot");
      assert (!(frame_start && !next_full))
        else $error("frame started without a complete sample");
    end

endmodule
