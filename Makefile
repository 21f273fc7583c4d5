# Scan converter implementation

THREADS ?= 8
export THREADS
BUILD := build
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
include tools/tools.mk

.PHONY: all blocks ci-layout FORCE
# The blocks are laid out first, side by side under -j, and the top in a
# make of its own, so that it reads the blocks' own views and never the
# estimates made from their placement, whatever the job count.
blocks: plane_part-final map_engine-final
all:
	@$(MAKE) --no-print-directory blocks
	@$(MAKE) --no-print-directory scan_converter-final
FORCE:

# CI: the partition through global placement, its checks and its equivalence
ci-layout: plane_part-check plane_part-equivalence

# RTL of each level, as its design description lists it
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_plane_part ?= $(call design_files,plane_part)
RTL_map_engine ?= $(call design_files,map_engine)

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp is rewritten only when the hash of its inputs differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Hardened blocks, stage by stage
define block_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$(1).sdc
$(1)_SETUP := $(FLOW_LIB) flow/$(1)/setup.tcl $$($(1)_SDC) $$(wildcard tools/hooks/*.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-check $(1)-equivalence $(1)-picture
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-gplace: $$($(1)_DIR)/3_gplace.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-eco: $$($(1)_DIR)/6_eco.odb
$(1)-final: $$($(1)_DIR)/final.gds $$(foreach corner,slow typical fast,$$($(1)_DIR)/$(1)_$$(corner).lib)

# Synthesis at the slow corner
$$($(1)_DIR)/stamps/synth: FORCE
	$$(call stamp,$$(RTL_$(1)) $$($(1)_SDC) flow/lib/kit.tcl tools/synth.tcl)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	$$(SYNTHESIZE) $(1) $$(@D) $$(RTL_$(1)) > $$(@D)/1_synth.log 2>&1 || (tail -20 $$(@D)/1_synth.log; false)
	cp $$@ $$(@D)/synth.v

# Floorplan, scan swap and power grid
$$($(1)_DIR)/stamps/floorplan: FORCE $$($(1)_DIR)/1_synth.v
	$$(call stamp,$$($(1)_DIR)/1_synth.v $$($(1)_SETUP) flow/$(1)/floorplan.tcl flow/$(1)/power.tcl flow/scan/swap.tcl)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(LAYOUT) flow/$(1)/floorplan.tcl > $$(@D)/2_floorplan.log 2>&1 || (tail -20 $$(@D)/2_floorplan.log; false)

# Placement, scan stitch and repair
# One run makes both the global placement and the repaired placement.
$$($(1)_DIR)/stamps/place: FORCE $$($(1)_DIR)/2_floorplan.odb
	$$(call stamp,$$($(1)_DIR)/2_floorplan.odb $$($(1)_SETUP) flow/$(1)/place.tcl flow/scan/stitch.tcl)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/place
	$$(LAYOUT) flow/$(1)/place.tcl > $$(@D)/3_place.log 2>&1 || (tail -20 $$(@D)/3_place.log; false)
$$($(1)_DIR)/3_gplace.odb: $$($(1)_DIR)/3_place.odb

# Clock tree and repair on the propagated clock
$$($(1)_DIR)/stamps/cts: FORCE $$($(1)_DIR)/3_place.odb
	$$(call stamp,$$($(1)_DIR)/3_place.odb $$($(1)_SETUP) flow/$(1)/clock.tcl)
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(LAYOUT) flow/$(1)/clock.tcl > $$(@D)/4_cts.log 2>&1 || (tail -20 $$(@D)/4_cts.log; false)

# Global and detailed routing
$$($(1)_DIR)/stamps/route: FORCE $$($(1)_DIR)/4_cts.odb
	$$(call stamp,$$($(1)_DIR)/4_cts.odb $$($(1)_SETUP) flow/$(1)/route.tcl)
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/stamps/route
	$$(LAYOUT) flow/$(1)/route.tcl > $$(@D)/5_route.log 2>&1 || (tail -20 $$(@D)/5_route.log; false)

# Timing ECO on the routed database and its extracted parasitics
# A level that meets the margin is passed on unchanged.
$$($(1)_DIR)/stamps/eco: FORCE $$($(1)_DIR)/5_route.odb
	$$(call stamp,$$($(1)_DIR)/5_route.odb $$($(1)_DIR)/5_route.spef $$($(1)_SETUP))
$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/stamps/eco
	LEVEL=$(1) $$(LAYOUT) flow/lib/eco.tcl > $$(@D)/6_eco.log 2>&1 || (tail -20 $$(@D)/6_eco.log; false)

# Hand-off views, one session a corner, and the GDS
$$($(1)_DIR)/stamps/views: FORCE $$($(1)_DIR)/6_eco.odb
	$$(call stamp,$$($(1)_DIR)/6_eco.odb $$($(1)_DIR)/6_eco.spef $$($(1)_SETUP))
$$($(1)_DIR)/$(1)_slow.lib $$($(1)_DIR)/final.def &: $$($(1)_DIR)/stamps/views
	LEVEL=$(1) CORNERS=slow $$(LAYOUT) flow/lib/views.tcl > $$($(1)_DIR)/views_slow.log 2>&1 || (tail -20 $$($(1)_DIR)/views_slow.log; false)
$$($(1)_DIR)/$(1)_%.lib: $$($(1)_DIR)/stamps/views
	LEVEL=$(1) CORNERS=$$* $$(LAYOUT) flow/lib/views.tcl > $$($(1)_DIR)/views_$$*.log 2>&1 || (tail -20 $$($(1)_DIR)/views_$$*.log; false)
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def flow/lib/merge_gds.py
	$$(KLAYOUT_PYTHON) flow/lib/merge_gds.py $$< $$@ > $$($(1)_DIR)/gds.log 2>&1 || (tail -20 $$($(1)_DIR)/gds.log; false)

# Checks on the global placement: constraints, macros, supplies, floorplan
# and scan targets, and the placed netlist against the RTL
$(1)-check: $$($(1)_DIR)/3_gplace.odb
	LEVEL=$(1) $$(LAYOUT) flow/lib/check_placed.tcl > $$($(1)_DIR)/check_placed.log 2>&1 || (tail -20 $$($(1)_DIR)/check_placed.log; false)
	$$(PYTHON) scripts/check_floorplan.py $(1) $$($(1)_DIR)/3_gplace.def > $$($(1)_DIR)/check_floorplan.log || (grep -v ^pass $$($(1)_DIR)/check_floorplan.log; false)
	tail -1 $$($(1)_DIR)/check_floorplan.log
$$($(1)_DIR)/3_gplace.v: $$($(1)_DIR)/3_gplace.odb
	LEVEL=$(1) STAGE=3_gplace NETLIST=$$@ $$(LAYOUT) flow/lib/write_netlist.tcl > $$($(1)_DIR)/3_gplace.netlist.log 2>&1
$(1)-equivalence: $$($(1)_DIR)/3_gplace.v
	$$(EQUIVALENCE) $(1) $$< $$(RTL_$(1))

# Pictures for the run records
$(1)-picture: $$($(1)_DIR)/final.def
	DEF=$$< PNG=$$($(1)_DIR)/final.png PICTURE_SIZE=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/lib/picture.tcl > $$($(1)_DIR)/picture.log 2>&1
endef

$(foreach level,plane_part map_engine,$(eval $(call block_rules,$(level))))

include flow/scan_converter/top.mk

# Pictures of each level's spare groups, with the other cells left out
.PHONY: spare-pictures
SPARE_LEVELS := plane_part map_engine scan_converter
spare_picture_lefs_scan_converter = $(BUILD)/plane_part/plane_part.lef $(BUILD)/map_engine/map_engine.lef macros/imaging_pll.lef
# Below about 1600 pixels across the viewer leaves the top's cells out.
spare_picture_size_scan_converter = 1700
spare-pictures: $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/final.def)
	@set -e; $(foreach level,$(SPARE_LEVELS), \
	  DEF=$(BUILD)/$(level)/final.def PNG=$(BUILD)/$(level)/spares.png BLOCK_LEFS="$(spare_picture_lefs_$(level))" \
	    PICTURE_SIZE=$(or $(spare_picture_size_$(level)),800) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/spare_picture.tcl > $(BUILD)/$(level)/spare_picture.log 2>&1 \
	    || (tail -5 $(BUILD)/$(level)/spare_picture.log; false); \
	  grep '^spare groups drawn' $(BUILD)/$(level)/spare_picture.log;)

include checks.mk
include handoff.mk
include eco.mk

# Sign-off
# Every level is built to GDS and its views, the sign-off command runs on
# each in turn, and then the project's own checks. Each run's report is kept
# under build/signoff/LEVEL and its figures in runs/signoff.csv. Only a
# SIGNOFF PASS counts, so a level whose misses are all listed as open still
# fails the target.
SIGNOFF_LEVELS := plane_part map_engine scan_converter
SIGNOFF_CONFIGS := $(SIGNOFF_LEVELS)
SIGNOFF_JOBS ?= $(THREADS)
# A run writes its figures to runs/signoff.csv. RELEASE=1 applies the release
# bars instead, under which an open item fails and the figures are compared
# with that record.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory all
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  mkdir -p $(BUILD)/signoff_logs; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_logs/$$config.log 2>&1; \
	  tail -1 $(BUILD)/signoff_logs/$$config.log; \
	  tail -1 $(BUILD)/signoff_logs/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "sign-off not passed:$$failed"; false; fi
