# Tool commands of the flow, included by the Makefile

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
EQUIVALENCE = tools/equivalence.sh

# Scripts that the layout stages source at their end, by stage name
export FLOW_HOOKS := $(CURDIR)/tools/hooks
