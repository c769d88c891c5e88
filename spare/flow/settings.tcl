# ------------------------------------------------------------------
# settings.tcl   Spare cell groups, mix and places
# ------------------------------------------------------------------

set spare_dir    build/spare/flow
set start_db     build/eco/flow/6_final.odb
set start_chains build/eco/flow/scan_chains.txt

# Every spare and tie cell, and every tie net, starts with this prefix
set spare_prefix spare_

# ------------------------------------------------------------------
# Group mix
# ------------------------------------------------------------------

# Master, count, inputs tied low and inputs tied high
set spare_mix {
    sg13g2_inv_1      4  {A}                 {}
    sg13g2_nand2_1    4  {A B}               {}
    sg13g2_nor2_1     4  {A B}               {}
    sg13g2_a21oi_1    2  {A1 A2 B1}          {}
    sg13g2_a22oi_1    1  {A1 A2 B1 B2}       {}
    sg13g2_xor2_1     2  {A B}               {}
    sg13g2_mux2_1     2  {A0 A1 S}           {}
    sg13g2_buf_4      2  {A}                 {}
    sg13g2_sdfrbpq_1  4  {D SCD SCE CLK}     {RESET_B}
}

set tie_low_master  sg13g2_tielo
set tie_high_master sg13g2_tiehi

# Fanout limit of every net in the kit's Liberty
set tie_fanout 8

# ------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------

# Name and place in um. The stack groups sit at an end of the channel
# inside each delay-line stack, the gap groups between two stacks.
set spare_groups {
    channel0_stack   470  660
    channel01_gap   1008  462
    channel1_north  1042  970
    channel1_stack  1470  660
    channel2_stack  2600  660
    channel2_north  2753  993
    channel23_gap   2840  430
    channel3_stack  3330  660
    counters_west   1718  508
    counters_east   2123  479
    fifo01           645 1069
    fifo23          3098 1031
    bank0           1455 1150
    bank1           2334 1150
    fitter          1796 1039
    regfile         1871  883
    spi             2398  952
    tap              548  945
}

# A group goes to the nearest bin whose window (the bin and two bins
# each way, 100 um square) has free sites for twice the group. The
# delay-line registers fill the channels inside the stacks, where a
# group's cells would otherwise spread over 250 um.
set bin_size    20
set window_bins 2
set group_room  2.0

# Free site runs further than this from a group's place are not searched
set search_reach 400

# Sites under a signal wire or via of these layers, or within the halo
# of one, are not used. With every free site open, the new cells' pins
# made the router move 389 neighbouring nets; with these kept clear, 95.
set blocking_layers {Metal1}
set wire_halo_um 0.24

# ------------------------------------------------------------------
# Access report
# ------------------------------------------------------------------

# Clocks whose nearest leaf with room is logged for every group, under
# each clock gate or other tree source within reach
set leaf_clocks {core_clk adc_dco spi_sck jtag_tck}

# A fix joins a clock leaf with at most this many sinks, since eight
# spread-out sinks broke the clock slew limit in the time base ECO
set leaf_room 5

# Nets further from a group's centre are not logged, in um
set access_reach 300

# Clocks of flops outside the scan chains, by name
set unscanned_clocks {
    u_core/u_jtag_tap.* jtag_tck
}
