# Top level: block views, synthesis, floorplan, placement, clock tree and global route

TOP_DIR := $(BUILD)/scan_converter
TOP_SDC := constraints/scan_converter.sdc
TOP_SETUP := $(FLOW_LIB) flow/scan_converter/setup.tcl $(TOP_SDC) $(wildcard tools/hooks/*.tcl)
TOP_ESTIMATES := $(TOP_DIR)/estimates
RTL_scan_converter ?= $(call design_files,scan_converter)

.PHONY: scan_converter-views scan_converter-synth scan_converter-floorplan scan_converter-place scan_converter-clock scan_converter-grt scan_converter-picture
scan_converter-synth: $(TOP_DIR)/1_synth.v
scan_converter-floorplan: $(TOP_DIR)/2_floorplan.odb
scan_converter-place: $(TOP_DIR)/3_place.odb
scan_converter-clock: $(TOP_DIR)/4_cts.odb
scan_converter-grt: $(TOP_DIR)/5_1_grt.odb

# Block views
# A block's own views, once its layout has written them, replace the
# estimates made here from its latest placement, one corner a session.
view_corners := slow typical fast
define estimate_rules
$(TOP_ESTIMATES)/$(1)_$(2).lib: $$($(1)_DIR)/3_place.odb flow/scan_converter/block_views.tcl $$($(1)_SDC)
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) VIEW_DIR=$$(@D) $$(LAYOUT) flow/scan_converter/block_views.tcl > $$(@D)/$(1)_$(2).log 2>&1 || (tail -20 $$(@D)/$(1)_$(2).log; false)
endef
$(foreach level,plane_part map_engine,$(foreach corner,$(view_corners),$(eval $(call estimate_rules,$(level),$(corner)))))
$(TOP_ESTIMATES)/%.lef: $(TOP_ESTIMATES)/%_slow.lib ;

block_views = $(if $(wildcard $(BUILD)/$(1)/$(1).lef), \
  $(wildcard $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_*.lib), \
  $(TOP_ESTIMATES)/$(1).lef $(foreach corner,$(view_corners),$(TOP_ESTIMATES)/$(1)_$(corner).lib))
TOP_BLOCK_VIEWS = $(call block_views,plane_part) $(call block_views,map_engine)
scan_converter-views: $(TOP_BLOCK_VIEWS)

# Synthesis at the slow corner, with the blocks and the PLL as black boxes
# given by their slow views
TOP_BLACK_BOXES = $(filter %_slow.lib,$(TOP_BLOCK_VIEWS)) macros/imaging_pll_ss.lib
TOP_RTL = $(filter-out rtl/plane_part.sv rtl/map_engine.sv,$(RTL_scan_converter))
$(TOP_DIR)/stamps/synth: FORCE $(TOP_BLOCK_VIEWS)
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_BLACK_BOXES) flow/lib/kit.tcl tools/synth.tcl)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	BLACK_BOX_LIBS="$(TOP_BLACK_BOXES)" $(SYNTHESIZE) scan_converter $(@D) $(TOP_RTL) > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; false)

# Floorplan, scan swap and power grid, with the feed points for sign-off
$(TOP_DIR)/stamps/floorplan: FORCE $(TOP_DIR)/1_synth.v
	$(call stamp,$(TOP_DIR)/1_synth.v $(TOP_SETUP) $(TOP_BLOCK_VIEWS) flow/scan_converter/floorplan.tcl flow/scan_converter/power.tcl flow/scan/swap.tcl)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(LAYOUT) flow/scan_converter/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -20 $(@D)/2_floorplan.log; false)
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_floorplan.odb

# Placement, the top's own chains and repair
$(TOP_DIR)/stamps/place: FORCE $(TOP_DIR)/2_floorplan.odb
	$(call stamp,$(TOP_DIR)/2_floorplan.odb $(TOP_SETUP) flow/scan_converter/place.tcl flow/scan_converter/stitch.tcl flow/scan_converter/boundary.tcl)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place
	$(LAYOUT) flow/scan_converter/place.tcl > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; false)
$(TOP_DIR)/3_gplace.odb: $(TOP_DIR)/3_place.odb

# Clock tree, the forwarded clock and repair against it
$(TOP_DIR)/stamps/clock: FORCE $(TOP_DIR)/3_place.odb
	$(call stamp,$(TOP_DIR)/3_place.odb $(TOP_SETUP) flow/scan_converter/clock.tcl flow/scan_converter/boundary.tcl)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/clock
	$(LAYOUT) flow/scan_converter/clock.tcl > $(@D)/4_cts.log 2>&1 || (tail -20 $(@D)/4_cts.log; false)

# Global route and repair, with the congestion report
$(TOP_DIR)/stamps/grt: FORCE $(TOP_DIR)/4_cts.odb
	$(call stamp,$(TOP_DIR)/4_cts.odb $(TOP_SETUP) flow/scan_converter/route.tcl flow/scan_converter/boundary.tcl)
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/stamps/grt
	$(LAYOUT) flow/scan_converter/route.tcl > $(@D)/5_1_grt.log 2>&1 || (tail -20 $(@D)/5_1_grt.log; false)

# Picture of the placement
scan_converter-picture: $(TOP_DIR)/3_place.odb
	DEF=$(TOP_DIR)/3_place.def PNG=$(TOP_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/scan_converter/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Hold repair in bypass and then in shift, where the reference clock runs
# the core tree
$(TOP_DIR)/stamps/bypass: FORCE $(TOP_DIR)/5_1_grt.odb
	$(call stamp,$(TOP_DIR)/5_1_grt.odb $(TOP_SETUP) flow/scan_converter/modes.tcl)
$(TOP_DIR)/5_2_bypass.odb: $(TOP_DIR)/stamps/bypass
	MODE=bypass $(LAYOUT) flow/scan_converter/modes.tcl > $(@D)/5_2_bypass.log 2>&1 || (tail -20 $(@D)/5_2_bypass.log; false)
$(TOP_DIR)/stamps/shift: FORCE $(TOP_DIR)/5_2_bypass.odb
	$(call stamp,$(TOP_DIR)/5_2_bypass.odb $(TOP_SETUP) flow/scan_converter/modes.tcl)
$(TOP_DIR)/5_3_shift.odb: $(TOP_DIR)/stamps/shift
	MODE=shift $(LAYOUT) flow/scan_converter/modes.tcl > $(@D)/5_3_shift.log 2>&1 || (tail -20 $(@D)/5_3_shift.log; false)

# Detailed route, antenna repair, fill and extraction
.PHONY: scan_converter-route scan_converter-eco scan_converter-final
scan_converter-route: $(TOP_DIR)/5_route.odb
scan_converter-eco: $(TOP_DIR)/6_eco.odb
scan_converter-final: $(TOP_DIR)/final.gds $(foreach corner,$(view_corners),$(TOP_DIR)/scan_converter_$(corner).lib)

$(TOP_DIR)/stamps/route: FORCE $(TOP_DIR)/5_3_shift.odb
	$(call stamp,$(TOP_DIR)/5_3_shift.odb $(TOP_SETUP) flow/scan_converter/detail.tcl flow/scan_converter/boundary.tcl)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(LAYOUT) flow/scan_converter/detail.tcl > $(@D)/5_route.log 2>&1 || (tail -20 $(@D)/5_route.log; false)

# Timing ECO on the routed top, as for the blocks, then hold swaps timed one
# corner a session (hold.tcl), buffers at output ports still short of hold
# at FF (port_hold.tcl), and a check of each corner alone
$(TOP_DIR)/stamps/eco: FORCE $(TOP_DIR)/5_route.odb
	$(call stamp,$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.spef $(TOP_SETUP) flow/scan_converter/hold.tcl flow/scan_converter/port_hold.tcl)
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/stamps/eco
	LEVEL=scan_converter $(LAYOUT) flow/lib/eco.tcl > $(@D)/6_eco.log 2>&1 || (tail -20 $(@D)/6_eco.log; false)
	STEP=setup CORNERS=slow $(LAYOUT) flow/scan_converter/hold.tcl > $(@D)/6_hold_setup.log 2>&1 || (tail -20 $(@D)/6_hold_setup.log; false)
	STEP=hold CORNERS=fast $(LAYOUT) flow/scan_converter/hold.tcl > $(@D)/6_hold.log 2>&1 || (tail -20 $(@D)/6_hold.log; false)
	CORNERS=fast $(LAYOUT) flow/scan_converter/port_hold.tcl > $(@D)/6_port_hold.log 2>&1 || (tail -20 $(@D)/6_port_hold.log; false)
	STEP=check CORNERS=slow $(LAYOUT) flow/scan_converter/hold.tcl > $(@D)/6_hold_check_slow.log 2>&1 || (tail -20 $(@D)/6_hold_check_slow.log; false)
	STEP=check CORNERS=fast $(LAYOUT) flow/scan_converter/hold.tcl > $(@D)/6_hold_check_fast.log 2>&1 || (tail -20 $(@D)/6_hold_check_fast.log; false)

# Hand-off views of the whole block, one session a corner, and the GDS with
# the blocks' layouts merged in. The PLL stays an abstract.
$(TOP_DIR)/stamps/views: FORCE $(TOP_DIR)/6_eco.odb
	$(call stamp,$(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco.spef $(TOP_SETUP))
$(TOP_DIR)/scan_converter_slow.lib $(TOP_DIR)/final.def &: $(TOP_DIR)/stamps/views
	LEVEL=scan_converter CORNERS=slow $(LAYOUT) flow/lib/views.tcl > $(TOP_DIR)/views_slow.log 2>&1 || (tail -20 $(TOP_DIR)/views_slow.log; false)
$(TOP_DIR)/scan_converter_%.lib: $(TOP_DIR)/stamps/views
	LEVEL=scan_converter CORNERS=$* $(LAYOUT) flow/lib/views.tcl > $(TOP_DIR)/views_$*.log 2>&1 || (tail -20 $(TOP_DIR)/views_$*.log; false)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/lib/merge_gds.py $(BUILD)/plane_part/final.gds $(BUILD)/map_engine/final.gds
	$(KLAYOUT_PYTHON) flow/lib/merge_gds.py $< $@ \
	  --lef $(BUILD)/plane_part/plane_part.lef --lef $(BUILD)/map_engine/map_engine.lef --lef macros/imaging_pll.lef \
	  --block-gds $(BUILD)/plane_part/final.gds --block-gds $(BUILD)/map_engine/final.gds --abstract imaging_pll \
	  > $(TOP_DIR)/gds.log 2>&1 || (tail -20 $(TOP_DIR)/gds.log; false)

# Picture of the routed top
.PHONY: scan_converter-final-picture
scan_converter-final-picture: $(TOP_DIR)/final.def
	DEF=$< PNG=$(TOP_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/scan_converter/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1
