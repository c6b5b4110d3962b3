// One repeat window copy: line macros, read address and field alignment.
// A window slot reads lines L and L+1 around byte 4g - offset, or writes one
// line. The field of 35 bytes from that byte is rotated out of the two macro
// words and loaded into the aligned registers when the slot control
// transfers it, which can be several cycles after the read because the macros
// hold their output until the next read. A macro is read again only when
// its line differs from the one it last read or that line was written since,
// because its output still holds that line otherwise.
module mf_seq_copy (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire         slot,
  input  wire [9:0]   group,
  input  wire         write,
  input  wire [6:0]   line,
  input  wire [255:0] data,
  input  wire [11:0]  offset,
  input  wire         transfer,
  output reg  [279:0] window,
  output reg  [11:0]  window_offset,
  output reg  [1:0]   window_keep,
  output reg  [3:0]   window_positions
);

  // Field start 4g - offset, and the line after its line
  wire [12:0] start;
  wire [9:0]  group_next_line;
  wire [11:0] start_next_line;

  assign start = {1'b0, group, 2'b00} - {1'b0, offset};
  assign group_next_line = group + 10'd8;
  assign start_next_line = {group_next_line, 2'b00} - offset;

  // Positions with a candidate
  wire       skipped;
  wire [3:0] positions;

  assign skipped = group[2:0] == 3'd1;
  assign positions[0] = !skipped && !start[12];
  assign positions[1] = !skipped && (!start[12] || &start[11:0]);
  assign positions[2] = !skipped && (!start[12] || &start[11:1]);
  assign positions[3] = !skipped && (!start[12] || (&start[11:2] && |start[1:0]));

  // Line macros
  wire         even_enable;
  wire         odd_enable;
  wire [5:0]   even_address;
  wire [5:0]   odd_address;
  wire [255:0] even_data;
  wire [255:0] odd_data;

  assign even_address = write ? line[6:1] : start_next_line[11:6];
  assign odd_address = write ? line[6:1] : start[11:6];

  // Read reuse: the line that each macro's output holds, and whether it is
  // still the line in the macro
  wire       even_access;
  wire       odd_access;
  reg        even_held;
  reg        odd_held;
  reg  [5:0] even_held_address;
  reg  [5:0] odd_held_address;

  assign even_access = slot && !scan_mode && (!write || !line[0]);
  assign odd_access = slot && !scan_mode && (!write || line[0]);
  assign even_enable = even_access && (write || !even_held || even_address != even_held_address);
  assign odd_enable = odd_access && (write || !odd_held || odd_address != odd_held_address);

  always @(posedge clk) begin
    if (!rst_n) begin
      even_held <= 1'b0;
      odd_held <= 1'b0;
    end else begin
      if (even_enable)
        even_held <= !write || (even_held && even_address != even_held_address);
      if (odd_enable)
        odd_held <= !write || (odd_held && odd_address != odd_held_address);
    end
  end

  always @(posedge clk) begin
    if (even_enable && !write)
      even_held_address <= even_address;
    if (odd_enable && !write)
      odd_held_address <= odd_address;
  end

  mf_sram_64x256 u_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (write),
    .address    (even_address),
    .write_data (data),
    .read_data  (even_data)
  );

  mf_sram_64x256 u_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (write),
    .address    (odd_address),
    .write_data (data),
    .read_data  (odd_data)
  );

  // Slot registers
  wire        slot_clk;
  reg  [11:0] slot_offset;
  reg  [5:0]  slot_rotate;
  reg  [3:0]  slot_positions;

  mf_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot_offset <= offset;
    slot_rotate <= start[5:0];
    slot_positions <= positions;
  end

  // Alignment: the two words form a 64-byte ring in which the field starts
  // at byte (4g - offset) mod 64, whichever macro holds line L
  wire [511:0] rotate_in;
  wire [511:0] rotate_32;
  wire [511:0] rotate_16;
  wire [511:0] rotate_8;
  wire [511:0] rotate_4;
  wire [511:0] rotate_2;
  wire [279:0] aligned;

  assign rotate_in = {odd_data, even_data};
  assign rotate_32 = slot_rotate[5] ? {rotate_in[255:0], rotate_in[511:256]} : rotate_in;
  assign rotate_16 = slot_rotate[4] ? {rotate_32[127:0], rotate_32[511:128]} : rotate_32;
  assign rotate_8 = slot_rotate[3] ? {rotate_16[63:0], rotate_16[511:64]} : rotate_16;
  assign rotate_4 = slot_rotate[2] ? {rotate_8[31:0], rotate_8[511:32]} : rotate_8;
  assign rotate_2 = slot_rotate[1] ? {rotate_4[15:0], rotate_4[511:16]} : rotate_4;
  assign aligned = slot_rotate[0] ? rotate_2[287:8] : rotate_2[279:0];

  // Aligned registers
  wire transfer_clk;

  mf_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // Bytes 33 and 34 of the field lie past line L+1 when it starts at byte
  // 31 or 30 of line L
  always @(posedge transfer_clk) begin
    window <= aligned;
    window_offset <= slot_offset;
    window_keep[0] <= slot_rotate[4:0] != 5'd31;
    window_keep[1] <= slot_rotate[4:0] < 5'd30;
    window_positions <= slot_positions;
  end

endmodule
