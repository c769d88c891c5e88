// ------------------------------------------------------------------
// time_base_cone.sv   Added logic of one channel's time base
// ------------------------------------------------------------------

module time_base_cone (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        count_rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic        restart,
  input  logic        settled,
  input  logic        trigger,
  input  logic [8:0]  age,
  input  logic [7:0]  shape_k,
  input  logic [7:0]  shape_m,
  output logic [31:0] real_time,
  output logic [31:0] live_time
);

  // Decision of each sample, from the event builder's registers
  logic       sample_in;
  logic [8:0] rise_flat;
  logic [8:0] age_step;
  logic       count_real;
  logic       count_live;

  assign sample_in = valid & ~restart;
  assign rise_flat = {1'b0, shape_k} + {1'b0, shape_m};
  assign age_step = (age == '1) ? age : age + 9'd1;
  assign count_real = sample_in;
  assign count_live = sample_in & settled & ~trigger & (age_step >= rise_flat);

  // Counters into the core domain
  count_crossing u_real_time (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_real),
    .target_clk   (core_clk),
    .target_rst_n (read_rst_n),
    .count_rst_n  (count_rst_n),
    .clear        (clear),
    .count        (real_time)
  );

  count_crossing u_live_time (
    .source_clk   (adc_clk),
    .source_rst_n (adc_rst_n),
    .increment    (count_live),
    .target_clk   (core_clk),
    .target_rst_n (read_rst_n),
    .count_rst_n  (count_rst_n),
    .clear        (clear),
    .count        (live_time)
  );

endmodule
