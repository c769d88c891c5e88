// ------------------------------------------------------------------
// jtag_tap.sv   IEEE 1149.1 TAP with memory BIST access
// ------------------------------------------------------------------

module jtag_tap
  import chukar_pkg::BIST_ENGINES;
#(
  parameter logic [31:0] IDCODE = chukar_pkg::JTAG_IDCODE
) (
  input  logic                    jtag_tck,
  input  logic                    jtag_trst_n,
  input  logic                    jtag_tms,
  input  logic                    jtag_tdi,
  output logic                    jtag_tdo,
  output logic                    jtag_tdo_enable,
  output logic                    bist_run,
  input  logic [BIST_ENGINES-1:0] bist_done,
  input  logic [BIST_ENGINES-1:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Instruction codes
  localparam logic [3:0] INSTRUCTION_IDCODE     = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STAT = 4'b1001;

  localparam int STATUS_BITS = 2 * BIST_ENGINES;

  tap_state_t             state;
  tap_state_t             state_next;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [31:0]            data_shift;
  logic [STATUS_BITS-1:0] bist_status;

  // Engine status
  synchronizer #(.WIDTH(STATUS_BITS), .STAGES(2)) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({bist_fail, bist_done}),
    .q     (bist_status)
  );

  // State machine
  always_comb
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase

  always_ff @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;

  // Instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n)
      instruction_shift <= '0;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};

  always_ff @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;

  // Data registers share one shift register, entered at the bit of the selected length
  always_ff @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n)
      data_shift <= '0;
    else if (state == CAPTURE_DR)
      case (instruction)
        INSTRUCTION_IDCODE:     data_shift <= IDCODE;
        INSTRUCTION_MBIST_CTRL: data_shift <= {31'h00000000, bist_run};
        INSTRUCTION_MBIST_STAT: data_shift <= {{(32-STATUS_BITS){1'b0}}, bist_status};
        default:                data_shift <= '0;
      endcase
    else if (state == SHIFT_DR)
      case (instruction)
        INSTRUCTION_IDCODE:     data_shift <= {jtag_tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_STAT: data_shift[STATUS_BITS-1:0] <= {jtag_tdi, data_shift[STATUS_BITS-1:1]};
        default:                data_shift[0] <= jtag_tdi;
      endcase

  // BIST run level, ended by a TAP reset
  always_ff @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n)
      bist_run <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_run <= 1'b0;
    else if ((state == UPDATE_DR) & (instruction == INSTRUCTION_MBIST_CTRL))
      bist_run <= data_shift[0];

  // Test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n) begin
      jtag_tdo        <= 1'b0;
      jtag_tdo_enable <= 1'b0;
    end else begin
      jtag_tdo        <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      jtag_tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end

endmodule
