# ------------------------------------------------------------------
# chukar-115.toml   Sign-off configuration of the 115 MHz grade
# ------------------------------------------------------------------

include  = "signoff/chukar.limits.toml"
name     = "chukar-115"
design   = "grade/design-115.json"
patience = 3

# The die of release 1.6, laid out for core_clk at 8.0 ns and judged
# here at 115 MHz; its spare groups are added on the routed layout
[files]
synth = "build/grade/synth/chukar.v"
def   = "build/grade/spare/6_final.def"
gds   = "build/grade/spare/6_final.gds"

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

# Same die, pad ring, bond pads and pin order as the layout of release
# 1.1, which rebuilds to the sums of its record; the core is placed and
# routed again
[frozen]
start = "build/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The kit's own technology LEF, whose via rules the grid's TopMetal via
# arrays were generated from, the cells and pads, and the bond pads
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ------------------------------------------------------------------
# Corners, with the pad library of each
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Pad pins on the board
# ------------------------------------------------------------------

# The output cells' Liberty limits (0.6 to 2.6 pF, 1.2 ns) lie below the
# board loads, while their delay tables reach 10 pF and more
[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "pad pins on the board: the host's 10 pF on spi_miso and the JTAG probe's 5 pF on jtag_tdo in func and bist, the tester's 2 pF in shift, within the cells' delay tables"

# The bidirectional scan-output cells load the ADC's driver more than an
# input cell, and drive the tester's 2 pF in shift mode
[[timing.macro_pin]]
name   = ["u_pad_adc_data_20/pad", "u_pad_adc_data_21/pad", "u_pad_adc_data_22/pad", "u_pad_adc_data_23/pad",
          "u_pad_adc_data_24/pad", "u_pad_adc_data_25/pad", "u_pad_adc_data_26/pad", "u_pad_adc_data_27/pad"]
reason = "pad pins on the board: the ADC's driver and its 0.5 pF trace in func and bist, the tester's 2 pF load in shift mode"

# ------------------------------------------------------------------
# Capture band
# ------------------------------------------------------------------

# The ADC pins are timed against the DCO pin, so each channel's capture
# registers take their clock from a short branch off the channel's root
# gate, about 2 ns (slow corner) ahead of the channel's tree
[[timing.offset]]
name   = ["u_core/gen_channel*.u_channel.u_capture.*"]
reason = "registers clocked apart for pin timing: the ADC capture band of each channel is clocked from a short branch off its root gate, so that its inputs meet hold against the adc_dco pin without delay cells; the window is derived in the specification, section 8.2"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# scan_en is test_mode AND adc_or[0] inside the core, and the scan
# chains drive adc_data_io only while test_mode is high
[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan chains and lockup latches are stitched after placement; in use test_mode is tied low on the board"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Full load is the bench's workload run, measured over its window
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# Checked first: resets that act without a synchronizer by design
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
reason = "SCK stops between frames, so rst_n resets the SPI framing logic directly and spi_cs_n releases it; the release is timed as recovery against SCK, and a frame that rst_n cuts is ignored to its end"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "IEEE 1149.1 reset of the TAP, asynchronous by the standard; the TAP leaves Test-Logic-Reset only through TMS on later TCK edges"

# Chip reset into each domain's reset synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

# Resets made in one domain and released into another
[[crossing]]
scheme = "reset"
from   = ["u_core.gen_channel[*].u_channel.adc_ready", "u_core.u_core_reset.stage[1]", "u_core.u_reg_file.soft_reset"]
reason = "a channel's soft reset and the state of its adc_dco reset reach the other domain only through reset synchronizers"

# Asynchronous input pin
[[crossing]]
scheme = "synchroniser"
from   = ["acq_gate"]
reason = "acquisition gate pin, synchronized on the ungated root of each domain that reads it"

# Single-bit controls, toggles and Gray codes
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.gen_channel[*].u_channel.adc_gate_enable", "u_core.gen_channel[*].u_channel.shape_toggle",
          "u_core.gen_channel[*].u_channel.threshold_toggle", "u_core.gen_channel[*].u_channel.u_baseline.acknowledge",
          "u_core.gen_channel[*].u_channel.u_baseline.request", "u_core.gen_channel[*].u_channel.u_events.source_gray",
          "u_core.gen_channel[*].u_channel.u_fifo.read_gray", "u_core.gen_channel[*].u_channel.u_fifo.write_gray",
          "u_core.gen_channel[*].u_channel.u_lost.source_gray", "u_core.gen_channel[*].u_channel.u_mbist.done",
          "u_core.gen_channel[*].u_channel.u_mbist.fail", "u_core.gen_channel[*].u_channel.u_over_range.source_gray",
          "u_core.gen_channel[*].u_channel.u_pileups.source_gray", "u_core.gen_channel[*].u_channel.u_triggers.source_gray",
          "u_core.gen_channel[*].u_channel.u_real_time.source_gray", "u_core.gen_channel[*].u_channel.u_live_time.source_gray",
          "u_core.u_core_bist.done", "u_core.u_core_bist.fail", "u_core.u_jtag_tap.bist_run", "u_core.u_reg_file.enable",
          "u_core.u_reg_file.spi_acknowledge_toggle", "u_core.u_spi_slave.request_toggle",
          "u_core.gen_channel[*].u_channel.shape_seen", "u_core.gen_channel[*].u_channel.threshold_seen"]
reason = "one-bit levels and toggles, and Gray-coded FIFO pointers and counts, each into a two-flop synchronizer"

# Held words taken when a synchronized toggle or pointer shows them
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_file.spi_acknowledge_data"]
to     = ["u_core.u_spi_slave.shift_out", "u_core.u_spi_slave.spi_miso"]
reason = "read data held from the acknowledge toggle on, loaded once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_data", "u_core.u_spi_slave.request_address"]
to     = ["u_core.u_reg_file.access_write", "u_core.u_reg_file.access_data", "u_core.u_reg_file.access_address"]
reason = "request fields held from the request toggle on, loaded in the cycle in which the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.gen_channel[*].u_channel.u_fifo.storage"]
to     = ["u_core.gen_lane[*].u_lane.m1_energy"]
reason = "event FIFO words, read only where the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.gen_channel[*].u_channel.u_baseline.held"]
to     = ["u_core.gen_channel[*].u_channel.u_baseline.target_value"]
reason = "baseline held by a request and acknowledge handshake, loaded when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.gen_channel[*].u_channel.threshold_held", "u_core.gen_channel[*].u_channel.baseline_shift_held",
          "u_core.u_reg_file.shape_k", "u_core.u_reg_file.shape_m", "u_core.u_reg_file.shape_fast_length_minus_one",
          "u_core.u_reg_file.energy_shift"]
to     = ["u_core.gen_channel[*].u_channel.adc_threshold", "u_core.gen_channel[*].u_channel.adc_baseline_shift",
          "u_core.gen_channel[*].u_channel.adc_shape_k", "u_core.gen_channel[*].u_channel.adc_shape_m",
          "u_core.gen_channel[*].u_channel.adc_fast_length_minus_one", "u_core.gen_channel[*].u_channel.adc_energy_shift"]
reason = "settings loaded in the adc_dco domain when the synchronized write toggle differs from the level loaded last; the core side flips the toggle again only once that level has come back, holds THRESHOLD and bl_shift from the flip until then, and announces a SHAPE write of that time by a further flip, so the last write is loaded with its word settled"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the spi_sck tree to the core_clk tree"
