# Layout steps that take the layout tool's own commands. The flow's scripts reach them
# through these procedures (flow/lib/backend.tcl sources this file), so that another
# layout tool takes the step by a change here alone.

# Setup, hold, slew and load repaired on extracted wires, in up to ROUNDS rounds, each
# with a new route of the nets that it changed. RULES is the extraction rules file.
proc repair_on_extracted_wires {rounds setup_margin hold_margin rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin \
        -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# The share of cell area that timing repair gives for each percent of the period, for a
# level whose core has room and whose area is fixed by its outline. RATIO is the percent
# of area that 1 % of the period is worth.
proc value_period_over_area {ratio} {
    set_opt_config -area_per_period $ratio
}
