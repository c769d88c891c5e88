# ------------------------------------------------------------------
# ir_drop.tcl   Static drop of one supply rail at scaled power
# ------------------------------------------------------------------

source flow/settings/common.tcl

# Typical views, the corner of the instance powers
set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    {*}[lmap macro $macro_masters { string cat $kit/sg13g2_sram/lib/ $macro _typ_1p20V_25C.lib }]]
define_corners typ
foreach lib $typical_libs {
    read_liberty -corner typ $lib
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set net $::env(IR_NET)
set scale $::env(IR_SCALE)

# Sheet and via resistance from the kit's technology LEF. The flow's wire
# values rewrite the layers' resistance in the database for timing, so
# the grid would be solved with those otherwise.
set tech [ord::get_db_tech]
set stream [open $tech_lef]
set layer ""
set resistances {}
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
        set layer ""
    } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        lappend resistances [$layer getName] $ohms
    }
}
close $stream
puts "IR layer resistance (ohm per square or per cut): $resistances"

# Supply rails
set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

# Every instance of the layout must have a line. A missing one means
# that the list was written for another layout.
set stream [open $::env(IR_INSTANCES)]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        puts "IR FAIL unparsed line in $::env(IR_INSTANCES): $line"
        exit 1
    }
    set power([lindex $line 0]) [lindex $line 1]
}
close $stream

set missing 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists power($name)]} {
        incr missing
        continue
    }
    set watts [expr {$scale * $power($name)}]
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner typ
}
if {$missing} {
    puts "IR FAIL $missing instances of the layout have no power in $::env(IR_INSTANCES)"
    exit 1
}
puts [format "IR %s: %.3f mW over %d instances, %.2f times the full-load list" \
    $net [expr {1e3 * $total}] [llength [$block getInsts]] $scale]

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

# The layout's own supply ports, one on each supply pad's bond area,
# are the sources
set out $::env(IR_OUT)
file mkdir $out
analyze_power_grid -net $net -corner typ -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors

# Worst node, and the worst at a cell that draws current. The first can
# be a filler between cells.
set nominal [expr {$net eq "VSS" ? 0.0 : $supply}]
set worst(node) -1.0
set worst(cell) -1.0
set stream [open $out/$net.voltage.csv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    set kinds node
    if {[set power([string map {\\ {}} $name])] > 0} {
        lappend kinds cell
    }
    foreach kind $kinds {
        if {$drop > $worst($kind)} {
            set worst($kind) $drop
            set place($kind) [list $name $layer $x $y]
        }
    }
}
close $stream
foreach kind {node cell} {
    lassign $place($kind) name layer x y
    set master [[[$block findInst $name] getMaster] getName]
    puts [format "IR %s worst %-4s %.2f mV (%.2f%% of %.1f V) at (%.1f, %.1f) um on %s, %s (%s)" $net $kind \
        [expr {1e3 * $worst($kind)}] [expr {100 * $worst($kind) / $supply}] $supply $x $y $layer $name $master]
}

# IR_LIMIT_PCT, where given, is the limit on the worst node in percent
# of the supply
if {[info exists ::env(IR_LIMIT_PCT)] && $::env(IR_LIMIT_PCT) ne ""} {
    set limit $::env(IR_LIMIT_PCT)
    if {![string is double -strict $limit] || $limit <= 0} {
        puts "IR FAIL limit '$limit' is not a percentage"
        exit 1
    }
    set percent [expr {100 * $worst(node) / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    puts [format "IR %s %s: %.2f%% at %.2f times the full-load list, limit %.2f%%" $verdict $net $percent $scale $limit]
    if {$verdict eq "FAIL"} {
        exit 1
    }
}
