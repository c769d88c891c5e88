# ------------------------------------------------------------------
# chukar.toml   Sign-off configuration of the chip
# ------------------------------------------------------------------

include = "signoff/chukar.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/chukar.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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

# The output cells' Liberty limits (0.6 to 2.6 pF, 1.2 ns) lie below any
# board load, while their delay tables reach 10 pF and more
[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "pad pins on the board: 10 pF of board load, within the cells' delay tables"

# The bidirectional scan-output cells load the ADC's driver more than an
# input cell, and drive the tester's 10 pF in shift mode
[[timing.macro_pin]]
name   = ["u_pad_adc_data_20/pad", "u_pad_adc_data_21/pad", "u_pad_adc_data_22/pad", "u_pad_adc_data_23/pad",
          "u_pad_adc_data_24/pad", "u_pad_adc_data_25/pad", "u_pad_adc_data_26/pad", "u_pad_adc_data_27/pad"]
reason = "pad pins on the board: the ADC's driver in use, the tester's 10 pF load in shift mode"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# scan_en is test_mode AND adc_or[0] inside the core, and the scan
# chains drive adc_data[27:20] only while test_mode is high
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
