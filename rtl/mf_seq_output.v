// Output buffer of 24 beats and credit return. The output register is the
// buffer's head and 23 entries queue behind it. A beat bypasses the queue
// when it is empty. The credits that the top holds never let more than 24
// beats be held from E4 to the handshake, so the buffer cannot overflow.
module mf_seq_output (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        beat_valid,
  input  wire [68:0] beat,
  input  wire        credit,
  output wire [1:0]  cr_count,
  output reg         m_seq_valid,
  input  wire        m_seq_ready,
  output wire [31:0] m_seq_lit_data,
  output wire [2:0]  m_seq_lit_count,
  output wire        m_seq_rec_valid,
  output wire [39:0] m_seq_rec,
  output wire        m_seq_last
);

  localparam ENTRIES = 23;

  // m_seq_ready is the one input used without an edge register, since the
  // output register must know at this edge whether its beat has left. It
  // arrives late, so every register that it controls picks between two
  // values prepared without it.
  wire advance;
  wire empty;
  wire load;

  assign advance = !m_seq_valid || m_seq_ready;
  assign load = advance && (!empty || beat_valid);

  // Queue pointers, one-hot. Every beat is written at the write pointer,
  // also one that bypasses the queue, and the read pointer then moves past
  // it, so the write side does not depend on the ready.
  reg  [ENTRIES-1:0] write_pointer;
  reg  [ENTRIES-1:0] read_pointer;
  reg  [4:0]         used;
  wire [4:0]         used_hold;
  wire [4:0]         used_advance;

  assign empty = used == 5'd0;
  assign used_hold = used + {4'd0, beat_valid};
  assign used_advance = empty ? 5'd0 : used - {4'd0, !beat_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
      used <= 5'd0;
    end else begin
      if (beat_valid)
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      if (load)
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      used <= advance ? used_advance : used_hold;
    end
  end

  // Queue entries
  wire [69*ENTRIES-1:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire        entry_clk;
      reg  [68:0] stored;

      mf_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && write_pointer[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= beat;
      end

      assign entries[69*entry +: 69] = stored;
    end
  endgenerate

  // Head of the queue
  reg [68:0] head;
  integer    index;

  always @(*) begin
    head = 69'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      head = head | ({69{read_pointer[index]}} & entries[69*index +: 69]);
    end
  end

  // Output register. The data bits sit behind a clock gate so that the
  // late ready reaches one gate, and only the flags are reset, so no control
  // output is unknown after reset.
  wire [68:0] next_beat;
  wire        out_clk;
  reg  [4:0]  out_flags;
  reg  [63:0] out_data;

  assign next_beat = empty ? beat : head;

  always @(posedge clk) begin
    if (!rst_n)
      m_seq_valid <= 1'b0;
    else if (advance)
      m_seq_valid <= !empty || beat_valid;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_flags <= 5'd0;
    else if (load)
      out_flags <= next_beat[68:64];
  end

  mf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= next_beat[63:0];
  end

  assign m_seq_last = out_flags[4];
  assign m_seq_rec_valid = out_flags[3];
  assign m_seq_lit_count = out_flags[2:0];
  assign m_seq_lit_data = out_data[63:32];
  assign m_seq_rec = {1'b0, out_data[31:19], 7'd0, out_data[18:0]};

  // Credits: a group that ended E4 without a beat, and a beat that left
  reg [1:0] credits;

  always @(posedge clk) begin
    if (!rst_n)
      credits <= 2'd0;
    else
      credits <= {1'b0, credit} + {1'b0, m_seq_valid && m_seq_ready};
  end

  assign cr_count = credits;

endmodule
