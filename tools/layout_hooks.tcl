# Layout steps that take the layout tool's own commands. The flow's scripts reach them
# through these procedures (flow/lib/backend.tcl sources this file), so that another
# layout tool takes the step by a change here alone.

# Setup, hold, slew and load repaired on extracted wires, in up to ROUNDS rounds, each
# with a new route of the nets that it changed. RULES is the extraction rules file.
proc repair_on_extracted_wires {rounds setup_margin hold_margin rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin \
        -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
