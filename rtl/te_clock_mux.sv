module te_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  // test_mode is static in both modes, so no glitch-free switch is needed
  INVx2_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(func_clk),
    .A2(func_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y(clk)
  );

endmodule
