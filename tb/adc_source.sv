// ------------------------------------------------------------------
// adc_source.sv   Quad 14-bit DDR ADC driven from the stimulus
// ------------------------------------------------------------------

`timescale 1ns/1ps

module adc_source (
  output logic        adc_dco,
  output logic [27:0] adc_data,
  output logic [3:0]  adc_or
);

  import chukar_tb_pkg::*;
  import chukar_hosts_pkg::*;

  // DCO at exactly 50 MHz, rising edges at 7 ns + 20 ns * s as the stimulus counts them
  localparam realtime FIRST_RISE = 7ns;
  localparam realtime HALF       = 10ns;

  // Data change 2.5 ns after each DCO edge, inside the 1.0 to 4.5 ns window
  localparam realtime DATA_DELAY = 2.5ns;

  adc_stimulus stimulus;
  scoreboard   board;

  int current[4];
  bit current_over[4];

  initial begin
    foreach (current[c]) begin
      current[c] = 0;
      current_over[c] = 0;
    end
    adc_dco = 0;
    adc_data = '0;
    adc_or = '0;
    #(FIRST_RISE);
    forever begin
      adc_dco = 1;
      #(HALF);
      adc_dco = 0;
      #(HALF);
    end
  end

  // Sample complete: hand it to the model, then put out the even bits of the next one
  always @(posedge adc_dco) begin
    if (stimulus != null) begin
      if (board != null)
        for (int c = 0; c < 4; c++)
          board.sample(c, current[c], current_over[c]);
      stimulus.sample_index++;
      for (int c = 0; c < 4; c++)
        current[c] = stimulus.next_value(c, stimulus.sample_index, current_over[c]);
    end
    #(DATA_DELAY);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 7; j++)
        adc_data[7 * c + j] = current[c][2 * j];
  end

  // Odd bits and over-range for the rising edge
  always @(negedge adc_dco) begin
    #(DATA_DELAY);
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 7; j++)
        adc_data[7 * c + j] = current[c][2 * j + 1];
      adc_or[c] = current_over[c];
    end
  end

endmodule
