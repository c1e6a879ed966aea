# Antwren-FRE: synthesis and layout of the lane, the combine partition and the top

LEVELS := fre_lane fre_combine fre_top
BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CONSTRAINTS ?= constraints
SDC_SUPPORT ?= /opt/signoff
OPENROAD ?= openroad

.DEFAULT_GOAL := place
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE synth place floorplan views pictures counts

# sources, packages first
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
BLACKBOXES_fre_top := fre_lane fre_combine

# Placed views of a partition, from this checkpoint, serve early work on the
# top; the top's layout stages read the routed views, so that a build from a
# clean checkout and a later one lay out the same top.
ABSTRACT_SOURCE ?= 3_place
PARTITIONS := fre_lane fre_combine
CORNERS := slow typical fast
# The top's layout stages read the partitions' routed abstracts blocked up
# to the outline. The metal that a partition draws past its outline is
# blocked at the top's last routing stage, which reroutes the nets that come
# too close to it (flow/overhang_eco.tcl); a top laid out with that metal
# blocked in every stage missed flat timing at SS (run 020).
BLOCK_LEFS_fre_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/routed/$(level).outline.lef)
BLOCK_LIBS_fre_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/budget/$(level)_slow.lib)

$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= $(CONSTRAINTS)/$(level).sdc))

# kit by corner, RVT first, then LVT and SLVT; synthesis and layout use the slow one
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
CELL_LIBS := $(call corner_libs,SS)
LIB_FILES := $(strip $(CELL_LIBS) $(MACRO_LIBS))

# The SRAMs have a typical view only, which serves every corner.
LIB_FILES_slow := $(LIB_FILES)
LIB_FILES_typical := $(strip $(call corner_libs,TT) $(MACRO_LIBS))
LIB_FILES_fast := $(strip $(call corner_libs,FF) $(MACRO_LIBS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Flops without a scan twin (DFFHQx4, DFFLQx4), the asynchronous flop and
# latches are barred, so that every register can become a scan flop. The
# small and fractional drives stay barred as in the kit's own flow.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

export PLATFORM_DIR LIB_FILES TECH_LEF SC_LEFS MACRO_LEFS DONT_USE_CELLS
KIT := $(PLATFORM_DIR) $(LIB_FILES) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS)

# A level's constraints are its own files and the shared environment. Defined
# before the includes, whose rules expand it as they are read.
level_sdc = $(SDC_$(1)) $(wildcard $(CONSTRAINTS)/$(1).*sdc $(CONSTRAINTS)/fre_environment.sdc)

include tools/tools.mk tools/checks.mk
-include $(filter-out tools/tools.mk,$(wildcard mk/*.mk))

# A stage runs when the content of its inputs or its command changed; the sum
# of both is kept in stamps/ beside the checkpoints.
define run_stage
@mkdir -p $(@D)/logs $(@D)/reports $(@D)/stamps
@sum=$$( { printf '%s\n' "$(subst ",',$(1))" "$(KIT)"; sha256sum $(filter-out FORCE,$^); } | sha256sum | cut -c1-64 ); \
stamp=$(@D)/stamps/$(@F).sum; \
if [ -f $@ ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ]; then \
  echo "$@: inputs unchanged"; \
else \
  rm -f $$stamp; \
  echo "$@: $(2)"; \
  if $(1) > $(@D)/logs/$(2).log 2>&1 && [ -f $@ ]; then \
    echo $$sum > $$stamp; \
  else \
    tail -n 40 $(@D)/logs/$(2).log; \
    echo "$@: failed, log in $(@D)/logs/$(2).log"; \
    exit 1; \
  fi; \
fi
endef

LEVEL_SDC = $(call level_sdc,$*)
LAYOUT_SETTINGS = flow/common.tcl flow/$*.tcl $(LEVEL_SDC) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*)

# synthesis
$(BUILD)/%/1_synth.v: $(RTL_FILES) tools/synth.tcl $$(LEVEL_SDC) FORCE
	$(call run_stage,$(call synthesize,$*),1_synth)

# first count of cells and flops, from the synthesis report
$(BUILD)/%/synth_summary.txt: $(BUILD)/%/1_synth.v
	@awk '$$3 ~ /_ASAP7_/ { cells += $$1 } $$3 ~ /^(DFF|SDF)/ { flops += $$1 } $$3 ~ /_SL$$/ { slvt += $$1 } \
	  END { if (cells == 0) exit 1; \
	    printf "%s: %d cells, %d flops, %.1f%% SLVT (macros and partitions not counted)\n", "$*", cells, flops, 100 * slvt / cells }' \
	  $(@D)/reports/synth_cells.txt | tee $@

# floorplan: die, macros and taps; power grid; pins; scan flops
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/floorplan.tcl,$<),2_1_floorplan)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_1_floorplan.odb flow/pdn.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/pdn.tcl,$<),2_2_pdn)

$(BUILD)/%/2_3_pins.odb: $(BUILD)/%/2_2_pdn.odb flow/pins.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/pins.tcl,$<),2_3_pins)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_3_pins.odb flow/scan_insert.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/scan_insert.tcl,$<),2_4_scan_insert)

# placement: global placement, scan stitching by location, detailed placement
$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/2_floorplan.odb flow/global_place.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/global_place.tcl,$<),3_1_global_place)

$(BUILD)/%/3_2_scan_stitch.odb: $(BUILD)/%/3_1_global_place.odb flow/scan_stitch.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/scan_stitch.tcl,$<),3_2_scan_stitch)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_2_scan_stitch.odb flow/place.tcl tools/repair.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/place.tcl,$<),3_3_place)

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb ;

# Partition views for the top: the abstract, and one timing view a corner, each
# written in a session of its own so that no other corner's delays leak in. The
# views come from constraints without driving cells (SDC_WITHOUT_DRIVERS).
define abstract_rule
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/common.tcl flow/$(1).tcl FORCE
	$$(call run_stage,$$(call layout,$(1),flow/abstract.tcl,$$<),abstract)
endef

define timing_view_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/timing_view.tcl flow/common.tcl flow/$(1).tcl $(call level_sdc,$(1)) FORCE
	$$(call run_stage,env LIB_FILES="$(LIB_FILES_$(2))" SDC_WITHOUT_DRIVERS=1 $$(call layout,$(1),flow/timing_view.tcl,$$<),view_$(2))
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rule,$(level))))
$(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval $(call timing_view_rule,$(level),$(corner)))))

# picture of the placed layout
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.def flow/picture.tcl $$(BLOCK_LEFS_$$*) FORCE
	$(call run_stage,env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ BLOCK_LEFS="$(BLOCK_LEFS_$*)" $(OPENROAD) -no_splash -exit flow/picture.tcl,3_picture)

# Small pictures for the documents, at 0.25 um a pixel, written from the placed
# layouts by the same script.
DOC_IMAGES ?= doc/images
doc_images := $(foreach level,$(LEVELS),$(DOC_IMAGES)/$(level)_placed.png)

$(DOC_IMAGES)/%_placed.png: $(BUILD)/%/3_place.def flow/picture.tcl $$(BLOCK_LEFS_$$*)
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@echo "$@: picture"
	@env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.25 BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/doc_picture.log 2>&1 && [ -f $@ ] || \
	  { tail -n 20 $(BUILD)/$*/logs/doc_picture.log; exit 1; }

.PHONY: doc-images
doc-images: $(doc_images)

# equivalence of the placed netlist with the RTL
space := $(subst ,, )
comma := ,

$(BUILD)/%/equivalence/ref.v: $(RTL_FILES) FORCE
	$(call run_stage,$(call reference,$*),reference)

$(BUILD)/%/equivalence/net.v: $(BUILD)/%/3_place.odb flow/equivalence_netlist.tcl FORCE
	$(call run_stage,$(call equivalence_netlist,$<),netlist)

$(BUILD)/%/equivalence/job.yaml: FORCE
	$(shell mkdir -p $(@D))$(file >$@,$(call equivalence_job,$*))

$(BUILD)/%/equivalence/report.json: $(BUILD)/%/equivalence/ref.v $(BUILD)/%/equivalence/net.v $(BUILD)/%/equivalence/job.yaml FORCE
	$(call run_stage,$(call equivalence,$*),equivalence)

# targets by level
SHORT_fre_lane := lane
SHORT_fre_combine := combine
SHORT_fre_top := top

define level_targets
.PHONY: $(SHORT_$(1))-synth $(SHORT_$(1))-counts $(SHORT_$(1))-floorplan $(SHORT_$(1))-place $(SHORT_$(1))-picture $(SHORT_$(1))-views equivalence-$(SHORT_$(1)) $(SHORT_$(1))-clean
$(SHORT_$(1))-synth: $(BUILD)/$(1)/1_synth.v
$(SHORT_$(1))-counts: $(BUILD)/$(1)/synth_summary.txt
$(SHORT_$(1))-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(SHORT_$(1))-place: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png
$(SHORT_$(1))-picture: $(BUILD)/$(1)/3_place.png
ifneq ($(1),fre_top)
$(SHORT_$(1))-views: $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
endif
equivalence-$(SHORT_$(1)): $(BUILD)/$(1)/equivalence/report.json
$(SHORT_$(1))-clean:
	rm -rf $(BUILD)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

synth: lane-synth combine-synth top-synth
counts: lane-counts combine-counts top-counts
floorplan: lane-floorplan combine-floorplan top-floorplan
place: lane-place combine-place top-place
views: lane-views combine-views
pictures: lane-picture combine-picture top-picture
