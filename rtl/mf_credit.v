// Input credit counter and the registered s_axis_tready
module mf_credit (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       started,
  input  wire       droop_sync,
  input  wire       accept,
  input  wire       hold,
  input  wire [1:0] cr_count,
  output reg        ready
);

  localparam CREDITS = 5'd24;

  reg [1:0] returned;
  reg [4:0] credits;

  // The beat taken in this cycle arrives late from the port, so both
  // outcomes are formed first and the beat only selects one.
  wire [4:0] credits_before = credits + {3'd0, returned};
  wire       credit_left = accept ? (credits_before > 5'd1) : (credits_before != 5'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      returned <= 2'd0;
      credits <= CREDITS;
      ready <= 1'b0;
    end else begin
      returned <= cr_count;
      credits <= credits_before - {4'd0, accept};
      ready <= started & !droop_sync & !hold & credit_left;
    end
  end

endmodule
