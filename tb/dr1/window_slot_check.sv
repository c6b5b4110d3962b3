// Window line writes against their group slot at each partition's ww_ ports
`timescale 1ns / 1ps

module window_slot_check #(
  parameter int GROUP_BITS = 10
) (
  input wire                  clk,
  input wire                  rst_n,
  input wire                  ww_slot,
  input wire [GROUP_BITS-1:0] ww_group,
  input wire                  ww_en,
  input wire [6:0]            ww_line
);

  // Deliberate fault
  // +dr1_fault expects each write one group late, so that every line write
  // must fail the assertion.
  logic [GROUP_BITS-1:0] fault_offset = '0;

  initial begin
    if ($test$plusargs("dr1_fault"))
      fault_offset = 1;
  end

  // The bus means nothing until the reset has reached the partition, so the
  // check is armed only once the reset has been low for four edges in a row.
  logic [2:0] low_edges = 3'd0;
  logic       armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      low_edges <= 3'd0;
    else if (low_edges != 3'd4)
      low_edges <= low_edges + 3'd1;
    if (low_edges == 3'd4)
      armed <= 1'b1;
  end

  // Group 8m+1 of line m, cut to the port's width. A block has at most 1024
  // groups, so mf_seq sees exactly 8m+1 and a bank sees 1 modulo 8.
  wire [GROUP_BITS-1:0] line_group = GROUP_BITS'({ww_line, 3'b001}) + fault_offset;
  wire                  skipped_slot = ww_slot && (ww_group[2:0] == 3'd1);

  // Every line write, and every window slot of a group 8m+1, must be a write
  // of line m in that group's slot, never a read
  line_write_slot: assert property (
    @(posedge clk) disable iff (!rst_n || !armed)
    (ww_en || skipped_slot) |-> (ww_slot && ww_en && (ww_group == line_group))
  ) else $error("DR-1 window slot %0b of group %0d, line write %0b of line %0d, expected the write in the slot of group %0d",
                $sampled(ww_slot), $sampled(ww_group), $sampled(ww_en), $sampled(ww_line), $sampled(line_group));

endmodule

// Every bank and the sequence partition
bind mf_bank window_slot_check #(
  .GROUP_BITS (3)
) u_window_slot_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .ww_slot  (ww_slot),
  .ww_group (ww_group),
  .ww_en    (ww_en),
  .ww_line  (ww_line)
);

bind mf_seq window_slot_check #(
  .GROUP_BITS (10)
) u_window_slot_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .ww_slot  (ww_slot),
  .ww_group (ww_group),
  .ww_en    (ww_en),
  .ww_line  (ww_line)
);
