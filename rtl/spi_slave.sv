// ------------------------------------------------------------------
// spi_slave.sv   SPI mode 0 framing and word requests
// ------------------------------------------------------------------

module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_ready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_data
);

  import chukar_pkg::*;

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    WRITE_DATA,
    READ_DATA,
    IGNORE
  } phase_t;

  logic        frame_enable;
  logic        frame_rst_n;
  phase_t      phase;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [30:0] shift_out;
  logic [31:0] received;
  logic [15:0] word_address;
  logic        write_frame;
  logic        core_ready_sync;
  logic        core_ready_at_start;
  logic        acknowledge_sync;
  logic        fetch_issued;
  logic        field_end;
  logic        pending;
  logic        read_start;
  logic        read_next;
  logic        write_word;
  logic        issue;

  // Frame enable
  // rst_n low clears this latch and only spi_cs_n high after the release sets it again. A frame
  // that rst_n cuts therefore stays ignored to its end instead of decoding from its middle.
  // Synthesis must build it as a latch with reset and D tied high, because a plain latch with
  // D = rst_n races its own enable when rst_n rises during a frame.
  always_latch
    if (!rst_n)
      frame_enable = 1'b0;
    else if (spi_cs_n | test_mode)
      frame_enable = 1'b1;

  // SCK stops between frames, so the framing reset is released by the fall of spi_cs_n and not
  // through a synchronizer. In test mode the latch is open and rst_n alone controls the reset.
  assign frame_rst_n = frame_enable & (~spi_cs_n | test_mode);

  // Synchronizers
  synchronizer #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk   (spi_sck),
    .rst_n (frame_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  synchronizer #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // Field decode
  assign received = {shift_in, spi_mosi};

  always_comb
    case (phase)
      COMMAND:    field_end = (bit_count == 5'd7);
      ADDRESS:    field_end = (bit_count == 5'd15);
      DUMMY:      field_end = (bit_count == 5'd7);
      WRITE_DATA: field_end = (bit_count == 5'd31);
      READ_DATA:  field_end = (bit_count == 5'd31);
      default:    field_end = 1'b0;
    endcase

  assign pending    = request_toggle ^ acknowledge_sync;
  assign read_start = (phase == ADDRESS) & field_end & ~write_frame;
  assign read_next  = ((phase == DUMMY) | (phase == READ_DATA)) & field_end;
  assign write_word = (phase == WRITE_DATA) & field_end;
  assign issue      = (read_start | read_next | write_word) & ~pending;

  // Phase
  always_ff @(posedge spi_sck or negedge frame_rst_n)
    if (!frame_rst_n)
      phase <= COMMAND;
    else if (field_end)
      case (phase)
        COMMAND:
          if (core_ready_at_start & ((received[7:0] == SPI_WRITE) | (received[7:0] == SPI_READ)))
            phase <= ADDRESS;
          else
            phase <= IGNORE;
        ADDRESS:
          phase <= write_frame ? WRITE_DATA : DUMMY;
        DUMMY:
          phase <= READ_DATA;
        default:
          phase <= phase;
      endcase

  always_ff @(posedge spi_sck or negedge frame_rst_n)
    if (!frame_rst_n)
      bit_count <= '0;
    else if (field_end)
      bit_count <= '0;
    else if (phase != IGNORE)
      bit_count <= bit_count + 5'd1;

  // Core reset state at the first edge of the frame
  always_ff @(posedge spi_sck or negedge frame_rst_n)
    if (!frame_rst_n)
      core_ready_at_start <= 1'b0;
    else if ((phase == COMMAND) & (bit_count == 5'd2))
      core_ready_at_start <= core_ready_sync;

  always_ff @(posedge spi_sck or negedge frame_rst_n)
    if (!frame_rst_n)
      write_frame <= 1'b0;
    else if ((phase == COMMAND) & field_end)
      write_frame <= (received[7:0] == SPI_WRITE);

  // Receive shift and word address
  // Neither is read before it is loaded in the frame, so both stay off the framing reset, which
  // must reach every flop it holds within the recovery time before the first rising edge.
  always_ff @(posedge spi_sck)
    if ((phase == COMMAND) | (phase == ADDRESS) | (phase == WRITE_DATA))
      shift_in <= received[30:0];

  // spi_mosi arrives late in the period, so the read address is incremented in the dummy byte
  always_ff @(posedge spi_sck)
    if ((phase == ADDRESS) & field_end)
      word_address <= received[15:0];
    else if (((phase == DUMMY) & (bit_count == 5'd0)) | read_next | write_word)
      word_address <= word_address + 16'd1;

  // Transmit shift
  // A word whose fetch has not come back when its first bit is due is sent as 0.
  always_ff @(posedge spi_sck or negedge frame_rst_n)
    if (!frame_rst_n)
      fetch_issued <= 1'b0;
    else if (read_start | read_next)
      fetch_issued <= ~pending;

  // Only spi_miso needs the framing reset, because the shift register is loaded before it shifts
  always_ff @(posedge spi_sck or negedge frame_rst_n)
    if (!frame_rst_n)
      spi_miso <= 1'b0;
    else if (read_next)
      spi_miso <= fetch_issued & ~pending & acknowledge_data[31];
    else if (phase == READ_DATA)
      spi_miso <= shift_out[30];

  always_ff @(posedge spi_sck)
    if (read_next)
      shift_out <= (fetch_issued & ~pending) ? acknowledge_data[30:0] : '0;
    else if (phase == READ_DATA)
      shift_out <= {shift_out[29:0], 1'b0};

  // Word request, held for the core side
  // These registers survive the end of a frame because the core samples them after the toggle.
  always_ff @(posedge spi_sck or negedge rst_n)
    if (!rst_n)
      request_toggle <= 1'b0;
    else if (issue)
      request_toggle <= ~request_toggle;

  always_ff @(posedge spi_sck or negedge rst_n)
    if (!rst_n)
      request_write <= 1'b0;
    else if (issue)
      request_write <= write_word;

  always_ff @(posedge spi_sck)
    if (issue)
      request_address <= read_start ? received[15:0] : word_address;

  always_ff @(posedge spi_sck)
    if (issue & write_word)
      request_data <= received;

endmodule
