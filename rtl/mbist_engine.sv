// ------------------------------------------------------------------
// mbist_engine.sv   March C- test engine for wrapped macros
// ------------------------------------------------------------------

module mbist_engine #(
  parameter int ADDR_BITS = 9,
  parameter int MACROS    = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  output logic                 bist_enable,
  output logic                 bist_write,
  output logic                 bist_read,
  output logic                 bist_value,
  output logic [ADDR_BITS-1:0] bist_addr,
  input  logic [MACROS-1:0]    ones,
  input  logic [MACROS-1:0]    zeros,
  output logic                 done,
  output logic                 fail
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    MARCH,
    GAP,
    FINISH,
    HOLD
  } state_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  // The first access waits eight cycles after run is seen, because the root
  // gates of the macros open from their own synchronizers of the same level,
  // which may resolve a cycle or two later than this one.
  localparam logic [ADDR_BITS-1:0] START_WAIT = ADDR_BITS'(7);

  state_t                 state;
  logic                   run_sync;
  logic [2:0]             element;
  logic                   descending;
  logic                   next_descending;
  logic                   has_read;
  logic                   has_write;
  logic                   last_of_element;
  logic [ADDR_BITS-1:0]   next_addr;
  logic                   check_read;
  logic                   check_value;
  logic                   compare_read;
  logic                   compare_value;
  logic                   mismatch;

  // Run level from the TAP
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  // March C- elements
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
  //   3 down (r0,w1)   4 down (r1,w0)   5 up (r0)
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign has_read        = (element != 3'd0);
  assign has_write       = (element != 3'd5);
  assign last_of_element = descending ? (bist_addr == '0) : (bist_addr == LAST_ADDR);
  assign next_addr       = descending ? bist_addr - 1'b1 : bist_addr + 1'b1;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      bist_enable <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_value  <= 1'b0;
      bist_addr   <= '0;
      done        <= 1'b0;
    end else if (!run_sync) begin
      state       <= IDLE;
      element     <= '0;
      bist_enable <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_value  <= 1'b0;
      bist_addr   <= '0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          bist_enable <= 1'b1;
          state       <= START;
        end

        START: begin
          if (bist_addr == START_WAIT) begin
            bist_addr  <= '0;
            bist_write <= 1'b1;
            bist_value <= 1'b0;
            state      <= MARCH;
          end else begin
            bist_addr <= bist_addr + 1'b1;
          end
        end

        MARCH: begin
          if (bist_read && has_write) begin
            bist_read  <= 1'b0;
            bist_write <= 1'b1;
            bist_value <= !bist_value;
          end else if (last_of_element) begin
            bist_read  <= 1'b0;
            bist_write <= 1'b0;
            state      <= (element == 3'd5) ? FINISH : GAP;
          end else begin
            bist_addr  <= next_addr;
            bist_read  <= has_read;
            bist_write <= !has_read;
            bist_value <= has_read && !element[0];
          end
        end

        GAP: begin
          element    <= element + 1'b1;
          bist_addr  <= next_descending ? LAST_ADDR : '0;
          bist_read  <= 1'b1;
          bist_value <= element[0];
          state      <= MARCH;
        end

        FINISH: begin
          if (!check_read && !compare_read) begin
            done  <= 1'b1;
            state <= HOLD;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Compare two cycles after the read leaves, when the wrapper register holds its data
  assign mismatch = compare_value ? !(&ones) : !(&zeros);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read    <= 1'b0;
      check_value   <= 1'b0;
      compare_read  <= 1'b0;
      compare_value <= 1'b0;
      fail          <= 1'b0;
    end else begin
      check_read    <= bist_read && run_sync;
      check_value   <= bist_value;
      compare_read  <= check_read && run_sync;
      compare_value <= check_value;
      if (!run_sync) begin
        fail <= 1'b0;
      end else if (compare_read && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
