# ------------------------------------------------------------------
# handoff.tcl   Hand-off views of the final chip
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/settings/common.tcl
stage_settings route

set view        $::env(HANDOFF_VIEW)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set final_db    [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build_dir/6_final.odb"}]

# Typical corner beside the flow's two
dict set corner_libs typ [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    {*}[lmap macro $macro_masters { string cat $kit/sg13g2_sram/lib/ $macro _typ_1p20V_25C.lib }]]


# Masters with no signal pin, antenna diodes and bond pads
proc physical_masters {} {
    global antenna_cell
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals || [$master getName] eq $antenna_cell || [string match COVER* [$master getType]]} {
            dict set masters [$master getName] 1
        }
    }
    lsort [dict keys $masters]
}

# Bond pads leave the port nets for timing, as in the flow's reports
proc disconnect_bond_pads {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match COVER* [[$inst getMaster] getType]]} {
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
        }
    }
}

proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

proc write_text {path text} {
    set target [open $path w]
    puts -nonewline $target $text
    close $target
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

file mkdir $handoff_dir

switch -- $view {
    lef {
        read_db $final_db
        write_abstract_lef $handoff_dir/$design.lef
    }
    netlist {
        read_db $final_db
        set physical [physical_masters]
        puts "Hand-off: logical netlist without [join $physical {, }]"
        write_verilog -remove_cells $physical $handoff_dir/$design.v
        write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
    }
    spef {
        read_db $final_db

        # Port nets are left out, as in sign-off's parasitics. The
        # extraction reads each port's pin box under its bond pad as
        # 0.39 pF of wire, which the pad cell's pin load already holds.
        set port_nets {}
        foreach port [[ord::get_db_block] getBTerms] {
            dict set port_nets [[$port getNet] getName] 1
        }
        set inner_nets {}
        foreach net [get_nets *] {
            if {![dict exists $port_nets [get_full_name $net]]} {
                lappend inner_nets $net
            }
        }

        # One extraction, written once a corner with its capacitance
        # unit scaled
        disconnect_bond_pads
        extract_parasitics -ext_model_file $extraction_rules
        set typical $handoff_dir/${design}_typ.spef
        write_spef -nets $inner_nets $typical
        set text [read_text $typical]
        dict for {corner scale} $capacitance_scale {
            if {$corner eq "typ"} {
                continue
            }
            if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
                error "no capacitance unit of 1 PF in $typical"
            }
            write_text $handoff_dir/${design}_$corner.spef $scaled
        }
    }
    sdc {
        set mode $::env(HANDOFF_MODE)
        set input_db $final_db
        source flow/setup.tcl
        set sdc_file $handoff_dir/${design}_$mode.sdc
        write_sdc $sdc_file

        # The writer names the slow library in every driving cell, which
        # stops the file at the other corners. Without the name each
        # corner takes the cell from its own library.
        set text [read_text $sdc_file]
        regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
        write_text $sdc_file $text
    }
    liberty {
        # One corner a session: with both loaded, the fast model took
        # the slow corner's minimum periods (13.7 ns for 6.0 at adc_dco)
        set corner $::env(HANDOFF_CORNER)
        read_db $final_db
        disconnect_bond_pads
        define_corners $corner
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }

        # The functional constraints without the board's driver, whose
        # delay the board adds itself
        rename set_driving_cell set_driving_cell_of_board
        proc set_driving_cell {args} {}
        read_sdc $sdc_dir/func.sdc
        rename set_driving_cell {}
        rename set_driving_cell_of_board set_driving_cell

        read_spef $handoff_dir/${design}_$corner.spef
        write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
    }
    default {
        error "unknown view $view"
    }
}
