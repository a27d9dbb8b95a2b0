# Synthesis of one level; make passes BLOCK, BLOCK_DIR, OUT and THREADS
source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(OUT)
set reports [file dirname $out]
set_thread_count $::env(THREADS)

# Cells of every flavour, macros last
foreach vt $vt_order {
    foreach lib [cell_libs $vt SS] {
        read_liberty $lib
    }
}
foreach macro $macros {
    read_liberty [macro_lib $macro]
}

read_lef $tech_lef
foreach vt $vt_order {
    read_lef [cell_lef $vt]
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}

# Cells kept out
# Flops come from the first flavour alone, and only flops that have a scan twin are used
# (no DFFHQx4), so that layout can swap every one to SDFH. No latches.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* DFFLQx* DHL* DLL*}
foreach vt [lrange $vt_order 1 end] {
    lappend barred DFF*[vt_suffix $vt]
}
set_dont_use $barred

set_tie_cells -high [list TIEHIx1[vt_suffix [lindex $vt_order 0]] H] \
    -low [list TIELOx1[vt_suffix [lindex $vt_order 0]] L]

# Registers as written, for the sign-off's register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -library_dir $rtl_dir {*}$rtl_files
read_sdc -read_dir constraints -read_dir /opt/signoff $flow_sdc

# Wrappers kept whole, such as clock gates and clamps, by instance name
set kept {}
foreach pattern $kept_instances {
    lappend kept {*}[get_cells -hierarchical -quiet $pattern]
}
if {[llength $kept]} {
    set_dont_touch $kept
}
puts "synthesis: [llength $kept] instances kept whole"

# Registers that share a load enable get a clock gate of the kit in place of their hold
# multiplexers, where the block names the gate. The gates' test pins are tied low here and
# go to scan_en in layout.
if {[info exists clock_gate_cell]} {
    set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits \
        {*}[expr {[info exists clock_gate_registers] ? $clock_gate_registers : {}}]
}

synthesize -stages $reports/stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
