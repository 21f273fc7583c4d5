# Checks of the project's own, beside sign-off

include tools/checks.mk

CHECK_DIR ?= $(BUILD)/checks
CHECK_LEVELS := plane_part map_engine scan_converter
comma := ,
space := $(subst ,, )
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := macros/fakeram_256x64.v macros/fakeram7_128x64.v macros/imaging_pll.v

# Folder of each level's layout and views. The release 1.2 checks point the
# top's at the ECO (LEVEL_DIR_scan_converter).
level_dir = $(or $(LEVEL_DIR_$(1)),$(BUILD)/$(1))

.PHONY: recovery-bench power-sources-check checks view-corner-check reset-check reset-check-netlist slvt-check scan-flush clock-skew-check channel-check flat-timing \
  utilization-check clock-slew-check spare-reach-check
checks: recovery-bench reset-check reset-check-netlist slvt-check scan-flush clock-skew-check channel-check flat-timing \
  utilization-check clock-slew-check power-sources-check view-corner-check spare-reach-check

# The sign-off settings carry the feed points that the top floorplan wrote
power-sources-check: $(BUILD)/scan_converter/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py --check

# Each level's timing views, one corner a session: clock-to-output must fall
# from SS to TT to FF
view_libs = $(1)=$(subst $(space),$(comma),$(foreach corner,slow typical fast,$(call level_dir,$(1))/$(1)_$(corner).lib))

view-corner-check:
	$(PYTHON) scripts/check_view_corners.py $(foreach level,$(CHECK_LEVELS),$(call view_libs,$(level)))

# Four-state reset check of the top RTL
# A copy of the RTL list with one file swapped shows the check failing.
RESET_CHECK_RTL ?= $(RTL_scan_converter)
RESET_CASES := func func_running bypass shift

$(CHECK_DIR)/reset/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RESET_CHECK_RTL) $(MACRO_MODELS) "-v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
	  "-v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v" "-v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
	  tests/checks/reset_check_tb.sv > $@

reset-check: $(CHECK_DIR)/reset/files.f
	@failed=0; \
	for case in $(RESET_CASES); do \
	  log=$(CHECK_DIR)/reset/$$case.log; \
	  if $(call four_state_run,$<,reset_check_tb,+case=$$case,$$log) && grep -q '^RESET CHECK PASS' $$log; then \
	    echo "pass  $$(grep '^RESET CHECK case' $$log)"; \
	  else \
	    failed=1; echo "FAIL  reset check, case $$case ($$log)"; grep -E '^(FAIL|RESET CHECK case)' $$log | head -8; \
	  fi; \
	done; \
	test $$failed = 0

# The same check on the top's latest netlist with its blocks. Shift is left
# out there, because the scan flops take scan data and not the reset.
RESET_NETLIST_CASES := func func_running bypass
reset_netlists = $(CHECK_DIR)/scan/scan_converter.v $(CHECK_DIR)/scan/plane_part.v $(CHECK_DIR)/scan/map_engine.v

$(CHECK_DIR)/reset_netlist/files.f: $(reset_netlists) FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_flush.py models $(@D)/cells.v --model-dir $(CELL_MODELS)
	@printf '%s\n' $(abspath $(@D)/cells.v $(MACRO_MODELS) $(reset_netlists) tests/checks/reset_check_tb.sv) > $@

reset-check-netlist: $(CHECK_DIR)/reset_netlist/files.f
	@failed=0; \
	for case in $(RESET_NETLIST_CASES); do \
	  log=$(CHECK_DIR)/reset_netlist/$$case.log; \
	  if $(call netlist_run,$<,reset_check_tb,$$log,+case=$$case) && grep -q '^RESET CHECK PASS' $$log; then \
	    echo "pass  netlist $$(grep '^RESET CHECK case' $$log)"; \
	  else \
	    failed=1; echo "FAIL  netlist reset check, case $$case ($$log)"; grep -E '^(FAIL|RESET CHECK case)' $$log | head -8; \
	  fi; \
	done; \
	test $$failed = 0

# SLVT share, from each level's latest layout or else its netlist
slvt_source = $(firstword $(wildcard $(foreach stage,final.def 5_route.def 4_cts.def 3_place.def 2_floorplan.def 1_synth.v,$(call level_dir,$(1))/$(stage))))

slvt-check:
	$(PYTHON) scripts/check_slvt.py $(foreach level,$(CHECK_LEVELS),$(level)=$(call slvt_source,$(level)))

# Scan flush through every chain of each level's latest stitched layout.
# The top runs with its blocks' netlists in place, so that its partition
# chains are flushed through the blocks.
scan_def = $(firstword $(wildcard $(foreach stage,final 5_route 4_cts 3_place,$(call level_dir,$(1))/$(stage).def)))
block_lef = $(firstword $(wildcard $(BUILD)/$(1)/$(1).lef $(BUILD)/scan_converter/estimates/$(1).lef))
scan_netlists_plane_part := $(CHECK_DIR)/scan/plane_part.v
scan_netlists_map_engine := $(CHECK_DIR)/scan/map_engine.v
scan_netlists_scan_converter := $(CHECK_DIR)/scan/scan_converter.v $(scan_netlists_plane_part) $(scan_netlists_map_engine)
scan_block_lefs_scan_converter = $(call block_lef,plane_part) $(call block_lef,map_engine)

$(CHECK_DIR)/scan/%.v: FORCE
	@mkdir -p $(@D)
	@test -n "$(call scan_def,$*)" || (echo "FAIL  no stitched layout of $* under $(call level_dir,$*)"; false)
	DEF=$(call scan_def,$*) BLOCK_LEFS="$(scan_block_lefs_$*)" NETLIST=$@ \
	  timeout 900 openroad -threads 1 -no_init -no_splash -exit scripts/def_netlist.tcl > $(@D)/$*.netlist.log 2>&1 \
	  || (tail -20 $(@D)/$*.netlist.log; false)
	@grep '^warning' $(@D)/$*.netlist.log || true

define scan_flush_rules
.PHONY: scan-flush-$(1)
scan-flush: scan-flush-$(1)
scan-flush-$(1): $$(scan_netlists_$(1))
	$$(PYTHON) scripts/scan_flush.py prepare $(1) $$(scan_netlists_$(1)) --out $$(CHECK_DIR)/scan/$(1) \
	  --model-dir $$(CELL_MODELS) --models $$(MACRO_MODELS)
	@rm -f $$(CHECK_DIR)/scan/$(1)/shift.txt
	$$(call netlist_run,$$(CHECK_DIR)/scan/$(1)/files.f,scan_flush_tb,$$(CHECK_DIR)/scan/$(1)/run.log) \
	  || (tail -20 $$(CHECK_DIR)/scan/$(1)/run.log; false)
	$$(PYTHON) scripts/scan_flush.py judge $$(CHECK_DIR)/scan/$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_flush_rules,$(level))))

# Forwarded clock skew at SS and FF against every voxel port flop, one session
# a corner, on the routed top.
# SKEW_ESTIMATE=1 measures the latest placed top on placement estimates.
SKEW_CORNERS := slow fast
skew_dir = $(call level_dir,scan_converter)
skew_def = $(if $(SKEW_ESTIMATE),$(call scan_def,scan_converter),$(firstword $(wildcard $(skew_dir)/final.def $(skew_dir)/5_route.def)))
skew_spef = $(if $(SKEW_ESTIMATE),,$(firstword $(wildcard $(skew_dir)/6_eco.spef $(skew_dir)/5_route.spef)))
block_lib = $(firstword $(wildcard $(BUILD)/$(1)/$(1)_$(2).lib $(TOP_ESTIMATES)/$(1)_$(2).lib))

skew_log = $(CHECK_DIR)/clock_skew_$(1).log
skew_run = CORNER=$(1) DEF=$(skew_def) SPEF="$(skew_spef)" \
  BLOCK_LEFS="$(call block_lef,plane_part) $(call block_lef,map_engine)" \
  BLOCK_LIBS="$(call block_lib,plane_part,$(1)) $(call block_lib,map_engine,$(1))" \
  timeout 1800 openroad -threads 1 -no_init -no_splash -exit scripts/forwarded_clock_skew.tcl > $(skew_log) 2>&1; \
  grep -E '^(voxel port flops|vox_clk arrival|forwarded clock skew)' $(skew_log) || tail -5 $(skew_log); \
  grep -q '^forwarded clock skew .* PASS' $(skew_log)

clock-skew-check:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(skew_def)" || (echo "FAIL  forwarded clock skew: the top has no routed layout"; false)
	@test -n "$(SKEW_ESTIMATE)$(skew_spef)" || (echo "FAIL  forwarded clock skew: the top has no extracted parasitics"; false)
	@failed=0; \
	$(foreach corner,$(SKEW_CORNERS),{ $(call skew_run,$(corner)); } || failed=1;) \
	test $$failed = 0

# Channel widths between the plane partitions of the top
channel_def = $(firstword $(wildcard $(foreach stage,final 5_route 4_cts 3_place 2_floorplan,$(call level_dir,scan_converter)/$(stage).def)))

channel-check:
	@test -n "$(channel_def)" || (echo "FAIL  channel widths: the top has no layout"; false)
	$(PYTHON) scripts/check_channels.py $(channel_def) $(call block_lef,plane_part)

# Flat timing of the top with its blocks as netlists and extracted
# parasitics, every mode at SS and FF, one session each and four at a time
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_TOP_NETLIST ?= $(call level_dir,scan_converter)/scan_converter.v
FLAT_TOP_SPEF ?= $(call level_dir,scan_converter)/6_eco.spef
FLAT_CASES := $(foreach corner,slow fast,$(foreach mode,func bypass shift,$(corner)_$(mode)))

flat-timing:
	@test -f "$(FLAT_TOP_SPEF)" || (echo "FAIL  flat timing: no extracted parasitics of the top ($(FLAT_TOP_SPEF))"; false)
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -k -j 4 $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/$(case).log) \
	  || (echo "FAIL  flat timing, logs and reports in $(FLAT_DIR)"; false)

$(FLAT_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) THREADS=1 REPORT_DIR=$(@D) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  timeout 1800 $(LAYOUT) scripts/flat_timing.tcl > $@ 2>&1; status=$$?; \
	  grep -E '^flat timing .*(PASS|FAIL)' $@ || tail -5 $@; \
	  test $$status = 0 && grep -q '^flat timing $(subst _, ,$*) registers setup .* PASS$$' $@

# Utilization of each hardened block's routed layout against its floorplan
# target
UTILIZATION_LEVELS := plane_part map_engine

utilization-check:
	@mkdir -p $(CHECK_DIR)/utilization
	@failed=0; \
	for level in $(UTILIZATION_LEVELS); do \
	  log=$(CHECK_DIR)/utilization/$$level.log; \
	  LEVEL=$$level DB=$(BUILD)/$$level/6_eco.odb timeout 600 $(LAYOUT) scripts/check_utilization.tcl > $$log 2>&1; status=$$?; \
	  grep '^utilization ' $$log || tail -5 $$log; \
	  test $$status = 0 && grep -q "^utilization $$level: .* PASS$$" $$log || failed=1; \
	done; \
	test $$failed = 0

# Clock slew at every pin of the clock network of each level's final layout,
# one session a level, corner and mode, four at a time
SLEW_DIR := $(CHECK_DIR)/clock_slew
slew_modes_scan_converter := func bypass shift
slew_modes_plane_part := func shift
slew_modes_map_engine := func shift
slew_logs := $(foreach level,$(CHECK_LEVELS),$(foreach corner,slow typical fast, \
  $(foreach mode,$(slew_modes_$(level)),$(SLEW_DIR)/$(level).$(corner).$(mode).log)))

clock-slew-check:
	@mkdir -p $(SLEW_DIR)
	@$(MAKE) --no-print-directory -k -j 4 $(slew_logs) > $(SLEW_DIR)/make.log 2>&1; status=$$?; \
	for log in $(slew_logs); do grep '^clock slew ' $$log || { echo "FAIL  clock slew, no verdict in $$log"; tail -3 $$log; }; done; \
	test $$status = 0 || (echo "FAIL  clock slew, logs and reports in $(SLEW_DIR)"; false)

slew_level = $(word 1,$(subst ., ,$*))

$(SLEW_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@LEVEL=$(slew_level) CORNER=$(word 2,$(subst ., ,$*)) MODE=$(word 3,$(subst ., ,$*)) \
	  DB=$(call level_dir,$(slew_level))/6_eco.odb SPEF=$(call level_dir,$(slew_level))/6_eco.spef \
	  THREADS=1 REPORT_DIR=$(@D) timeout 900 $(LAYOUT) scripts/clock_slew.tcl > $@ 2>&1 && \
	  grep -Eq '^clock slew $(subst ., ,$*): .*(PASS|no limit at [a-z]+)$$' $@

# Spare groups of each routed level: reach from the logic cells, ties, open
# outputs and the clock source of every spare flop. The log keeps the clock
# listing.
spare_lefs = macros/imaging_pll.lef $(call block_lef,plane_part) $(call block_lef,map_engine)

spare-reach-check:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/spare_reach.py $(foreach level,$(CHECK_LEVELS),$(level)=$(call level_dir,$(level))/final.def) \
	  --lef $(spare_lefs) > $(CHECK_DIR)/spare_reach.log; status=$$?; \
	  grep -v '^pass  [a-z_]*: spare_g[0-9]*_dff_[0-9] clock ' $(CHECK_DIR)/spare_reach.log; \
	  test $$status = 0

# Recovery after a fabric reset (specification, Status): the top bench's four
# recovery tests, each a run of its own
RECOVERY_TESTS := recovery_open recovery_kernel recovery_last_plane recovery_in_plane

$(CHECK_DIR)/recovery/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_scan_converter) $(MACRO_MODELS) "-v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
	  "-v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v" "-v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
	  tb/scan_converter_tb.sv > $@

recovery-bench: $(CHECK_DIR)/recovery/files.f
	@failed=0; \
	for test in $(RECOVERY_TESTS); do \
	  log=$(CHECK_DIR)/recovery/$$test.log; \
	  if $(call four_state_run,$<,scan_converter_tb,+test=$$test,$$log) && grep -q '^BENCH PASS' $$log; then \
	    echo "pass  $$(grep "^$$test: " $$log)"; \
	  else \
	    failed=1; echo "FAIL  $$test ($$log)"; grep -E '^(FAIL|$$test: )' $$log | head -8; \
	  fi; \
	done; \
	test $$failed = 0

# Equivalence proofs of surviving mutants, outside make checks: one gives no
# answer within its budget, which fails, and stays listed in signoff/pending
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutants/prove.sh
