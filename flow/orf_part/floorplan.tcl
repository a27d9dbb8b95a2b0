# orf_part floorplan: SRAM columns under the keep-out, pins under their lanes

# SRAM columns
# Each SRAM is sorted by the lane of the load-return bit that reaches its write data:
# lanes 0-1 go to the west column, mirrored so that the pins face east, and lanes 2-3
# to the east column. Both columns hang from just below the north-east keep-out.
set west {}
set east {}
foreach ram [instances_of $macros] {
    set bit [bus_bit_behind $ram {wd_in[0]} lr_data]
    if {$bit < 0} {
        error "no lr_data bit reaches [$ram getName]/wd_in\[0\]"
    }
    if {$bit / 32 < 2} {
        lappend west $ram
    } else {
        lappend east $ram
    }
}
set ram_width [expr {[[[lindex $west 0] getMaster] getWidth] / double([[block] getDbUnitsPerMicron])}]
set column_top [expr {$core_y1 - [lindex $keepout 1] - $macro_halo}]
place_column $west $core_x0 $column_top $ram_gap MY
place_column $east [snap [expr {$core_x1 - $ram_width}] $core_x0 $site_width] $column_top $ram_gap R0

# The columns follow the rows, but the SRAM pins lie on a 48 nm grid from each macro's
# origin. Every SRAM therefore moves down onto the M4 tracks, or the router finds no
# access to its pins.
set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridY] first second
set pitch [expr {$second - $first}]
set pin_box [[[[lindex $west 0] getMaster] findMTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach ram [concat $west $east] {
    lassign [$ram getLocation] x y
    $ram setPlacementStatus PLACED
    $ram setLocation $x [expr {$y - ($y + $pin_y - $first) % $pitch}]
    $ram setPlacementStatus FIRM
}

# Sensor keep-out
lassign $keepout keepout_width keepout_height
add_keepout [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] \
    $die_width $die_height {M1 M2 M3 M4 M5 M6 M7}

# Pins
# Lane buses sit under their lanes in bit order, each chain's scan pins under the
# stripe that it serves, and the issue, control and clock pins in the middle.
set lane_width [expr {($core_x1 - $core_x0) / $lanes}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set targets {}
foreach port [lsort -dictionary [lmap bterm [[block] getBTerms] {$bterm getName}]] {
    if {[regexp {^(lr_data|lsu_data)\[(\d+)\]$} $port -> bus bit]} {
        set lane [expr {$bit / 32}]
        set offset [expr {(($bit % 32) + 0.5) / 32.0 - 0.5}]
        lappend targets [list $port [expr {$core_x0 + ($lane + 0.5 + 0.5 * $offset) * $lane_width}]]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain]} {
        lappend targets [list $port [expr {$core_x0 + ($chain + 0.5) * ($core_x1 - $core_x0) / $scan_chains}]]
    } else {
        lappend targets [list $port $middle]
    }
}
place_south_pins $targets $pin_layer $pin_pitch $core_x0 $core_x1
