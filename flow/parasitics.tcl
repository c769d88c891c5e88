# ------------------------------------------------------------------
# parasitics.tcl   Routed parasitics at each corner's scale
# ------------------------------------------------------------------

# One extraction with the flow's rules, then capacitance scaled for
# each corner as sign-off's parasitics are; resistance is not scaled
proc extract_corners {spef_file} {
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    write_spef $spef_file
    set channel [open $spef_file]
    set text [read $channel]
    close $channel
    foreach corner [dict keys $::corner_libs] {
        set scale [dict get $::capacitance_scale $corner]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $spef_file"
        }
        set corner_file [file rootname $spef_file]_$corner.spef
        set channel [open $corner_file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $corner_file
        file delete $corner_file
    }
    file delete $spef_file
}
