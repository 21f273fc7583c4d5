# Hand-off views of every level and of the PLL, read back before they count

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := plane_part map_engine scan_converter
handoff_modes = $(shell $(PYTHON) scripts/handoff.py modes $(1))

# HANDOFF_TOP=eco hands off the released blocks with an ECO's top (eco.mk).
HANDOFF_TOP ?= release
handoff_top_final = $(if $(filter eco,$(HANDOFF_TOP)),eco-final,scan_converter-final)
handoff handoff-check: export LEVEL_DIR_scan_converter = $(if $(filter eco,$(HANDOFF_TOP)),$(ECO_TOP),$(BUILD)/scan_converter)

# Make brings every level's final stage up to date first. HANDOFF_AS_BUILT=1
# takes the routed databases and views as build/ holds them, and the
# manifest then says for each level whether they still follow from the
# checkout.
HANDOFF_FLOW = $(if $(HANDOFF_AS_BUILT),,$(foreach level,plane_part map_engine,$(level)-final) $(handoff_top_final))

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FLOW)
	$(PYTHON) scripts/handoff.py collect $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/logs
	@set -e; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)), \
	  echo "constraints $(level) $(mode)"; \
	  LEVEL=$(level) MODE=$(mode) SDC=$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc $(LAYOUT) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/logs/sdc_$(level)_$(mode).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/sdc_$(level)_$(mode).log; false);))
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF_DIR)

# Read-back of a hand-off folder: every file present, each bump on its feed
# points in the top's abstract, the abstracts and timing views in the timer,
# each level's netlist, parasitics and constraints linked and timed in every
# mode, and the GDS in KLayout
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/logs
	$(PYTHON) scripts/handoff.py present $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff.py bumps $(HANDOFF_DIR)
	@HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) scripts/handoff_abstracts.tcl > $(HANDOFF_DIR)/logs/abstracts.log 2>&1; status=$$?; \
	  grep -E '^(pass|handoff abstracts)' $(HANDOFF_DIR)/logs/abstracts.log || tail -5 $(HANDOFF_DIR)/logs/abstracts.log; \
	  test $$status = 0 && grep -q '^handoff abstracts PASS' $(HANDOFF_DIR)/logs/abstracts.log
	@set -e; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)), \
	  log=$(HANDOFF_DIR)/logs/timing_$(level)_$(mode).log; \
	  HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(level) MODE=$(mode) $(LAYOUT) scripts/handoff_timing.tcl > $$log 2>&1 || true; \
	  grep -E '^handoff timing' $$log || tail -5 $$log; \
	  grep -q '^handoff timing $(level) $(mode) PASS' $$log;))
	@$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/logs/gds.log 2>&1; status=$$?; \
	  cat $(HANDOFF_DIR)/logs/gds.log; \
	  test $$status = 0 && grep -q '^handoff gds PASS' $(HANDOFF_DIR)/logs/gds.log
