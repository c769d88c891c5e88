// ------------------------------------------------------------------
// reset_sync.sv   Asynchronous assert, synchronous release of a reset
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : stage[1];

endmodule
