module nlm_weight_table
  import nlm_pkg::*;
(
  input  logic [5:0]             index,
  output logic [WEIGHT_BITS-1:0] upper,
  output logic [WEIGHT_BITS-1:0] lower
);

  `include "nlm_weight_values.svh"

  logic [5:0] next_index;

  assign next_index = index + 6'd1;
  assign upper = WEIGHT_VALUES[{1'b0, index}];
  assign lower = (index == 6'd63) ? WEIGHT_VALUES[64] : WEIGHT_VALUES[{1'b0, next_index}];

endmodule
