# ASAP7 views as the installed flow lays them out

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavours by their file tag and cell suffix
array set vt_file {LVT L RVT R SLVT SL}

proc vt_suffix {vt} {
    return _ASAP7_75t_$::vt_file($vt)
}

proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_$::vt_file($vt)_1x_220121a.lef
}

# Corner is SS, TT or FF
proc cell_libs {vt corner} {
    set dir $::platform_dir/lib/NLDM
    set libs {}
    foreach group {AO OA SIMPLE} {
        lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $libs
}

# The fakerams ship one typical view, which serves every corner. A hardened level of our
# own has a model for each corner in its views folder (hardened, from the parent's setup).
proc macro_lef {name} {
    if {[info exists ::hardened] && [dict exists $::hardened $name]} {
        return [dict get $::hardened $name]/$name.lef
    }
    return $::platform_dir/lef/$name.lef
}

proc macro_lib {name {corner SS}} {
    if {[info exists ::hardened] && [dict exists $::hardened $name]} {
        return [dict get $::hardened $name]/${name}_$corner.lib
    }
    return $::platform_dir/lib/NLDM/$name.lib
}
