// ------------------------------------------------------------------
// scan_flush_tb.sv   Random pattern shifted through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;

  // Shift clock of 40 ns on core_clk, with the tester's timing of the
  // shift constraints: scan_out is strobed 10 ns before the rising edge,
  // and scan_in changes 12 ns after the falling edge, so a falling-edge
  // flop at a chain head takes its bit one whole cycle later.
  logic             core_clk = 0;
  logic             rst_n = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [27:0]      adc_data;
  wire  [CHAINS-1:0] scan_out;

  assign adc_data[CHAINS-1:0] = scan_in;
  assign adc_data[19:CHAINS] = '0;
  assign scan_out = adc_data[27:20];

  chukar dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .acq_gate    (1'b0),
    .test_mode   (1'b1),
    .adc_dco     (1'b0),
    .adc_data_in (adc_data[19:0]),
    .adc_data_io (adc_data[27:20]),
    .adc_or      (4'b0001),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (),
    .jtag_trst_n (1'b0)
  );

  always #20 core_clk = ~core_clk;

  // Shift positions from scan_in to scan_out of each chain, from +delay_N
  int delay [CHAINS];
  int cycles;
  int errors;
  int checked [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("delay_%0d=%%d", c), delay[c])) begin
        $display("FLUSH FAIL: no +delay_%0d", c);
        $finish;
      end
      cycles = delay[c] > cycles ? delay[c] : cycles;
    end
    cycles += 200;

    // Reset, then the synchronizers release it before the first shift
    repeat (4)
      @(posedge core_clk);
    rst_n = 1;
    repeat (8)
      @(posedge core_clk);

    for (int k = 0; k < cycles; k++) begin
      @(posedge core_clk);
      #30;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= delay[c]) begin
          checked[c]++;
          if (scan_out[c] !== pattern[c][k - delay[c]]) begin
            if (errors < 20)
              $display("FLUSH chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c], pattern[c][k - delay[c]]);
            errors++;
          end
        end
      end
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][k];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("FLUSH chain %0d: %0d shift positions, %0d bits compared", c, delay[c], checked[c]);
    if (errors)
      $display("FLUSH FAIL: %0d mismatches", errors);
    else
      $display("FLUSH PASS");
    $finish;
  end

endmodule
