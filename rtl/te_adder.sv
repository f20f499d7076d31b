module te_adder #(
  parameter int WIDTH = 47
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Sklansky prefix carries. Position 0 holds the carry in and position k
  // holds bit k-1, so the final generate at position k is the carry into bit k.
  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [LEVELS:0][WIDTH:0] carry_generate;
  logic [LEVELS:0][WIDTH:0] carry_propagate;

  assign carry_generate[0] = {a & b, carry_in};
  assign carry_propagate[0] = {a ^ b, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      if (((position >> level) & 1) == 1) begin : g_combine
        localparam int LOWER = ((position >> level) << level) - 1;

        assign carry_generate[level+1][position] = carry_generate[level][position] | (carry_propagate[level][position] & carry_generate[level][LOWER]);
        assign carry_propagate[level+1][position] = carry_propagate[level][position] & carry_propagate[level][LOWER];
      end else begin : g_pass
        assign carry_generate[level+1][position] = carry_generate[level][position];
        assign carry_propagate[level+1][position] = carry_propagate[level][position];
      end
    end
  end

  assign sum = (a ^ b) ^ carry_generate[LEVELS][WIDTH-1:0];
  assign carry_out = carry_generate[LEVELS][WIDTH];

endmodule
