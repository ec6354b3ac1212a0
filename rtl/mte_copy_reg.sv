// Register copy

// Each copy is its own instance so that synthesis keeps it apart from equal
// registers in the same module and placement can put it beside its loads.
module mte_copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= next;
  end

  assign value = value_q;

endmodule
