# Layout after placement: clock tree, routing, final database, GDS and the
# partitions' routed views
include tools/backend.mk

BACKEND_SETTINGS = flow/backend.tcl $(LAYOUT_SETTINGS)

# clock tree, SRAMs hung on it, repair at both corners
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_corners,$*,flow/cts.tcl,$<),4_cts)

# global route, repair on its wires
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/global_route.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_corners,$*,flow/global_route.tcl,$<),5_1_grt)

# detailed route
$(BUILD)/%/5_route.odb: $(BUILD)/%/5_1_grt.odb flow/route.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_corners,$*,flow/route.tcl,$<),5_route)

# repair of what is left on the extracted routes
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_route.odb flow/eco.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_corners,$*,flow/eco.tcl,$<),5_3_eco)

# The level at timing closure: fill, database, DEF and SPEF of the ECO stage's
# result, as the final stage makes them, with its reports in reports/closure.
# The top is laid out against the timing views of this database
# (views/routed), so that the pad stage below, which moves no cell and
# reroutes some hundreds of nets, does not lay the top out anew: its views
# differ from these in the last digits, and the top's placement and clock
# tree follow any change of its inputs. Sign-off, flat timing and the
# hand-off read the final database and its views (views/final).
$(BUILD)/%/5_5_closure.odb: $(BUILD)/%/5_3_eco.odb flow/finish.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,mkdir -p $(@D)/reports/closure && \
	  $(subst REPORTS=$(@D)/reports ,REPORTS=$(@D)/reports/closure ,$(call layout_corners,$*,flow/finish.tcl,$<)),5_5_closure)

$(BUILD)/%/5_5_closure.def $(BUILD)/%/5_5_closure.spef: $(BUILD)/%/5_5_closure.odb ;

# the grid's M3 via pads drawn 38 nm tall, the nets near them rerouted
# (flow/pad_eco.tcl)
$(BUILD)/%/5_4_pads.odb: $(BUILD)/%/5_3_eco.odb flow/pad_eco.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_corners,$*,flow/pad_eco.tcl,$<),5_4_pads)

# fill, final database, DEF and SPEF, extracted timing
$(BUILD)/%/6_final.odb: $(BUILD)/%/5_4_pads.odb flow/finish.tcl $$(BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_corners,$*,flow/finish.tcl,$<),6_final)

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb ;

# GDS, merged with the kit's cell layouts; the SRAMs have none and stay black boxes
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --def $(1) --top $(2) --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$(2)) --gds $(GDS_FILES) --allow-empty 'fakeram.*' --output $@

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/merge_gds.py FORCE
	$(call run_stage,$(call merge_gds,$<,$*),6_gds)

# An abstract from flow/abstract.tcl, blocked up to the outline, with the
# metal and cuts that the level's GDS draws past the outline added as
# blockages: ABSTRACT GDS
abstract_overhang = $(PYTHON_EXE) scripts/abstract_overhang.py --lef $(1) --gds $(2) --tech $(KLAYOUT_TECH) \
  --tech-lef $(TECH_LEF) --output $@

# Design slew at each partition's clock port, in ps, by corner. The
# clock-port latency is measured at it, and flat timing holds every copy's
# clock pin to it. Flat timing reads the slew at the copy's first clock cell,
# past the port's own wire (2 ps more for the lane at SS). The lane's values
# were set while each lane's rib drove its pin from the spine (lane 2 read
# 106.1 ps at SS in run 017i). A repeater in each lane's channel now brings
# the pins 34 to 46 ps (run 019), and the top's tree keeps them within 80% of
# these values (flow/top_cts.tcl, ribs). The values stay: the latency at them
# is some 7 ps later at SS than at the pins' real edge, which the top's lead
# counts with (flow/fre_top.tcl, root_lead), while values at the real edge
# moved the top's budget views and placement, and its hold buffers missed
# their target in four trial layouts of run 019 (10.26 to 11.06%).
CLOCK_PORT_SLEW_fre_lane_slow := 110
CLOCK_PORT_SLEW_fre_lane_typical := 100
CLOCK_PORT_SLEW_fre_lane_fast := 100
CLOCK_PORT_SLEW_fre_combine_slow := 35
CLOCK_PORT_SLEW_fre_combine_typical := 25
CLOCK_PORT_SLEW_fre_combine_fast := 25

# Timing views of a partition, each corner in a session of its own, with the
# clock-port latency of each corner: at timing closure for the top's layout
# (views/routed, reports/clock_port_latency_CORNER.txt), and of the final
# database for sign-off, flat timing and the hand-off (views/final,
# reports/final/clock_port_latency_CORNER.txt).
define routed_view_rule
$(BUILD)/$(1)/views/routed/$(1)_$(2).lib: $(BUILD)/$(1)/5_5_closure.odb $(BUILD)/$(1)/5_5_closure.spef flow/routed_view.tcl \
  flow/backend.tcl flow/common.tcl flow/$(1).tcl $$$$(call level_sdc,$(1)) FORCE
	$$(call run_stage,$$(call layout_corner,$(1),flow/routed_view.tcl,$$<,$(2),$(BUILD)/$(1)/5_5_closure.spef),routed_view_$(2))

$(BUILD)/$(1)/views/final/$(1)_$(2).lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/routed_view.tcl \
  flow/backend.tcl flow/common.tcl flow/$(1).tcl $$$$(call level_sdc,$(1)) FORCE
	$$(call run_stage,mkdir -p $(BUILD)/$(1)/reports/final && \
	  $$(call layout_corner,$(1),flow/routed_view.tcl,$$<,$(2),$(BUILD)/$(1)/6_final.spef,$(BUILD)/$(1)/reports/final),final_view_$(2))
endef

define routed_views_rule
$(BUILD)/$(1)/views/routed/$(1).outline.lef: $(BUILD)/$(1)/6_final.odb flow/abstract.tcl flow/common.tcl flow/$(1).tcl FORCE
	$$(call run_stage,$$(call layout,$(1),flow/abstract.tcl,$$<),routed_abstract)

$(BUILD)/$(1)/views/routed/$(1).lef: $(BUILD)/$(1)/views/routed/$(1).outline.lef $(BUILD)/$(1)/6_final.gds \
  scripts/abstract_overhang.py FORCE
	$$(call run_stage,$$(call abstract_overhang,$$<,$(BUILD)/$(1)/6_final.gds) \
	  --pieces $(BUILD)/$(1)/views/routed/$(1).overhang.txt,routed_abstract_overhang)

$(BUILD)/$(1)/views/routed/$(1).overhang.txt: $(BUILD)/$(1)/views/routed/$(1).lef ;

$(BUILD)/$(1)/reports/clock_port_latency.txt: $(BUILD)/$(1)/views/routed/$(1).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/routed/$(1)_$(corner).lib)
	@cat $(foreach corner,$(CORNERS),$(BUILD)/$(1)/reports/clock_port_latency_$(corner).txt) > $$@
	@cat $$@

$(BUILD)/$(1)/reports/final/clock_port_latency.txt: $(BUILD)/$(1)/views/routed/$(1).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/final/$(1)_$(corner).lib)
	@cat $(foreach corner,$(CORNERS),$(BUILD)/$(1)/reports/final/clock_port_latency_$(corner).txt) > $$@
	@cat $$@
endef

$(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval $(call routed_view_rule,$(level),$(corner)))))
$(foreach level,$(PARTITIONS),$(eval $(call routed_views_rule,$(level))))

# targets by level
BACKEND_SHORT_fre_lane := lane
BACKEND_SHORT_fre_combine := combine

define backend_targets
.PHONY: $(BACKEND_SHORT_$(1))-cts $(BACKEND_SHORT_$(1))-grt $(BACKEND_SHORT_$(1))-route $(BACKEND_SHORT_$(1))-final $(BACKEND_SHORT_$(1))-gds $(BACKEND_SHORT_$(1))-routed-views
$(BACKEND_SHORT_$(1))-cts: $(BUILD)/$(1)/4_cts.odb
$(BACKEND_SHORT_$(1))-grt: $(BUILD)/$(1)/5_1_grt.odb
$(BACKEND_SHORT_$(1))-route: $(BUILD)/$(1)/5_route.odb
$(BACKEND_SHORT_$(1))-final: $(BUILD)/$(1)/6_final.odb
$(BACKEND_SHORT_$(1))-gds: $(BUILD)/$(1)/6_final.gds
$(BACKEND_SHORT_$(1))-routed-views: $(BUILD)/$(1)/reports/clock_port_latency.txt $(BUILD)/$(1)/reports/final/clock_port_latency.txt
endef
$(foreach level,$(PARTITIONS),$(eval $(call backend_targets,$(level))))

# routed pictures of the partitions for the documents
DOC_IMAGES ?= doc/images
PARTITION_PICTURE_RESOLUTION ?= 0.384
PARTITION_PICTURES := $(foreach level,$(PARTITIONS),$(DOC_IMAGES)/$(level)_routed.png)
$(PARTITION_PICTURES): $(DOC_IMAGES)/%_routed.png: $(BUILD)/%/6_final.def flow/routed_picture.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@echo "$@: picture"
	@env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=$(PARTITION_PICTURE_RESOLUTION) BLOCK_LEFS="" \
	  $(OPENROAD) -no_splash -exit flow/routed_picture.tcl > $(BUILD)/$*/logs/doc_picture_routed.log 2>&1 && [ -f $@ ] || \
	  { tail -n 20 $(BUILD)/$*/logs/doc_picture_routed.log; exit 1; }

.PHONY: partition-routed-pictures
partition-routed-pictures: $(PARTITION_PICTURES)
