# ------------------------------------------------------------------
# synth.tcl   Synthesis of the chip from RTL to gates
# ------------------------------------------------------------------

lassign $argv out_dir threads top
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $threads

# Slow corner: cells, pads, then macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wire loads from the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Pads only where the RTL places them, and no signal hold cell
set_dont_use {sg13g2_IOPad* sg13g2_sighold}

# Registers as written, for sign-off's register mapping
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register enables become library clock gates
set_clock_gating -cells sg13g2_slgcp_1

# The core is built alone, so that its reset and clock ports reach
# synthesis as ports; behind the pad cells they read as plain logic and
# no register enable could become a clock gate. The pad ring is then
# built around the core as a black box.
if {$top eq "chukar"} {
    read_rtl -top chukar -blackbox chukar_core {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}
# A speed grade names its own constraints, which read the release's
# files from their folder
read_sdc -read_dir constraints [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]

# The core's outputs drive pad cells, not the board's 10 pF
if {$top eq "chukar_core"} {
    set_load 0.01 [get_ports {spi_miso jtag_tdo}]
}

set part [expr {$top eq "chukar" ? "pad_ring" : "core"}]
synthesize -stages $out_dir/hints_$part

report_results > $out_dir/results_$part.rpt
report_cell_usage > $out_dir/cells_$part.rpt
report_checks -path_count 20 > $out_dir/timing_$part.rpt
write_netlist $out_dir/$part.v
write_hints $out_dir/hints_$part
