// Reset synchronizer with a registered distribution stage
module usrx_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;
  logic dist_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
      dist_stage <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
      dist_stage <= sync_stage2;
    end
  end

  // In test mode the raw pin drives the domain so that scan controls every reset.
  assign rst_n_out = test_mode ? rst_n_in : dist_stage;

endmodule
