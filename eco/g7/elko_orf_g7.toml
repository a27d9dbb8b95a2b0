# Sign-off configuration of the top level with the partition after the change G7 of
# release 1.3.1: the top's own layout is that of release 1.3
include = ["signoff/elko_orf.limits.toml", "signoff/elko_orf.common.toml"]
design = "designs/elko_orf_g7.json"

[files]
synth = "build/elko_orf/synth.v"
def = "build/elko_orf/final.def"
gds = "build/elko_orf/g7.gds"

[[macro]]
name = "orf_part"
lef = "build/orf_part/g7_views/orf_part.lef"
gds = "build/orf_part/g7.gds"
lib = { slow = "build/orf_part/g7_views/orf_part_SS.lib", typical = "build/orf_part/g7_views/orf_part_TT.lib", fast = "build/orf_part/g7_views/orf_part_FF.lib" }
report = "build/signoff/orf_part_g7/report.json"

[frozen]
start = "build/elko_orf/final.def"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the top's netlist, placement and wires are those of release 1.3; only the partition inside it changed"
