// ------------------------------------------------------------------
// reset_x_probe.sv   Unknown-value watch on bound control pins
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_probe #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""
) (
  input wire [WIDTH-1:0] pins
);

  bit reported = 0;

  initial
    reset_x_pkg::probes++;

  // Each probe reports its first unknown sample only
  always @(posedge reset_x_pkg::sample) begin
    if ($isunknown(pins) && !reported) begin
      reported = 1;
      reset_x_pkg::unknown++;
      $display("RESET-X unknown %m at %0t ns: %s = %b", $realtime, NAMES, pins);
    end
  end

endmodule
