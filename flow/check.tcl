# ------------------------------------------------------------------
# check.tcl   Constraint, macro and supply checks of a stage
# ------------------------------------------------------------------

source flow/settings/common.tcl
stage_settings check
set failures {}

# Queries of the constraints that find nothing
namespace eval ::query_check {
    variable empty {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::query_check::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::query_check::COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::query_check::empty "COMMAND $args"
        }
        return $found
    }]
}

source flow/setup.tcl
foreach query $::query_check::empty {
    lappend failures "constraint matches nothing: $query"
}

# ------------------------------------------------------------------
# Endpoints and clocks
# ------------------------------------------------------------------

# True for a pin or port that case analysis leaves without a running
# clock: it is constant, it is checked against a constant clock pin, or
# every start point behind it is so. Such an endpoint has no path to
# constrain in this mode.
proc stopped {name} {
    set pin [::query_check::get_pins -quiet $name]
    set port [::query_check::get_ports -quiet $name]
    if {[llength $port]} {
        set pin [sta::get_port_pin $port]
    } elseif {![llength $pin]} {
        return 0
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    if {[llength $port]} {
        if {[get_property $port direction] eq "input"} {
            return 0
        }
    } else {
        foreach other [::query_check::get_pins -of_objects [$pin instance]] {
            if {$other ne $pin && [sta::pin_sim_logic_value $other] in {0 1}
                && [llength [get_timing_edges -from $other -to $pin]]} {
                return 1
            }
        }
    }

    # A bidirectional port lists itself among its start points, and so
    # does a clock pin, which counts as running unless it is constant
    set starts {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_full_name $start] ne $name} {
            lappend starts [get_full_name $start]
        }
    }
    if {![llength $starts] && ![llength $port]} {
        return 0
    }
    foreach start $starts {
        if {![stopped $start]} {
            return 0
        }
    }
    return 1
}

with_output_to_variable setup_report { check_setup -verbose }
set heading ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $heading eq ""} {
        continue
    }
    set off [regexp [dict get $outputs_off $mode] $name]
    if {$off && [regexp {unconstrained endpoint|missing set_output_delay} $heading]} {
        continue
    }

    # A clock that case analysis holds is stopped in this mode, not missing
    if {[stopped $name]} {
        continue
    }
    lappend failures "$heading $name"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells of a global placement sit off their rows, so the grid is checked
# with the macros and pads alone, as at the floorplan
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -floorplanning} message]} {
        lappend failures "supply net $net is not one grid: $message"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach failure $failures {
    puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
    puts "CHECK FAIL $mode: [llength $failures] findings"
    exit 1
}
puts "CHECK PASS $mode"
