// Two-stage reset synchronizer, bypassed in test mode.
module bicm_rst_sync #(
  parameter bit ASYNC_ASSERT = 1  // 1: asserted at once, released on clk; 0: both on clk
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_in_n};
    end
  end

  // Scan controls the resets straight from the pin.
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
