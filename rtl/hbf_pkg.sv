// helicon-bf shared definitions

`ifndef HBF_LANES
`define HBF_LANES 2
`endif

package hbf_pkg;

  // build size
  localparam int LANES = `HBF_LANES;

  // frame control word
  typedef struct packed {
    logic [31:0] eps;
    logic [2:0]  k;
    logic        first;
    logic        subtract;
    logic        complete;
    logic [3:0]  slot_new;
    logic [3:0]  slot_old;
    logic [3:0]  slot_centre;
    logic [1:0]  lane;
    logic        buffer;
  } frame_word_t;

  // configuration reset values
  localparam logic [31:0] EPS_RESET = 32'h3C80_0000;
  localparam logic [2:0]  K_RESET   = 3'd2;
  localparam logic [15:0] N_RESET   = 16'd256;

  function automatic int frame_cycles(int lanes);
    return (256 + lanes - 1) / lanes;
  endfunction

endpackage
