// Candidate FIFO between the hash lookup and the window slot
module mf_bank_fifo #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head
);

  // A group is pushed 6 cycles after its hash issue leaves the top and popped
  // 2 cycles after its window slot, which leaves with beat g+6, 5 slots later.
  // Groups g+1 to g+4 can therefore be in before g leaves, and no more.
  localparam DEPTH = 5;

  // Pointers are one-hot, so the head is a plain AND-OR of the entries
  reg  [DEPTH-1:0] write_pointer_q;
  reg  [DEPTH-1:0] read_pointer_q;
  reg  [WIDTH-1:0] head_data;
  wire [WIDTH-1:0] entry [0:DEPTH-1];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (push) begin
      write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      read_pointer_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (pop) begin
      read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
    end
  end

  // Entries, each behind its own clock gate
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data_q;

      mf_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & write_pointer_q[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= push_data;
      end

      assign entry[index] = data_q;
    end
  endgenerate

  always @(*) begin : select
    integer index_read;
    head_data = {WIDTH{1'b0}};
    for (index_read = 0; index_read < DEPTH; index_read = index_read + 1) begin
      head_data = head_data | ({WIDTH{read_pointer_q[index_read]}} & entry[index_read]);
    end
  end

  assign head = head_data;

endmodule
