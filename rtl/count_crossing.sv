// ------------------------------------------------------------------
// count_crossing.sv   Event counter carried across clock domains
// ------------------------------------------------------------------

module count_crossing (
  // Source side
  input  logic        source_clk,
  input  logic        source_rst_n,
  input  logic        increment,

  // Target side
  input  logic        target_clk,
  input  logic        target_rst_n,
  input  logic        count_rst_n,
  input  logic        clear,
  output logic [31:0] count
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Source: four-bit Gray counter, one step a cycle at most
  // ------------------------------------------------------------------

  logic [3:0] source_gray;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_gray <= '0;
    end else if (increment) begin
      source_gray <= to_gray(from_gray(source_gray) + 4'd1);
    end
  end

  // ------------------------------------------------------------------
  // Target: add the steps seen since the last cycle
  // ------------------------------------------------------------------

  // The tracking registers reset together with the source counter, while
  // the count itself is kept over a channel reset.
  logic [3:0] target_gray;
  logic [3:0] target_value;
  logic [3:0] target_last;
  logic [3:0] step;

  synchronizer #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_gray_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (source_gray),
    .q     (target_gray)
  );

  assign target_value = from_gray(target_gray);

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_last <= '0;
      step <= '0;
    end else begin
      target_last <= target_value;
      step <= target_value - target_last;
    end
  end

  always_ff @(posedge target_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (step != 4'd0) begin
      count <= count + {28'd0, step};
    end
  end

endmodule
