module cfg_response_merge (
  input  logic        passing_valid,
  input  logic [15:0] passing_data,
  input  logic        source_valid,
  input  logic [15:0] source_data,
  output logic        merged_valid,
  output logic [15:0] merged_data
);

  // Only one configuration access is outstanding and only its target answers, so at most one beat is on the chain
  // in any cycle and an OR merges them. A partition holds its last response data, so the source's data is gated.
  assign merged_valid = passing_valid || source_valid;
  assign merged_data = passing_data | (source_valid ? source_data : 16'd0);

endmodule
