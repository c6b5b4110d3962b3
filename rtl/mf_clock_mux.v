// Clock mux wrapper, built from kit cells so that case analysis on the select
// cuts the unused leg cleanly and the generated clock has a fixed pin
module mf_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  wire select_func;
  wire muxed;

  INVx1_ASAP7_75t_R u_select_inv (
    .A  (select_test),
    .Y  (select_func)
  );

  AO22x2_ASAP7_75t_R u_clk_ao (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (muxed)
  );

  BUFx4_ASAP7_75t_R u_clk_buf (
    .A  (muxed),
    .Y  (clk_out)
  );

endmodule
