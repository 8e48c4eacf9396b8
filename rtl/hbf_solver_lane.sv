// Solver lane

module hbf_solver_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // converter
  input  logic        cw_valid,
  input  logic        cw_buffer,
  input  logic [5:0]  cw_addr,
  input  logic [63:0] cw_data,
  input  logic        cp_valid,
  input  logic        cp_buffer,
  input  logic [2:0]  cp_index,
  input  logic [31:0] cp_data,
  input  logic        cd_valid,
  input  logic        cd_buffer,

  // sequencing
  output logic [1:0]  buffer_open,
  output logic        start_request,
  input  logic        start_grant,

  // output stage
  output logic        copy_valid,
  output logic [2:0]  copy_index,
  output logic [63:0] copy_w,
  output logic [63:0] copy_s,
  output logic [31:0] copy_r
);

  localparam int ENTRIES = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [31:0] MIN_NORMAL = 32'h0080_0000;

  // Program

  logic       start;
  logic       running;
  logic       read_a_enable;
  logic [5:0] read_a_address;
  logic       read_b_enable;
  logic [5:0] read_b_address;
  logic       write_enable;
  logic [5:0] write_address;
  logic [1:0] operand_a_select;
  logic [1:0] operand_b_select;
  logic       square;
  logic       scale;
  logic       multiply_low;
  logic       multiply_high;
  logic [2:0] term_select;
  logic [2:0] term_entry;
  logic       factor_select;
  logic [2:0] factor_index;
  logic       bypass_square;
  logic       bypass_term;
  logic       bypass_factor;
  logic       product_real_subtract;
  logic       product_imag_subtract;
  logic [2:0] lead_select;
  logic [2:0] lead_entry;
  logic [2:0] lead_pivot;
  logic       chain;
  logic       accumulate_subtract;
  logic       entry_write;
  logic [2:0] entry_index;
  logic       root_start;
  logic       root_reciprocal;
  logic       root_pivot;
  logic       root_capture;
  logic [2:0] root_index;
  logic       reciprocal_capture;
  logic       program_copy_valid;
  logic [2:0] program_copy_index;
  logic       open;
  logic       last;

  hbf_solver_program u_program (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .start                 (start),
    .running               (running),
    .read_a_enable         (read_a_enable),
    .read_a_address        (read_a_address),
    .read_b_enable         (read_b_enable),
    .read_b_address        (read_b_address),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .operand_a_select      (operand_a_select),
    .operand_b_select      (operand_b_select),
    .square                (square),
    .scale                 (scale),
    .multiply_low          (multiply_low),
    .multiply_high         (multiply_high),
    .term_select           (term_select),
    .term_entry            (term_entry),
    .factor_select         (factor_select),
    .factor_index          (factor_index),
    .bypass_square         (bypass_square),
    .bypass_term           (bypass_term),
    .bypass_factor         (bypass_factor),
    .product_real_subtract (product_real_subtract),
    .product_imag_subtract (product_imag_subtract),
    .lead_select           (lead_select),
    .lead_entry            (lead_entry),
    .lead_pivot            (lead_pivot),
    .chain                 (chain),
    .accumulate_subtract   (accumulate_subtract),
    .entry_write           (entry_write),
    .entry_index           (entry_index),
    .root_start            (root_start),
    .root_reciprocal       (root_reciprocal),
    .root_pivot            (root_pivot),
    .root_capture          (root_capture),
    .root_index            (root_index),
    .reciprocal_capture    (reciprocal_capture),
    .copy_valid            (program_copy_valid),
    .copy_index            (program_copy_index),
    .open                  (open),
    .last                  (last)
  );

  // Buffer state

  logic [1:0] loaded;
  logic [1:0] complete;
  logic [4:0] pending [2];
  logic [1:0] ready;
  logic       next_buffer;
  logic       run_buffer;
  logic       queue_push;
  logic       queue_take;
  logic       head_buffer;

  assign ready[0] = complete[0] && pending[0] == '0;
  assign ready[1] = complete[1] && pending[1] == '0;
  assign start_request = !running && ready[next_buffer];
  assign start = start_grant && start_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
      complete <= '0;
      next_buffer <= 1'b0;
      run_buffer <= 1'b0;
    end else begin
      if (cw_valid)
        loaded[cw_buffer] <= 1'b1;
      if (cp_valid)
        loaded[cp_buffer] <= 1'b1;
      if (cd_valid) begin
        loaded[cd_buffer] <= 1'b1;
        complete[cd_buffer] <= 1'b1;
      end
      if (start) begin
        complete[next_buffer] <= 1'b0;
        run_buffer <= next_buffer;
        next_buffer <= !next_buffer;
      end
      if (running && last)
        loaded[run_buffer] <= 1'b0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_pending
    always_ff @(posedge clk) begin
      if (rst)
        pending[b] <= '0;
      else
        pending[b] <= pending[b] + 5'(queue_push && cw_buffer == 1'(b))
                                 - 5'(queue_take && head_buffer == 1'(b));
    end
  end

  // A buffer opens for its next window in the last 24 cycles of its program.
  assign buffer_open[0] = !loaded[0] || (running && run_buffer == 1'b0 && open);
  assign buffer_open[1] = !loaded[1] || (running && run_buffer == 1'b1 && open);

  // Converter write queue, drained in cycles without a program write

  logic        queue_empty;
  logic [70:0] queue_head;

  assign queue_push = cw_valid;
  assign queue_take = !write_enable && !queue_empty;
  assign head_buffer = queue_head[70];

  hbf_solver_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(71)) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({cw_buffer, cw_addr, cw_data}),
    .pop       (queue_take),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // Factor macros, two identical copies

  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] port_a_data;
  logic [63:0] port_b_data;
  logic [63:0] scale_output;
  logic [63:0] result;

  assign macro_write = write_enable || queue_take;
  assign macro_write_address = write_enable ? {run_buffer, write_address} : queue_head[70:64];
  assign macro_write_data = write_enable ? scale_output : queue_head[63:0];

  hbf_sram_factor u_copy_a (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (macro_write),
    .write_addr   (macro_write_address),
    .write_data   (macro_write_data),
    .read_enable  (read_a_enable),
    .read_addr    ({run_buffer, read_a_address}),
    .read_data    (port_a_data)
  );

  hbf_sram_factor u_copy_b (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (macro_write),
    .write_addr   (macro_write_address),
    .write_data   (macro_write_data),
    .read_enable  (read_b_enable),
    .read_addr    ({run_buffer, read_b_address}),
    .read_data    (port_b_data)
  );

  // Pivot registers, one set per buffer

  logic [31:0] pivot [2][8];

  for (genvar b = 0; b < 2; b++) begin : g_pivot_buffer
    for (genvar j = 0; j < 8; j++) begin : g_pivot
      hbf_en_reg #(.WIDTH(32)) u_pivot (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (cp_valid && cp_buffer == 1'(b) && cp_index == 3'(j)),
        .d       (cp_data),
        .q       (pivot[b][j])
      );
    end
  end

  // Reciprocal square roots and the reciprocal

  logic [31:0] root_output;
  logic        root_done;
  logic [31:0] root_argument;
  logic [31:0] root_input;
  logic        argument_nan;
  logic        clamp;
  logic [31:0] factor [8];
  logic [31:0] reciprocal;

  // Clamp a zero or negative pivot to the smallest normal. A NaN passes unchanged.
  assign root_argument = root_pivot ? pivot[run_buffer][0] : result[31:0];
  assign argument_nan = root_argument[30:23] == 8'hFF && root_argument[22:0] != '0;
  assign clamp = root_argument[30:23] == 8'd0 || (root_argument[31] && !argument_nan);
  assign root_input = root_reciprocal ? result[31:0] : (clamp ? MIN_NORMAL : root_argument);

  hbf_fp_rsqrt u_rsqrt (
    .clk     (clk),
    .scan_en (scan_en),
    .start   (root_start),
    .recip   (root_reciprocal),
    .x       (root_input),
    .done    (root_done),
    .y       (root_output)
  );

  for (genvar j = 0; j < 8; j++) begin : g_factor
    hbf_en_reg #(.WIDTH(32)) u_factor (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (root_capture && root_index == 3'(j)),
      .d       (root_output),
      .q       (factor[j])
    );
  end

  hbf_en_reg #(.WIDTH(32)) u_reciprocal (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (reciprocal_capture),
    .d       (root_output),
    .q       (reciprocal)
  );

  // Multiply-accumulate unit

  hbf_solver_mac #(.ENTRIES(ENTRIES)) u_mac (
    .clk                   (clk),
    .scan_en               (scan_en),
    .port_a_data           (port_a_data),
    .port_b_data           (port_b_data),
    .pivot                 (pivot[run_buffer][lead_pivot]),
    .factor                (factor[factor_index]),
    .root_output           (root_output),
    .operand_a_select      (operand_a_select),
    .operand_b_select      (operand_b_select),
    .square                (square),
    .scale                 (scale),
    .multiply_low          (multiply_low),
    .multiply_high         (multiply_high),
    .term_select           (term_select),
    .term_entry            (term_entry),
    .factor_select         (factor_select),
    .bypass_square         (bypass_square),
    .bypass_term           (bypass_term),
    .bypass_factor         (bypass_factor),
    .product_real_subtract (product_real_subtract),
    .product_imag_subtract (product_imag_subtract),
    .lead_select           (lead_select),
    .lead_entry            (lead_entry),
    .chain                 (chain),
    .accumulate_subtract   (accumulate_subtract),
    .entry_write           (entry_write),
    .entry_index           (entry_index),
    .scale_output          (scale_output),
    .result                (result)
  );

  // Copy to the output stage

  assign copy_valid = program_copy_valid;
  assign copy_index = program_copy_index;
  assign copy_w = port_a_data;
  assign copy_s = port_b_data;
  assign copy_r = reciprocal;

  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cw_valid && running && cw_buffer == run_buffer))
        else $error("solver lane %0d: converter write to the running buffer", INDEX);
      assert (!(cp_valid && running && cp_buffer == run_buffer))
        else $error("solver lane %0d: pivot write to the running buffer", INDEX);
      assert (!(cw_valid && complete[cw_buffer]))
        else $error("solver lane %0d: converter write to a complete buffer", INDEX);
      assert (!(cp_valid && complete[cp_buffer]))
        else $error("solver lane %0d: pivot write to a complete buffer", INDEX);
      assert (!((root_capture || reciprocal_capture) && !root_done))
        else $error("solver lane %0d: root captured before the unit is done", INDEX);
      assert (!(start_grant && !start_request))
        else $error("solver lane %0d: start granted without a request", INDEX);
    end
  end

endmodule
