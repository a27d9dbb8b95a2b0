# The level's UPF as the layout tool reads it, one command at a time
source flow/lib/flow.tcl
read_db $::env(DATABASE)
set upf $::env(UPF)

# read_upf stops at the first command that it can't run, so each command goes through it
# alone, from a file of its own, to list everything that it takes or refuses.
set handle [open $upf]
set text [read $handle]
close $handle

set scratch [file join $::env(LOG_DIR) [file rootname [file tail $upf]]_command.upf]
set command ""
set line 0
set first 0
set accepted 0
set rejected 0
set faults {}
foreach row [split $text \n] {
    incr line
    if {$command eq "" && [regexp {^\s*(#|$)} $row]} continue
    if {$command eq ""} {
        set first $line
    }
    append command $row \n
    if {![info complete $command]} continue

    set output [open $scratch w]
    puts -nonewline $output $command
    close $output
    set name [lindex [string trim $command] 0]
    if {[catch {read_upf -file $scratch} message]} {
        incr rejected
        puts "upf: line $first, $name refused: [lindex [split $message \n] 0]"
        if {$name ne "set_isolation" || [string first -instance $command] < 0} {
            lappend faults "line $first, $name refused"
        }
    } else {
        incr accepted
        puts "upf: line $first, $name taken"
        if {$rejected} {
            lappend faults "line $first, $name after a refused command"
        }
    }
    set command ""
}
file delete $scratch
if {$command ne ""} {
    puts "upf: line $first, command not closed"
    exit 1
}
puts "upf: [file tail $upf], $accepted commands taken, $rejected refused"

# What the tool keeps of it
write_upf [file join $::env(LOG_DIR) [file rootname [file tail $upf]]_read_back.upf]

# Only isolation strategies that name existing cells may be refused, and only after every
# other command, so that a reader that stops at them still has every supply and state.
foreach fault $faults {
    puts "upf: [file tail $upf] $fault"
}
if {[llength $faults]} {
    exit 1
}
