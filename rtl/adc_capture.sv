// ------------------------------------------------------------------
// adc_capture.sv   DDR capture of one channel's ADC pads
// ------------------------------------------------------------------

module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  adc_data,
  input  logic        adc_or,
  output logic [13:0] sample,
  output logic        over_range
);

  logic [6:0] even_bits;

  // falling edge: bits 2j
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_bits <= '0;
    end else begin
      even_bits <= adc_data;
    end
  end

  // rising edge: bits 2j+1 complete the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      over_range <= 1'b0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        sample[2*j] <= even_bits[j];
        sample[2*j+1] <= adc_data[j];
      end
      over_range <= adc_or;
    end
  end

endmodule
