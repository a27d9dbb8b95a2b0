# Unstitch one scan flop in a database: its SI pin is left unconnected
read_db $::env(DATABASE)
set block [ord::get_db_block]

set found {}
foreach inst [$block getInsts] {
    if {[string match $::env(INSTANCE) [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    puts "cut_scan: [llength $found] scan flops match $::env(INSTANCE)"
    exit 1
}
set flop [lindex $found 0]

set iterm [$flop findITerm SI]
set net [$iterm getNet]
if {$net eq "NULL"} {
    puts "cut_scan: SI of [$flop getName] is not connected"
    exit 1
}
$iterm disconnect
puts "cut_scan: SI of [$flop getName] taken off [$net getName]"
write_db $::env(DATABASE)
