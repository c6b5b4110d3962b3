// Two-entry buffer indexed by group parity, each entry behind a clock gate
module mf_bank_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             load,
  input  wire             load_index,
  input  wire [WIDTH-1:0] load_data,
  input  wire             read_index,
  output wire [WIDTH-1:0] read_data
);

  wire [WIDTH-1:0] entry [0:1];

  genvar index;
  generate
    for (index = 0; index < 2; index = index + 1) begin : gen_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data_q;

      mf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load & (load_index == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= load_data;
      end

      assign entry[index] = data_q;
    end
  endgenerate

  assign read_data = entry[read_index];

endmodule
