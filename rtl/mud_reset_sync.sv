// Reset synchronizer with asynchronous assertion and synchronous release.
module mud_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Test mode passes the port reset straight through to keep it controllable during scan.
  assign rst_n = test_mode ? rst_port_n : sync_stage2;

endmodule
