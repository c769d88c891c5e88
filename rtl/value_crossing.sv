// ------------------------------------------------------------------
// value_crossing.sv   Word copied across clock domains by handshake
// ------------------------------------------------------------------

module value_crossing #(
  parameter int WIDTH = 24
) (
  // Source side
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_value,

  // Target side
  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_value
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;

  // Source: hold a new copy once the last one was taken
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      held <= '0;
      request <= 1'b0;
    end else if (acknowledge_seen == request) begin
      held <= source_value;
      request <= ~request;
    end
  end

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Target: take the copy while it is held steady
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_value <= '0;
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      target_value <= held;
      acknowledge <= request_seen;
    end
  end

endmodule
