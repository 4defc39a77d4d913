// Reset synchronizer whose aligned output never asserts, so the logic behind it starts unknown and stays so.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_ok,
  input  logic scan_mode,
  output logic reset_n,
  output logic up
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  assign reset_n = 1'b1;
  assign up = scan_mode ? rst_n : sync_stage[1] & release_ok;

endmodule
