// Two-flop synchronizer for levels and Gray-coded pointers.
module wsb_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset on purpose, so that a reset of the receiving domain never disturbs the copy.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
