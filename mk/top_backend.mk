# Layout of the top after placement: its own clock tree stage, the shared
# routing stages, and a GDS that holds the partitions' layouts

include tools/top_backend.mk

TOP_DIR = $(BUILD)/fre_top

# The top's layout stages and their reports read the partitions' views at
# timing closure (views/routed, mk/backend.mk), one a corner; sign-off, flat
# timing, the clock reports and the hand-off read their final views. The
# clock stage reads every corner's clock-port latency, the typical one
# included.
top_views = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/routed/$(level)_$(1).lib)
TOP_ROUTED_LEFS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/routed/$(level).lef)

# budget views
# The top is laid out against the partitions' port budgets, so it times each
# partition by a copy of its routed view whose data ports sit at the edge of
# their budgets: 533 ps outside of the core cycle, from the mean clock arrival
# at the partition's registers, with the cycle's uncertainties. With the
# routed views the top had left lane 0's weight bus 38 ps past its budget,
# where the lane had the time to spare (run 011).
PORT_BUDGET_PERIOD := 888.9
PORT_BUDGET_OUTSIDE := 533
budget_views = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/budget/$(level)_$(1).lib)

define budget_view_rule
$(BUILD)/$(1)/views/budget/$(1)_$(2).lib: $(BUILD)/$(1)/views/routed/$(1)_$(2).lib \
  $(BUILD)/$(1)/reports/clock_port_latency_$(2).txt scripts/budget_view.py
	@mkdir -p $$(@D)
	python3 scripts/budget_view.py --view $$< --latency $(BUILD)/$(1)/reports/clock_port_latency_$(2).txt --corner $(2) \
	  --period $(PORT_BUDGET_PERIOD) --outside $(PORT_BUDGET_OUTSIDE) --setup-uncertainty 27 --hold-uncertainty 8 --output $$@
endef
$(foreach level,$(PARTITIONS),$(foreach corner,slow fast,$(eval $(call budget_view_rule,$(level),$(corner)))))

TOP_BACKEND_SETTINGS = flow/backend.tcl flow/common.tcl flow/fre_top.tcl $(call level_sdc,fre_top) \
  tools/repair.tcl tools/top_repair.tcl tools/routed_repair.tcl $(BLOCK_LEFS_fre_top) \
  $(call budget_views,slow) $(call budget_views,fast) $(call top_views,typical)

TOP_STAGES := 4_cts 5_1_grt 5_route 5_3_eco 5_3_shift 5_4_limits 5_5_overhang 5_6_pads 6_final
$(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(stage).odb): private LIB_FILES_slow = $(LIB_FILES) $(call budget_views,slow)
$(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(stage).odb): private LIB_FILES_fast = $(call corner_libs,FF) $(MACRO_LIBS) $(call budget_views,fast)

# The spine balances each partition against the latency of its registers,
# which the routed views report beside them.
TOP_PORT_LATENCY = $(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),$(BUILD)/$(level)/reports/clock_port_latency_$(corner).txt))
$(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(stage).odb): private export CLOCK_PORT_LATENCY = $(TOP_PORT_LATENCY)

# The ribs keep each partition's clock pin under its design slew (mk/backend.mk).
$(TOP_DIR)/4_cts.odb: private export CLOCK_PORT_SLEWS = $(foreach corner,slow fast,$(foreach level,$(PARTITIONS),$(level):$(corner)=$(CLOCK_PORT_SLEW_$(level)_$(corner))))

# Placement of the top: the set gates are fixed beside the input ports that
# open them (flow/port_gates.tcl) before the shared global placement.
TOP_LAYOUT_SETTINGS = flow/common.tcl flow/fre_top.tcl $(call level_sdc,fre_top) $(BLOCK_LEFS_fre_top) $(BLOCK_LIBS_fre_top)

$(TOP_DIR)/2_5_port_gates.odb: $(TOP_DIR)/2_floorplan.odb flow/port_gates.tcl $(TOP_LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,fre_top,flow/port_gates.tcl,$<),2_5_port_gates)

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/2_5_port_gates.odb flow/global_place.tcl $(TOP_LAYOUT_SETTINGS) FORCE
	$(call run_stage,$(call layout,fre_top,flow/global_place.tcl,$<),3_1_global_place)

# clock tree: the top's registers, then the spine to the partitions
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/top_cts.tcl flow/top_clock.tcl flow/scan_by_clock.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/top_cts.tcl,$<),4_cts)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/global_route.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/global_route.tcl,$<),5_1_grt)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb flow/route.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/route.tcl,$<),5_route)

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_route.odb flow/eco.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/eco.tcl,$<),5_3_eco)

# Hold in the shift mode, repaired on the routed top against that mode's
# constraints (flow/shift_eco.tcl)
$(TOP_DIR)/5_3_shift.odb: $(TOP_DIR)/5_3_eco.odb flow/shift_eco.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_mode,flow/shift_eco.tcl,$<,$(CONSTRAINTS)/fre_top.shift.sdc),5_3_shift)

# Slew and capacitance limits that the routed top still breaks, where timing
# met and the ECO stage repaired nothing (flow/limits_eco.tcl)
$(TOP_DIR)/5_4_limits.odb: $(TOP_DIR)/5_3_shift.odb flow/limits_eco.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/limits_eco.tcl,$<),5_4_limits)

# The partitions' metal past their outlines, blocked, and the nets that come
# too close to it rerouted (flow/overhang_eco.tcl)
OVERHANG_PIECES = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/routed/$(level).overhang.txt)
$(TOP_DIR)/5_5_overhang.odb: $(TOP_DIR)/5_4_limits.odb flow/overhang_eco.tcl $(OVERHANG_PIECES) $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,env OVERHANG_PIECES="$(OVERHANG_PIECES)" $(call layout_top_corners,flow/overhang_eco.tcl,$<),5_5_overhang)

# the top's own grid M3 via pads drawn 38 nm tall, the nets near them
# rerouted (flow/pad_eco.tcl)
$(TOP_DIR)/5_6_pads.odb: $(TOP_DIR)/5_5_overhang.odb flow/pad_eco.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/pad_eco.tcl,$<),5_6_pads)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_6_pads.odb flow/finish.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call run_stage,$(call layout_top_corners,flow/finish.tcl,$<),6_final)

# Clock arrivals and slack of the routed top in each mode, one corner a
# session, since a session with both corners gives the control clock the slow
# latency up to its divider.
define top_clock_rule
$(TOP_DIR)/clock/$(1)_$(2).txt: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/top_arrivals.tcl flow/top_clock.tcl \
  $(TOP_BACKEND_SETTINGS) $(call top_views,$(2)) FORCE
	$$(call run_stage,$$(call layout_top_corner,flow/top_arrivals.tcl,$(TOP_DIR)/6_final.odb,$(2),$$(LIB_FILES_$(2)) $$(call top_views,$(2)),$(CONSTRAINTS)/fre_top.$(1).sdc),$(1)_$(2))
	@python3 scripts/hold_ends.py $(TOP_DIR)/clock/$(1)_$(2)_hold_worst50.txt --title "fre_top, $(1), $(2)" \
	  --output $(TOP_DIR)/clock/$(1)_$(2)_hold_ends.txt

$(TOP_DIR)/clock/$(1)_$(2).txt: private export CLOCK_PORT_LATENCY = $(TOP_PORT_LATENCY)
endef
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call top_clock_rule,$(mode),$(corner)))))

# Static drop of each supply net at the feed points of the sign-off
# configuration, with the partitions at their own runs' power, in OpenROAD
# (tools/README.rst says why). A grid is judged on the placed top
# (IR_STAGE=3_place) before it is routed; each net takes some 12 minutes.
IR_STAGE ?= 6_final
IR_NETS := VDD VSS
define ir_drop_rule
$(TOP_DIR)/ir/$(IR_STAGE)_$(1).txt: $(TOP_DIR)/$(IR_STAGE).def flow/ir_drop.tcl flow/fre_top.tcl signoff/fre_top.power.toml \
  runs/signoff.csv $(TOP_ROUTED_LEFS) $(call top_views,typical) FORCE
	@mkdir -p $$(@D)
	$$(call run_stage,env INPUT=$$< OUTPUT=$$@ NET=$(1) BLOCK_LEFS="$(TOP_ROUTED_LEFS)" \
	  LIB_FILES="$(LIB_FILES_typical) $(call top_views,typical)" SDC=$(CONSTRAINTS)/fre_top.func.sdc \
	  POWER_SOURCES=signoff/fre_top.power.toml SIGNOFF_FIGURES=runs/signoff.csv \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/ir_drop.tcl,ir_drop_$(IR_STAGE)_$(1))
endef
$(foreach net,$(IR_NETS),$(eval $(call ir_drop_rule,$(net))))

# GDS: the routed DEF with the kit's cells and the partitions' own GDS
TOP_BLOCK_GDS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_BLOCK_GDS) flow/merge_gds.py FORCE
	$(call run_stage,$(call merge_gds,$<,fre_top) --blocks $(TOP_BLOCK_GDS),6_gds)

# routed picture for the documents, at 0.5 um a pixel
TOP_PICTURE ?= doc/images/fre_top_routed.png
TOP_PICTURE_RESOLUTION ?= 0.5
$(TOP_PICTURE): $(TOP_DIR)/6_final.def flow/routed_picture.tcl $(BLOCK_LEFS_fre_top)
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@echo "$@: picture"
	@env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=$(TOP_PICTURE_RESOLUTION) BLOCK_LEFS="$(BLOCK_LEFS_fre_top)" \
	  $(OPENROAD) -no_splash -exit flow/routed_picture.tcl > $(TOP_DIR)/logs/doc_picture_routed.log 2>&1 && [ -f $@ ] || \
	  { tail -n 20 $(TOP_DIR)/logs/doc_picture_routed.log; exit 1; }

.PHONY: top-cts top-grt top-route top-final top-gds top-clock top-ir top-routed-picture
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top-ir: $(foreach net,$(IR_NETS),$(TOP_DIR)/ir/$(IR_STAGE)_$(net).txt)
	@cat $^
top-clock: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(TOP_DIR)/clock/$(mode)_$(corner).txt))
top-routed-picture: $(TOP_PICTURE)
