// ------------------------------------------------------------------
// reset_x_pkg.sv   Shared sample strobe and probe counts
// ------------------------------------------------------------------

`timescale 1ns/1ps

package reset_x_pkg;

  bit sample;
  int probes;
  int unknown;

endpackage
