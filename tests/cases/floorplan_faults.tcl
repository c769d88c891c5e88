# ------------------------------------------------------------------
# floorplan_faults.tcl   Placed design with known floorplan and scan faults
# ------------------------------------------------------------------

# FAULT_DB and FAULT_CHAINS name a placed database and its chain file;
# the faulty copies go to FAULT_DIR
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $::env(FAULT_DIR)

proc inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pad_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad on $port"
}

proc find {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

# Histogram 1 flipped
set histogram [find {gen_histogram\[1\]\.u_histogram\.u_sram\.u_macro$}]
set location [$histogram getLocation]
$histogram setPlacementStatus PLACED
$histogram setOrient MY
$histogram setLocation {*}$location
$histogram setPlacementStatus FIRM

# Two ADC pads swapped
set left  [pad_of {adc_data_in[3]}]
set right [pad_of {adc_data_in[4]}]
set left_location  [$left getLocation]
set right_location [$right getLocation]
foreach pad [list $left $right] {
    $pad setPlacementStatus PLACED
}
$left setLocation {*}$right_location
$right setLocation {*}$left_location

# A cell in the halo of bank 0, and a density limit beside bank 1
set bank0 [[find {gen_bank\[0\]\.u_pipeline\.u_sram\.u_macro$}] getBBox]
set cell [find {u_reg_file\.events_counted\[3\]}]
$cell setLocation [expr {[$bank0 xMin] + 100 * $dbu}] [expr {[$bank0 yMin] - 20 * $dbu}]
set bank1 [[find {gen_bank\[1\]\.u_pipeline\.u_sram\.u_macro$}] getBBox]
set blockage [odb::dbBlockage_create $block [$bank1 xMin] [expr {[$bank1 yMin] - 80 * $dbu}] \
    [$bank1 xMax] [expr {[$bank1 yMin] - 40 * $dbu}]]
$blockage setMaxDensity 50

# Chain file: a broken link in chain 2, the first lockup row gone, chain 0
# extended onto a synchronizer's first stage, and a line of no format
set file [open $::env(FAULT_CHAINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set output {}
set first_stage [string map {\\ {}} [[find {gen_channel\[0\]\.u_channel\.u_acq_gate_adc\.stage\[0\]}] getName]]
foreach line $lines {
    if {[regexp {^2 10 (\S+)} $line -> name]} {
        set flop [inst $name]
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect [[$flop findITerm D] getNet]
    }
    if {![info exists dropped] && [regexp {^([0-9]+) [0-9]+ scan_lockup_} $line -> dropped]} {
        continue
    }
    if {[regexp {^# chain 0 (.*) flops ([0-9]+)(.*)$} $line -> ports flops rest]} {
        set line "# chain 0 $ports flops [expr {$flops + 1}]$rest"
        set chain0_length $flops
    }
    if {[regexp {^# chain 1 } $line]} {
        lappend output "0 $chain0_length $first_stage adc_dco rise"
    }
    lappend output $line
}
lappend output "7 end of chains"
set out_pin [[pad_of {adc_data_io[0]}] findITerm c2p]
$out_pin disconnect
$out_pin connect [[[inst $first_stage] findITerm Q] getNet]

set file [open $::env(FAULT_DIR)/scan_chains.txt w]
puts $file [join $output \n]
close $file
write_db $::env(FAULT_DIR)/3_place.odb
