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
.PHONY: FORCE synth place floorplan pictures counts

# sources, packages first
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
BLACKBOXES_fre_top := fre_lane fre_combine

# The top reads the partitions' abstracts, written from this checkpoint of each.
ABSTRACT_SOURCE ?= 3_place
BLOCK_LEFS_fre_top = $(BUILD)/fre_lane/fre_lane.lef $(BUILD)/fre_combine/fre_combine.lef

$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= $(CONSTRAINTS)/$(level).sdc))

# kit at the slow corner: RVT first, then LVT and SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
LIB_FILES := $(strip $(CELL_LIBS) $(MACRO_LIBS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Flops without a scan twin (DFFHQx4, DFFLQx4), the asynchronous flop and
# latches are barred, so that every register can become a scan flop. The
# small and fractional drives stay barred as in the kit's own flow.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

export PLATFORM_DIR LIB_FILES TECH_LEF SC_LEFS MACRO_LEFS DONT_USE_CELLS
KIT := $(PLATFORM_DIR) $(LIB_FILES) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS)

include tools/tools.mk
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

# A level's constraints are its own files and the shared environment.
LEVEL_SDC = $(SDC_$*) $(wildcard $(CONSTRAINTS)/$*.*sdc $(CONSTRAINTS)/fre_environment.sdc)
LAYOUT_SETTINGS = flow/common.tcl flow/$*.tcl $(LEVEL_SDC)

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
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl $$(LAYOUT_SETTINGS) $$(BLOCK_LEFS_$$*) FORCE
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

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_2_scan_stitch.odb flow/place.tcl $$(LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,$*,flow/place.tcl,$<),3_3_place)

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb ;

# partition abstracts for the top
define abstract_rule
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/common.tcl flow/$(1).tcl FORCE
	$$(call run_stage,$$(call layout,$(1),flow/abstract.tcl,$$<),abstract)
endef
$(foreach level,fre_lane fre_combine,$(eval $(call abstract_rule,$(level))))

# picture of the placed layout
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.def flow/picture.tcl FORCE
	$(call run_stage,env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl,3_picture)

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
.PHONY: $(SHORT_$(1))-synth $(SHORT_$(1))-counts $(SHORT_$(1))-floorplan $(SHORT_$(1))-place $(SHORT_$(1))-picture equivalence-$(SHORT_$(1)) $(SHORT_$(1))-clean
$(SHORT_$(1))-synth: $(BUILD)/$(1)/1_synth.v
$(SHORT_$(1))-counts: $(BUILD)/$(1)/synth_summary.txt
ifneq ($(1),fre_top)
$(SHORT_$(1))-floorplan: $(BUILD)/$(1)/2_floorplan.odb
endif
$(SHORT_$(1))-place: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png
$(SHORT_$(1))-picture: $(BUILD)/$(1)/3_place.png
equivalence-$(SHORT_$(1)): $(BUILD)/$(1)/equivalence/report.json
$(SHORT_$(1))-clean:
	rm -rf $(BUILD)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# The top's power grid and pins wait for its M7 to M9 grid; its floorplan ends
# at the partitions, rows and taps for now.
top-floorplan: $(BUILD)/fre_top/2_1_floorplan.odb

synth: lane-synth combine-synth top-synth
counts: lane-counts combine-counts top-counts
floorplan: lane-floorplan combine-floorplan top-floorplan
place: lane-place combine-place
pictures: lane-picture combine-picture
