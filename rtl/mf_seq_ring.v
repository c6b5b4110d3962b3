// Offset history left by each of the last eight groups, read by window slots
module mf_seq_ring (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write,
  input  wire [2:0]  write_index,
  input  wire [35:0] write_history,
  input  wire [9:0]  read_group,
  output wire [35:0] read_history
);

  wire [287:0] entries;
  wire [2:0]   read_index;
  wire         read_start;

  // Entries
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire       entry_clk;
      reg [35:0] history;

      mf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_index == index),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        history <= write_history;
      end

      assign entries[36*index +: 36] = history;
    end
  endgenerate

  // Group g tests the history of group g-5, and groups 0 to 4 test 1, 4, 8
  assign read_index = read_group[2:0] + 3'd3;
  assign read_start = read_group < 10'd5;
  assign read_history = read_start ? {12'd8, 12'd4, 12'd1} : entries[36*read_index +: 36];

endmodule
