# Simulator commands of the project's own checks, included by checks.mk

# RTL run in four states: option file, top, plusargs, log
four_state_run = timeout 900 poppy sim --threads 1 --seed 1 -f $(1) --top $(2) $(3) > $(4) 2>&1

# Netlist run with the kit's cell models and no delays, in the folder of its
# option file: option file, top, log, plusargs
netlist_run = (cd $(dir $(1)) && timeout 1800 poppy sim --threads 1 --seed 1 -nospecify -f $(notdir $(1)) --top $(2) $(4)) > $(abspath $(3)) 2>&1
