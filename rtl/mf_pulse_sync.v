// Pulse catcher and synchronizer for an asynchronous alert. The catcher sets
// asynchronously, so an alert shorter than a clock period is never lost, and
// clears once the synchronizer has seen it and the alert has gone. The clear
// input also empties it during start-up, so a power-up value never counts.
module mf_pulse_sync (
  input  wire clk,
  input  wire clear,
  input  wire alert,
  output wire alert_sync
);

  reg  caught;
  wire seen;

  always @(posedge clk or posedge alert) begin
    if (alert)
      caught <= 1'b1;
    else if (seen || clear)
      caught <= 1'b0;
  end

  mf_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (caught),
    .sync_out (seen)
  );

  assign alert_sync = seen;

endmodule
