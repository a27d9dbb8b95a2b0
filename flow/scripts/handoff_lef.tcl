# Abstract for the chip: the corner keep-out cut out of every obstruction below OPEN_BELOW
source flow/lib/flow.tcl
set lef $::env(LEF)
set whole $::env(WHOLE_LEF)
set open_below $::env(OPEN_BELOW)

# Layers below the first one left whole, in the technology's order
read_lef $tech_lef
set opened {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $open_below} break
    lappend opened [$layer getName]
}
if {[llength $opened] == [llength [[ord::get_db_tech] getLayers]]} {
    error "handoff: no layer $open_below in $tech_lef"
}

file copy -force $lef $whole
set input [open $whole]
set lines [split [string trimright [read $input] \n] \n]
close $input

# Outline and units
set dbu 0
set width 0
foreach line $lines {
    regexp {^\s*DATABASE MICRONS\s+(\d+)\s*;} $line -> dbu
    if {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;} $line -> origin_x origin_y] && ($origin_x != 0 || $origin_y != 0)} {
        error "handoff: $lef has its origin at $origin_x $origin_y, not at the outline's corner"
    }
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} break
}
if {!$dbu || !$width} {
    error "handoff: no units or size in $lef"
}
lassign $keepout keepout_width keepout_height
set x0 [expr {round(($width - $keepout_width) * $dbu)}]
set y0 [expr {round(($height - $keepout_height) * $dbu)}]
set x1 [expr {round($width * $dbu)}]
set y1 [expr {round($height * $dbu)}]

proc to_microns {value} {
    set text [format %.6f [expr {double($value) / $::dbu}]]
    return [string trimright [string trimright $text 0] .]
}

# Rectangles of a box that lie outside the square
proc outside_square {ax0 ay0 ax1 ay1} {
    global x0 y0 x1 y1
    if {$ax1 <= $x0 || $ax0 >= $x1 || $ay1 <= $y0 || $ay0 >= $y1} {
        return [list [list $ax0 $ay0 $ax1 $ay1]]
    }
    set pieces {}
    if {$ay0 < $y0} {
        lappend pieces [list $ax0 $ay0 $ax1 $y0]
    }
    if {$ay1 > $y1} {
        lappend pieces [list $ax0 $y1 $ax1 $ay1]
    }
    set band_y0 [expr {max($ay0, $y0)}]
    set band_y1 [expr {min($ay1, $y1)}]
    if {$ax0 < $x0} {
        lappend pieces [list $ax0 $band_y0 $x0 $band_y1]
    }
    if {$ax1 > $x1} {
        lappend pieces [list $x1 $band_y0 $ax1 $band_y1]
    }
    return $pieces
}

# Obstructions cut, pins only checked
# A pin below OPEN_BELOW inside the square would mean metal there, which the layout's
# keep-out forbids, so it stops the hand-off rather than being cut.
set output {}
set section ""
set layer ""
set held {}
set cut 0
set pieces 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section PIN
        set layer ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section OBS
        set layer ""
    } elseif {($section eq "PIN" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin)
            || ($section eq "OBS" && [regexp {^\s*END\s*$} $line])} {
        set section ""
    }
    if {[regexp {^\s+LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        if {$section eq "OBS" && $layer in $opened} {
            set held $line
            continue
        }
    }
    if {$layer ni $opened || $section eq ""
            || ![regexp {^(\s*)(RECT|POLYGON|PATH|VIA)\M} $line -> indent shape]} {
        lappend output $line
        continue
    }
    if {![regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> ax0 ay0 ax1 ay1]} {
        error "handoff: cannot cut '[string trim $line]' on $layer"
    }
    set box [lmap value [list $ax0 $ay0 $ax1 $ay1] {expr {round($value * $dbu)}}]
    set outside [outside_square {*}$box]
    if {$section eq "PIN"} {
        if {$outside ne [list $box]} {
            error "handoff: pin $pin on $layer lies in the keep-out"
        }
        lappend output $line
        continue
    }
    if {$outside ne [list $box]} {
        incr cut
        incr pieces [llength $outside]
    }
    foreach piece $outside {
        if {$held ne ""} {
            lappend output $held
            set held ""
        }
        lappend output "${indent}RECT  [join [lmap value $piece {to_microns $value}] { }] ;"
    }
}

set file [open $lef w]
puts $file [lindex $output 0]
puts $file "# Obstructions below $open_below cut out of the corner keep-out by flow/scripts/handoff_lef.tcl"
puts $file [join [lrange $output 1 end] \n]
close $file
puts "handoff: [file tail $lef], $cut obstructions below $open_below cut around the keep-out\
    ([to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1]) into $pieces pieces"

# The cut abstract read back
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "handoff: $design not found in [file tail $lef] when read back"
}
puts "handoff: [file tail $lef] read back, $design [to_microns [$master getWidth]] x\
    [to_microns [$master getHeight]] um, [llength [$master getObstructions]] obstructions"
