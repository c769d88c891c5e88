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

  logic        frame_started;
  logic        frame_cut;
  logic        start_rst_n;
  logic        frame_ignore;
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

  // Frame start and cut
  // A frame that rst_n cuts stays ignored to its end, so its remaining bits can never decode as
  // a command. frame_cut is set while rst_n is low and cleared only by the first rising edge of
  // a frame, which frame_started marks; frame_started is cleared by spi_cs_n alone.
  always_ff @(posedge spi_sck or negedge start_rst_n)
    if (!start_rst_n)
      frame_started <= 1'b0;
    else
      frame_started <= 1'b1;

  always_ff @(posedge spi_sck or negedge rst_n)
    if (!rst_n)
      frame_cut <= 1'b1;
    else if (!frame_started)
      frame_cut <= 1'b0;

  assign start_rst_n  = ~spi_cs_n | test_mode;
  assign frame_ignore = frame_cut & frame_started;

  // SCK stops between frames, so the framing reset is released by the fall of spi_cs_n and not
  // through a synchronizer
  assign frame_rst_n = rst_n & start_rst_n;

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
    else if (frame_ignore)
      phase <= IGNORE;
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
