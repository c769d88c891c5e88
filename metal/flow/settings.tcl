# ------------------------------------------------------------------
# settings.tcl   Metal revision: start, spares and change points
# ------------------------------------------------------------------

set metal_dir    [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "build/metal/flow"}]
set start_db     build/spare/flow/6_final.odb
set start_chains build/spare/flow/scan_chains.txt

set spare_prefix spare_

# ------------------------------------------------------------------
# Late flip-flops of the run start
# ------------------------------------------------------------------

# Channel, group of its two late flip-flops, group of its mux
set late_groups {
    0 channel1_north channel1_north
    1 channel1_north channel1_north
    2 spi            spi
    3 spi            channel2_north
}

# A spare buffer of each group below drives a new leaf of the ungated
# adc_dco root for the late flip-flops of that group
set leaf_groups {channel1_north spi}
set adc_root_cell u_core/u_adc_dco_mux.u_cell

# Fanout limit of every net in the kit's Liberty; a reset net may carry
# one load less after the join, and a leaf's parent net one load less
# before it
set tree_fanout 8
set reset_room  7

# Registers of each channel, by their names without the flip-flop suffix
set channel_path   {u_core/gen_channel[%d].u_channel}
set sync_register  u_acq_gate_adc.stage[1]
set reset_register u_adc_chip_reset.stage[1]
set take_register  u_shaper.take
set acquiring_register u_shaper.acquiring

# ------------------------------------------------------------------
# ID and IDCODE
# ------------------------------------------------------------------

# The decode of address bits 7:0 and the pin by which it enters read
# data bit 0; the read select of the ID register, which adds the DECODE
# state and address bits 15:8; the NAND gate whose output is the OR term
# of bit 1's register read, and its input with the most setup slack, which
# takes the select through a mux so that the gate sees it as an OR term
set id_group         regfile
set id_decode_net    u_core/_02665_
set id_bit0_pin      {u_core/_55607_ B1}
set id_select_net    u_core/_28434_
set id_bit1_pin      {u_core/_56035_ D}
set id_bit1_register u_core/u_reg_file.spi_acknowledge_data[1]

# IDCODE bits whose values swap, and the bit that shifts into the upper
set idcode_register u_core/u_jtag_tap.data_shift
set idcode_bits     {28 29}
