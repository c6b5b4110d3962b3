// Window macro wrapper: 64 lines of 32 bytes, one read or one write a cycle
module mf_sram_64x256 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  // The macro draws most of its power at every clock edge, so its clock
  // stops in cycles without an access. The read data holds either way. The
  // macros are outside the scan chains, so the gate has no test enable.
  wire macro_clk;

  mf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
