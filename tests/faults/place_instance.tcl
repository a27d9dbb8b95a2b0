# Move an instance of a database east by DISTANCE um, or turn it to ORIENTATION
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names are compared without the escapes that the database keeps before brackets
set found {}
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $::env(INSTANCE)} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    puts "place_instance: [llength $found] instances named $::env(INSTANCE)"
    exit 1
}
set inst [lindex $found 0]

set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
if {[info exists ::env(DISTANCE)]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($::env(DISTANCE) * $dbu)}] $y
    puts "place_instance: $::env(INSTANCE) moved from x [expr {$x / double($dbu)}] um by $::env(DISTANCE) um"
}
if {[info exists ::env(ORIENTATION)]} {
    puts "place_instance: $::env(INSTANCE) turned from [$inst getOrient] to $::env(ORIENTATION)"
    $inst setOrient $::env(ORIENTATION)
}
$inst setPlacementStatus $status
write_db $::env(DATABASE)
