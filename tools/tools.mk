# Team tools, included by flow/flow.mk, with versions and steps in *Team tools*

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
# Four-state runs go through a hook that holds the simulator's own options
FOUR_STATE_SIM := tools/four_state_sim
EQUIV_TOOL := eqcheck

# Four threads for every run, so that results repeat
THREADS := 4

# Synthesis script and layout command line
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
