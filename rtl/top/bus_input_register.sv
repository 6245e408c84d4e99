module bus_input_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pins,
  output logic [WIDTH-1:0] sampled
);

  // recessive while in reset, so a partition sees an idle bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= '1;
    end else begin
      sampled <= pins;
    end
  end

endmodule
