// ------------------------------------------------------------------
// reset_sync.sv   Asynchronous assert, synchronous release of a reset
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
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

  // No test-mode bypass: a reset path from the pin would leave every
  // register behind an untimed clear, and synthesis then gates no enable.
  // These flops stay out of the scan chains, so with rst_n held high the
  // output stays released through shift and capture.
  assign rst_n_sync = stage[1];

endmodule
