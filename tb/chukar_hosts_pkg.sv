// ------------------------------------------------------------------
// chukar_hosts_pkg.sv   ADC stimulus, SPI master and JTAG master
// ------------------------------------------------------------------

`timescale 1ns/1ps

package chukar_hosts_pkg;

  import chukar_tb_pkg::*;

  // ------------------------------------------------------------------
  // ADC stimulus: per channel a base level, a staircase of steps and optional noise
  // ------------------------------------------------------------------

  typedef struct {
    longint sample;
    int     height;
  } step_t;

  class adc_stimulus;
    virtual chip_pins pins;

    // DCO rising edges at 7 ns + 20 ns * s; sample s is complete at edge s
    realtime first_rise = 7ns;
    realtime dco_period = 20ns;

    // Sample completed at the last rising edge
    longint sample_index;

    int     base_level[4];
    int     stair_level[4];
    int     planned_level[4];
    longint last_planned[4];
    int     noise_amplitude[4];
    logic [15:0] noise_state[4];
    int     over_range_samples[4];
    step_t  steps[4][$];

    function new(virtual chip_pins pins);
      this.pins = pins;
      sample_index = 0;
      foreach (base_level[c]) begin
        base_level[c] = 0;
        stair_level[c] = 0;
        planned_level[c] = 0;
        last_planned[c] = 0;
        noise_amplitude[c] = 0;
        noise_state[c] = 16'hACE1 + 16'(c);
        over_range_samples[c] = 0;
      end
    endfunction

    function realtime sample_time(longint sample);
      return first_rise + dco_period * sample;
    endfunction

    // First sample completed at or after a time
    function longint sample_at(realtime when);
      longint sample;
      if (when <= first_rise)
        return 0;
      sample = longint'((when - first_rise) / dco_period);
      if (sample_time(sample) < when)
        sample++;
      return sample;
    endfunction

    // Earliest sample whose value is not yet on the pads
    function longint next_free_sample();
      return sample_index + 2;
    endfunction

    function void set_base(int channel, int level);
      base_level[channel] = level;
    endfunction

    function void add_step(int channel, longint sample, int height);
      step_t entry;
      if (sample < next_free_sample())
        fail($sformatf("stimulus: step on channel %0d at sample %0d is in the past", channel, sample));
      if (sample < last_planned[channel])
        fail($sformatf("stimulus: steps on channel %0d out of order", channel));
      entry.sample = sample;
      entry.height = height;
      steps[channel].push_back(entry);
      last_planned[channel] = sample;
      planned_level[channel] += height;
    endfunction

    // Preamplifier reset back to the base level
    function void add_reset(int channel, longint sample);
      if (planned_level[channel] != 0)
        add_step(channel, sample, -planned_level[channel]);
    endfunction

    // Pulses of cycling heights; a preamplifier reset goes reset_lead samples ahead of any
    // pulse that would leave the range below ceiling
    function void add_pulse_train(int channel, longint first, int period, int count, int heights[$],
                                  int ceiling, int reset_lead);
      for (int i = 0; i < count; i++) begin
        int height;
        longint sample;
        height = heights[i % heights.size()];
        sample = first + longint'(i) * period;
        if (base_level[channel] + noise_amplitude[channel] + planned_level[channel] + height > ceiling)
          add_reset(channel, sample - reset_lead);
        add_step(channel, sample, height);
      end
    endfunction

    function void set_over_range(int channel, int samples);
      over_range_samples[channel] = samples;
    endfunction

    function bit stimulus_done();
      foreach (steps[c])
        if (steps[c].size() != 0)
          return 0;
      return 1;
    endfunction

    // Value and over-range bit of the next sample of a channel
    function int next_value(int channel, longint sample, output bit over);
      int value;
      while (steps[channel].size() != 0 && steps[channel][0].sample <= sample) begin
        stair_level[channel] += steps[channel][0].height;
        void'(steps[channel].pop_front());
      end
      value = base_level[channel] + stair_level[channel];
      if (noise_amplitude[channel] != 0) begin
        noise_state[channel] = {noise_state[channel][14:0],
                                noise_state[channel][15] ^ noise_state[channel][13] ^
                                noise_state[channel][12] ^ noise_state[channel][10]};
        value += int'(noise_state[channel]) % (noise_amplitude[channel] + 1);
      end
      if (value < 0 || value > 16383) begin
        fail($sformatf("stimulus: channel %0d sample %0d out of range (%0d)", channel, sample, value));
        value = (value < 0) ? 0 : 16383;
      end
      over = over_range_samples[channel] != 0;
      if (over_range_samples[channel] != 0)
        over_range_samples[channel]--;
      return value;
    endfunction

    task wait_sample(longint sample);
      while (sample_index < sample)
        @(posedge pins.adc_dco);
    endtask
  endclass

  // ------------------------------------------------------------------
  // SPI master, mode 0 at 25 MHz
  // ------------------------------------------------------------------

  class spi_master;
    virtual chip_pins pins;

    realtime half = 20ns;

    // MISO is taken this long before the rising edge on which the chip launches the next bit
    realtime sample_lead = 1ns;

    // spi_cs_n fall to first rising edge, last falling edge to spi_cs_n rise, and high time
    realtime lead = 20ns;
    realtime lag = 20ns;
    realtime gap = 40ns;

    // Frame start after a rising core_clk edge; negative starts at once
    realtime phase = -1ns;

    bit busy;

    function new(virtual chip_pins pins);
      this.pins = pins;
      busy = 0;
    endfunction

    task shift_bit(input logic out_bit, output logic in_bit);
      pins.spi_mosi = out_bit;
      #(half - sample_lead);
      in_bit = pins.spi_miso;
      #(sample_lead);
      pins.spi_sck = 1;
      #(half);
      pins.spi_sck = 0;
    endtask

    // One frame: command, address, the dummy byte of a read, then words. cut_bits >= 0 raises
    // spi_cs_n after that many bits.
    task frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] write_words[$],
               input int read_count, output logic [31:0] read_words[$], input int cut_bits = -1);
      logic bits[$];
      logic received[$];
      logic in_bit;

      for (int i = 7; i >= 0; i--)
        bits.push_back(command[i]);
      for (int i = 15; i >= 0; i--)
        bits.push_back(address[i]);
      if (read_count > 0)
        for (int i = 0; i < 8 + 32 * read_count; i++)
          bits.push_back(1'b0);
      foreach (write_words[w])
        for (int i = 31; i >= 0; i--)
          bits.push_back(write_words[w][i]);
      if (cut_bits >= 0)
        while (bits.size() > cut_bits)
          void'(bits.pop_back());

      while (busy)
        #1ns;
      busy = 1;
      if (phase >= 0) begin
        @(posedge pins.core_clk);
        #(phase);
      end
      pins.spi_mosi = (bits.size() != 0) ? bits[0] : 1'b0;
      pins.spi_cs_n = 0;
      if (lead > half)
        #(lead - half);
      foreach (bits[i]) begin
        shift_bit(bits[i], in_bit);
        received.push_back(in_bit);
      end
      #(lag);
      pins.spi_cs_n = 1;
      pins.spi_mosi = 0;
      #(gap / 2);
      if (pins.spi_miso !== 1'b0)
        fail("SPI: spi_miso is not 0 with spi_cs_n high");
      #(gap / 2);
      busy = 0;

      read_words.delete();
      if (read_count > 0) begin
        for (int i = 0; i < 32 && i < received.size(); i++)
          if (received[i] !== 1'b0)
            fail($sformatf("SPI: spi_miso is 1 at rising edge %0d, before read data", i + 1));
        for (int w = 0; w < read_count && 32 * w + 64 <= received.size(); w++) begin
          logic [31:0] word;
          for (int i = 0; i < 32; i++)
            word[31 - i] = received[32 + 32 * w + i];
          read_words.push_back(word);
        end
      end
    endtask

    task write_burst(input int address, input logic [31:0] words[$]);
      logic [31:0] unused[$];
      frame(8'h02, 16'(address), words, 0, unused);
    endtask

    task write_word(input int address, input logic [31:0] value);
      logic [31:0] words[$];
      words.push_back(value);
      write_burst(address, words);
    endtask

    task read_burst(input int address, input int count, output logic [31:0] words[$]);
      logic [31:0] none[$];
      frame(8'h03, 16'(address), none, count, words);
    endtask

    task read_word(input int address, output logic [31:0] value);
      logic [31:0] words[$];
      read_burst(address, 1, words);
      value = words[0];
    endtask
  endclass

  // ------------------------------------------------------------------
  // JTAG master at 20 MHz
  // ------------------------------------------------------------------

  class jtag_master;
    virtual chip_pins pins;

    realtime half = 25ns;

    function new(virtual chip_pins pins);
      this.pins = pins;
    endfunction

    // TMS and TDI change on the falling edge; TDO is taken just before the rising edge
    task clock(input logic tms, input logic tdi, output logic tdo);
      pins.jtag_tms = tms;
      pins.jtag_tdi = tdi;
      #(half - 1ns);
      tdo = pins.jtag_tdo;
      #1ns;
      pins.jtag_tck = 1;
      #(half);
      pins.jtag_tck = 0;
    endtask

    task idle(input int cycles);
      logic unused;
      repeat (cycles)
        clock(1'b0, 1'b0, unused);
    endtask

    // Five cycles with TMS high, then Run-Test/Idle
    task reset_by_tms();
      logic unused;
      repeat (5)
        clock(1'b1, 1'b0, unused);
      clock(1'b0, 1'b0, unused);
    endtask

    task pulse_trst(input realtime width);
      pins.jtag_trst_n = 0;
      #(width);
      pins.jtag_trst_n = 1;
    endtask

    // Run-Test/Idle through Shift-IR and back; returns the captured bits
    task shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
      logic tdo;
      clock(1'b1, 1'b0, tdo);
      clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        clock(i == 3, instruction[i], tdo);
        captured[i] = tdo;
      end
      clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
    endtask

    // Run-Test/Idle through Shift-DR and back, LSB first
    task shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      logic tdo;
      data_out = '0;
      clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        clock(i == length - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
      clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
    endtask

    // Shift of a register that stops in Pause after split bits and resumes through Exit2. The IR
    // when instruction_register is set, else the DR.
    task shift_paused(input bit instruction_register, input int length, input int split,
                      input logic [63:0] data_in, output logic [63:0] data_out);
      logic tdo;
      data_out = '0;
      clock(1'b1, 1'b0, tdo);
      if (instruction_register)
        clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        clock(i == split - 1 || i == length - 1, data_in[i], tdo);
        data_out[i] = tdo;
        if (i == split - 1) begin
          clock(1'b0, 1'b0, tdo);
          clock(1'b0, 1'b0, tdo);
          clock(1'b1, 1'b0, tdo);
          clock(1'b0, 1'b0, tdo);
        end
      end
      clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
    endtask

    // Into Shift-DR and some bits along it, left there for a reset in mid-shift
    task shift_dr_partial(input int bits);
      logic tdo;
      clock(1'b1, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < bits; i++)
        clock(1'b0, 1'b1, tdo);
    endtask

    task instruction(input logic [3:0] code);
      logic [3:0] captured;
      shift_ir(code, captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("TAP: IR capture %b, expected xx01", captured));
    endtask
  endclass

endpackage
