// Three repeat window copies and the control that holds a window slot's data
// until the compare of its group. The window slot of group g+1 can come
// before the compare of g, so one group waits in the aligned registers and
// the next in the macro outputs. A group is moved into the aligned registers
// once they are empty or their group is compared in this cycle. A window
// slot that writes a line counts as a slot too, since its group has no
// candidates and its stale data is never used.
module mf_seq_window (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire         slot,
  input  wire [9:0]   group,
  input  wire         write,
  input  wire [6:0]   line,
  input  wire [255:0] data,
  input  wire [35:0]  offsets,
  input  wire         compare,
  output wire [839:0] window,
  output wire [35:0]  window_offsets,
  output wire [5:0]   window_keep,
  output wire [11:0]  window_positions
);

  // Slot control
  reg  read_waiting;
  reg  aligned_waiting;
  wire transfer;

  assign transfer = read_waiting && (!aligned_waiting || compare);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      aligned_waiting <= 1'b0;
    end else begin
      read_waiting <= slot || (read_waiting && !transfer);
      aligned_waiting <= transfer || (aligned_waiting && !compare);
    end
  end

  // Copies, one for each repeat offset
  genvar copy;
  generate
    for (copy = 0; copy < 3; copy = copy + 1) begin : g_copy
      mf_seq_copy u_copy (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .slot             (slot),
        .group            (group),
        .write            (write),
        .line             (line),
        .data             (data),
        .offset           (offsets[12*copy +: 12]),
        .transfer         (transfer),
        .window           (window[280*copy +: 280]),
        .window_offset    (window_offsets[12*copy +: 12]),
        .window_keep      (window_keep[2*copy +: 2]),
        .window_positions (window_positions[4*copy +: 4])
      );
    end
  endgenerate

endmodule
