# A functional ECO on the released top
#
# The release's sources stay as they are. An ECO's patches, in eco/, are
# applied to a copy under build/eco/src, which its synthesis, bench and
# sign-off read. Its layout stage, a script on the released top's routed
# database that writes build/eco/scan_converter/6_eco.odb and .spef, and its
# sign-off configuration belong to the ECO itself.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TOP := $(ECO_DIR)/scan_converter
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model designs
# Cases that the patched model writes for the ECO's own tests
ECO_CASES ?=

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_TOP)/1_synth.v

# Patched copy of the sources
$(ECO_DIR)/stamps/sources: FORCE
	$(call stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort))
$(ECO_DIR)/design.json: $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	$(if $(ECO_CASES),cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py $(ECO_CASES) > /dev/null)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/designs/scan_converter.json $(ECO_SRC) $@

# Synthesis of the patched top, against the released blocks' slow views
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BLACK_BOXES = $(BUILD)/plane_part/plane_part_slow.lib $(BUILD)/map_engine/map_engine_slow.lib macros/imaging_pll_ss.lib
$(ECO_TOP)/stamps/synth: FORCE $(ECO_DIR)/design.json $(ECO_BLACK_BOXES)
	$(call stamp,$(ECO_RTL) $(TOP_SDC) $(ECO_BLACK_BOXES) flow/lib/kit.tcl tools/synth.tcl)
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/stamps/synth
	BLACK_BOX_LIBS="$(ECO_BLACK_BOXES)" $(SYNTHESIZE) scan_converter $(@D) $(ECO_RTL) > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; false)

# Patch: the changed registers' cones against the released routed netlist
ECO_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(ECO_TOP)/routed.v: $(TOP_DIR)/6_eco.odb flow/scan_converter/eco_netlist.tcl
	@mkdir -p $(@D)
	$(LAYOUT) flow/scan_converter/eco_netlist.tcl > $(@D)/routed.log 2>&1 || (tail -20 $(@D)/routed.log; false)
$(ECO_TOP)/stamps/patch: FORCE $(ECO_TOP)/1_synth.v $(ECO_TOP)/routed.v
	$(call stamp,$(TOP_DIR)/1_synth.v $(ECO_TOP)/1_synth.v $(ECO_TOP)/routed.v scripts/eco_cone.py)
$(ECO_TOP)/patch.tcl: $(ECO_TOP)/stamps/patch
	$(PYTHON) scripts/eco_cone.py $(TOP_DIR)/1_synth.v $(ECO_TOP)/1_synth.v $(ECO_TOP)/routed.v \
	  $(ECO_LIBERTY_DIR) $@ $(ECO_TOP)/cone.txt

# Views of the ECO top, one corner a session, and the GDS with the released
# blocks merged in
.PHONY: eco-final
eco-final: $(ECO_TOP)/final.gds $(foreach corner,$(view_corners),$(ECO_TOP)/scan_converter_$(corner).lib)
$(ECO_TOP)/stamps/views: FORCE $(ECO_TOP)/6_eco.odb
	$(call stamp,$(ECO_TOP)/6_eco.odb $(ECO_TOP)/6_eco.spef $(TOP_SETUP) flow/scan_converter/eco_views.tcl)
$(ECO_TOP)/scan_converter_slow.lib $(ECO_TOP)/final.def &: $(ECO_TOP)/stamps/views
	CORNERS=slow $(LAYOUT) flow/scan_converter/eco_views.tcl > $(ECO_TOP)/views_slow.log 2>&1 || (tail -20 $(ECO_TOP)/views_slow.log; false)
$(ECO_TOP)/scan_converter_%.lib: $(ECO_TOP)/stamps/views
	CORNERS=$* $(LAYOUT) flow/scan_converter/eco_views.tcl > $(ECO_TOP)/views_$*.log 2>&1 || (tail -20 $(ECO_TOP)/views_$*.log; false)
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/lib/merge_gds.py $(BUILD)/plane_part/final.gds $(BUILD)/map_engine/final.gds
	$(KLAYOUT_PYTHON) flow/lib/merge_gds.py $< $@ \
	  --lef $(BUILD)/plane_part/plane_part.lef --lef $(BUILD)/map_engine/map_engine.lef --lef macros/imaging_pll.lef \
	  --block-gds $(BUILD)/plane_part/final.gds --block-gds $(BUILD)/map_engine/final.gds --abstract imaging_pll \
	  > $(ECO_TOP)/gds.log 2>&1 || (tail -20 $(ECO_TOP)/gds.log; false)

# Picture of the ECO top
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/final.def
	DEF=$< PNG=$(ECO_TOP)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/scan_converter/picture.tcl > $(ECO_TOP)/picture.log 2>&1

# The project's own checks on release 1.2: the top's layout, views and RTL
# are the ECO's, the blocks are the release's
ECO_CHECK_RTL = $(addprefix $(ECO_SRC)/,$(RTL_scan_converter))
.PHONY: eco-checks
eco-checks: eco-final
	$(MAKE) --no-print-directory -k checks LEVEL_DIR_scan_converter=$(ECO_TOP) CHECK_DIR=$(ECO_DIR)/checks \
	  RESET_CHECK_RTL="$(ECO_CHECK_RTL)"
