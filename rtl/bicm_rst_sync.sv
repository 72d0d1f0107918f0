// Reset synchronizer giving an asynchronously and a synchronously asserted copy of one pin, bypassed in test mode.
module bicm_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,  // asserted at once, released on clk
  output logic rst_sync_n    // asserted and released on clk
);

  // STAGES
  // Only the first stage samples the pin, so both copies leave reset at the same edge
  // wherever the pin's rise falls. The asynchronous copy's stage is cleared by the pin and
  // otherwise follows the first stage, as the synchronous copy's stage does.
  logic capture;
  logic release_sync;
  logic release_async;

  always_ff @(posedge clk) begin
    capture <= rst_in_n;
    release_sync <= capture;
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_async <= 1'b0;
    end else begin
      release_async <= capture;
    end
  end

  // Scan controls the resets straight from the pin.
  assign rst_async_n = test_mode ? rst_in_n : release_async;
  assign rst_sync_n = test_mode ? rst_in_n : release_sync;

endmodule
