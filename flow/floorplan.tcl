# ------------------------------------------------------------------
# floorplan.tcl   Die, pad ring, rows, tracks and macros
# ------------------------------------------------------------------

source flow/setup.tcl
stage_settings floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc pad {stem} {
    set inst [[ord::get_db_block] findInst u_pad_$stem]
    if {$inst eq "NULL"} {
        error "no pad instance u_pad_$stem"
    }
    return $inst
}

# ------------------------------------------------------------------
# Pad ring geometry from the kit's views
# ------------------------------------------------------------------

# A bond pad sits in front of each pad cell, as wide as the cell's
# bond pin (70 um of the cell's 80); the seal ring lies outside it.
set pad_master    [$db findMaster sg13g2_IOPadIn]
set corner_master [$db findMaster sg13g2_Corner]
set pad_width     [microns [$pad_master getWidth]]
set pad_depth     [microns [$pad_master getHeight]]
set corner_size   [microns [$corner_master getWidth]]
set bond_pin      [[$pad_master findMTerm pad] getBBox]
set bond_pad      [microns [expr {[$bond_pin xMax] - [$bond_pin xMin]}]]
set ring_offset   [expr {$seal_ring_width + $bond_pad}]
set ring_depth    [expr {$ring_offset + $pad_depth}]

# ADC pads and their supplies set the die width
set die_width  [expr {2 * ($ring_offset + $corner_size) + [llength $south_pads] * $south_pad_pitch}]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set core_left   [snap [expr {$ring_depth + $core_margin}] $site_width]
set core_right  [expr {floor(($die_width - $ring_depth - $core_margin) / $site_width) * $site_width}]
set core_width  [expr {$core_right - $core_left}]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Swapped before the core is sized, so that the starting utilization
# counts the scan flops, and before the grid, which the swap can't follow
if {$scan_swap_script ne ""} {
    source $scan_swap_script
}

# ------------------------------------------------------------------
# Core height
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization target, and the least height that the macro columns need
set utilization_height [expr {($cell_area + $macro_area) / ($start_utilization * $core_width)}]
set delay_line_height [microns [[$db findMaster $delay_line_master] getHeight]]
set north_row_height  [microns [[$db findMaster $histogram_master] getHeight]]
set stack_height [expr {$capture_band + $macro_halo + 2 * $delay_line_height + $delay_line_channel}]
set macro_height [expr {$stack_height + 2 * $macro_halo + $middle_band_min + $north_row_height}]
set core_height [expr {$core_rows * $row_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (utilization %.2f um, macro columns %.2f um)" \
    $cell_area $macro_area $core_width $core_height $utilization_height $macro_height]
if {$core_height < $macro_height} {
    error [format "the fixed core height %.2f um is below the %.2f um that the macro columns need" $core_height $macro_height]
}
set start_fraction [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_band band_low band_high
if {$start_fraction < $band_low || $start_fraction > $band_high} {
    error [format "starting utilization %.1f%% on the fixed outline leaves the band %.0f%% to %.0f%%" \
        [expr {100 * $start_fraction}] [expr {100 * $band_low}] [expr {100 * $band_high}]]
}

set core_bottom [snap [expr {$ring_depth + $core_margin}] $row_height]
set core_top    [expr {$core_bottom + $core_height}]
set die_height  [expr {ceil($core_top + $ring_depth + $core_margin)}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site CoreSite
puts [format "Floorplan: die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite \
    -offset $ring_offset

# South: the old part's order at a fixed pitch
set edge_start [expr {$ring_offset + $corner_size}]
set index 0
foreach stem $south_pads {
    set x [expr {$edge_start + $index * $south_pad_pitch + ($south_pad_pitch - $pad_width) / 2}]
    place_pad -row IO_SOUTH -location $x [[pad $stem] getName]
    incr index
}

# Other edges: pads spread evenly
foreach {row stems length} [list \
        IO_NORTH $north_pads [expr {$die_width - 2 * $edge_start}] \
        IO_WEST  $west_pads  [expr {$die_height - 2 * $edge_start}] \
        IO_EAST  $east_pads  [expr {$die_height - 2 * $edge_start}]] {
    set slot [expr {$length / [llength $stems]}]
    set index 0
    foreach stem $stems {
        set offset [expr {round($edge_start + $index * $slot + ($slot - $pad_width) / 2)}]
        place_pad -row $row -location $offset [[pad $stem] getName]
        incr index
    }
}

# Supply nets by pin, before the pads' rails join by abutment
foreach {net pattern kind} {
    VDD   {^VDD$}       -power
    VDD   {^VDD!$}      -power
    VDD   {^VDDARRAY!$} -power
    VDD   {^vdd$}       -power
    VSS   {^VSS$}       -ground
    VSS   {^VSS!$}      -ground
    VSS   {^vss$}       -ground
    IOVDD {^iovdd$}     -power
    IOVSS {^iovss$}     -ground
} {
    add_global_connection -net $net -pin_pattern $pattern $kind
}
global_connect
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_io_terminals u_pad_*/pad
remove_io_rows

# ------------------------------------------------------------------
# Macros from the data flow
# ------------------------------------------------------------------

proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

# Origins on the signal tracks, which lie on the manufacturing grid
proc place_on_grid {name x y orientation} {
    set x [expr {round($x / $::track_pitch_x) * $::track_pitch_x}]
    set y [expr {round($y / $::track_pitch_y) * $::track_pitch_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set delay_lines [macros_of $delay_line_master]
set histograms  [macros_of $histogram_master]
set banks       [macros_of $bank_master]
if {[llength $delay_lines] != 8 || [llength $histograms] != 4 || [llength $banks] != 2} {
    error "expected 8 delay lines, 4 histograms and 2 banks, found [llength $delay_lines], [llength $histograms] and [llength $banks]"
}

# North row, pins facing south: histograms 0 and 1, banks, histograms 2 and 3
set north_row [list {*}[lrange $histograms 0 1] {*}$banks {*}[lrange $histograms 2 3]]
set row_width 0.0
foreach name $north_row {
    set row_width [expr {$row_width + [microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set row_gap [expr {($core_width - $row_width - 2 * $macro_halo) / ([llength $north_row] - 1)}]
set x [expr {$core_left + $macro_halo}]
foreach name $north_row {
    set master [[$block findInst $name] getMaster]
    place_on_grid $name $x [expr {$core_top - [microns [$master getHeight]]}] R0
    set x [expr {$x + [microns [$master getWidth]] + $row_gap}]
}

# Delay lines stacked behind each channel's ADC pads, pins facing the
# channel between them: line 1 below, flipped, and line 2 above it
set delay_line_width [microns [[$db findMaster $delay_line_master] getWidth]]
set lower_y [expr {$core_bottom + $capture_band + $macro_halo}]
set upper_y [expr {$lower_y + $delay_line_height + $delay_line_channel}]
foreach stems $channel_pads {lower upper} $delay_lines {
    set centre 0.0
    foreach stem $stems {
        set box [[pad $stem] getBBox]
        set centre [expr {$centre + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
    set left [expr {$centre / [llength $stems] - $delay_line_width / 2}]
    place_on_grid $lower $left $lower_y MX
    place_on_grid $upper $left $upper_y R0
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

source flow/pdn.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
