// Pipeline stage duty

// count the cycles in which a clock gate opens
module hbf_gate_open (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open   = 0;

  always @(posedge clk) begin
    if (!helicon_bf.rst) begin
      cycles <= cycles + 1;
      if (enable)
        open <= open + 1;
    end
  end

  final
    $display("CLOCK_GATE %m cycles %0d open %0d", cycles, open);

endmodule

// Count the cycles in which an ungated group of registers loads data that a later stage
// takes. REGISTERS lists the group's register names below the bound instance.
module hbf_stage_duty #(
  parameter string GROUP     = "",
  parameter string REGISTERS = ""
) (
  input logic clk,
  input logic load
);

  longint unsigned cycles = 0;
  longint unsigned used   = 0;

  always @(posedge clk) begin
    if (!helicon_bf.rst) begin
      cycles <= cycles + 1;
      if (load)
        used <= used + 1;
    end
  end

  final
    $display("STAGE_DUTY %m group %s registers %s cycles %0d used %0d", GROUP, REGISTERS,
             cycles, used);

endmodule

bind hbf_clock_gate hbf_gate_open u_gate_open (
  .clk    (clk),
  .enable (enable)
);

// covariance lanes
bind hbf_cov_lane hbf_stage_duty #(.GROUP("control"),
                                   .REGISTERS("multiply_control negate_control accumulate_control output_control"))
  u_duty_control (.clk(clk), .load(valid || multiply_valid || negate_valid || accumulate_valid));
bind hbf_cov_lane hbf_stage_duty #(.GROUP("products"), .REGISTERS("product_rr product_ii product_ir product_ri"))
  u_duty_products (.clk(clk), .load(multiply_valid));
bind hbf_cov_lane hbf_stage_duty #(.GROUP("terms"), .REGISTERS("term_re term_im"))
  u_duty_terms (.clk(clk), .load(negate_valid));
bind hbf_cov_lane hbf_stage_duty #(.GROUP("accumulator"), .REGISTERS("acc_re acc_im"))
  u_duty_accumulator (.clk(clk), .load(accumulate_valid));

// covariance unit: issue, subarray sums and the register file's read ports
bind hbf_cov_unit hbf_stage_duty #(.GROUP("issue"), .REGISTERS("read_channel issue_*"))
  u_duty_issue (.clk(clk), .load(in_frame));
bind hbf_cov_unit hbf_stage_duty #(.GROUP("subarray controls"), .REGISTERS("accumulate_first accumulate_subtract accumulate_emit accumulate_index"))
  u_duty_sum_controls (.clk(clk), .load(issue_valid));
bind hbf_cov_unit hbf_stage_duty #(.GROUP("subarray sums"), .REGISTERS("sum_acc_re sum_acc_im"))
  u_duty_sums (.clk(clk), .load(accumulate_valid));
bind helicon_bf hbf_stage_duty #(.GROUP("read ports"), .REGISTERS("u_regfile.read_data"))
  u_duty_read_ports (.clk(clk), .load(u_cov.issue_valid));

// sliding sum: read and pop pipeline, running-sum address
bind hbf_slide hbf_stage_duty #(.GROUP("entry pipeline"), .REGISTERS("read_entry read_lane read_re_select read_im_select pop_entry pop_lane pop_re_select pop_im_select"))
  u_duty_entries (.clk(clk), .load(running && row_sum_read || read_valid));
bind hbf_slide hbf_stage_duty #(.GROUP("sum address"), .REGISTERS("sum_address"))
  u_duty_sum_address (.clk(clk), .load(add_valid || running && row_sum_read));

// converter indices
bind hbf_convert hbf_stage_duty #(.GROUP("entry index"), .REGISTERS("convert_index converted_index"))
  u_duty_index (.clk(clk), .load(update_valid || convert_valid));
bind hbf_convert hbf_stage_duty #(.GROUP("pivot index"), .REGISTERS("pivot_stage_index"))
  u_duty_pivot_index (.clk(clk), .load(pivot_run || pivot_stage[0]));
bind hbf_convert hbf_stage_duty #(.GROUP("pair index"), .REGISTERS("pair_stage_index"))
  u_duty_pair_index (.clk(clk), .load(pair_valid || pair_stage[0]));
