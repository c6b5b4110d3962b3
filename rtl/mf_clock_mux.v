// Clock mux wrapper: select is static in each mode, so a plain mux serves
module mf_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  wire muxed;

  assign muxed = select_test ? clk_test : clk_func;

  // Named buffer: the generated clock is defined on its output pin
  BUFx4_ASAP7_75t_R u_clk_buf (
    .A (muxed),
    .Y (clk_out)
  );

endmodule
