// ------------------------------------------------------------------
// read_cone.sv   Time base reads ahead of the SPI read data
// ------------------------------------------------------------------

module read_cone (
  input  logic [1:0]        state,
  input  logic              access_write,
  input  logic [15:0]       access_address,
  input  logic [3:0][31:0]  real_time,
  input  logic [3:0][31:0]  live_time,
  input  logic [31:0]       data_in,
  output logic [31:0]       data_out
);

  // A register read is finished in its decode cycle (state 1). The read
  // data of 0x70 to 0x77 is 0 before the ECO, so the time base is ORed
  // in, one gate after the register read's own late path.
  logic        select;
  logic [31:0] value;

  assign select = (state == 2'd1) & ~access_write & (access_address[15:3] == 13'h000E);
  assign value = access_address[0] ? live_time[access_address[2:1]] : real_time[access_address[2:1]];
  assign data_out = data_in | ({32{select}} & value);

endmodule
