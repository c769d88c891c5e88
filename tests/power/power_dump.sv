// ------------------------------------------------------------------
// power_dump.sv   Testbench run with a wave dump of the chip
// ------------------------------------------------------------------

`timescale 1ns/1ps

module power_dump;

  chukar_tb bench ();

  // The dump opens at +dump_from_ns and runs to the end of the run;
  // the power script reads only the bench's window from it
  string dump_file;
  real   dump_from_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns))
        dump_from_ns = 0.0;
      #(dump_from_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
