# Hand-off to chip integration: the views of every level from its routed
# database, gathered in build/handoff/ with a manifest. The views that need a
# session of their own are written under build/LEVEL/handoff/ first.

include tools/handoff.mk

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_REPORT_CORNERS := slow fast

# kit names of the corners, for the manifest
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF

# The top is timed with the partitions' final views of the same corner.
handoff_block_libs = $(if $(filter fre_top,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/final/$(level)_$(2).lib))
HANDOFF_BLOCK_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/routed/$(level).lef)

# every view as KIND:LEVEL:CORNER_OR_MODE:FILE
HANDOFF_VIEWS :=
add_view = $(eval HANDOFF_VIEWS += $(1):$(2):$(3):$(4))

# GDS
# The top's GDS already holds the partitions' own GDS (top_backend.mk).
define handoff_gds_rule
$(HANDOFF_DIR)/gds/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(call add_view,gds,$(1),-,$(HANDOFF_DIR)/gds/$(1).gds)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_gds_rule,$(level))))

# abstracts: the partitions' routed ones, which the top was built with, and
# the top's own from the same script
$(BUILD)/fre_top/handoff/fre_top.outline.lef: $(BUILD)/fre_top/6_final.odb flow/abstract.tcl flow/common.tcl flow/fre_top.tcl FORCE
	$(call run_stage,$(call layout,fre_top,flow/abstract.tcl,$<),handoff_abstract)

$(BUILD)/fre_top/handoff/fre_top.lef: $(BUILD)/fre_top/handoff/fre_top.outline.lef $(BUILD)/fre_top/6_final.gds \
  scripts/abstract_overhang.py FORCE
	$(call run_stage,$(call abstract_overhang,$<,$(BUILD)/fre_top/6_final.gds),handoff_abstract_overhang)

handoff_lef_source = $(if $(filter fre_top,$(1)),$(BUILD)/fre_top/handoff/fre_top.lef,$(BUILD)/$(1)/views/routed/$(1).lef)

define handoff_lef_rule
$(HANDOFF_DIR)/lef/$(1).lef: $(call handoff_lef_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
$(call add_view,lef,$(1),-,$(HANDOFF_DIR)/lef/$(1).lef)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_lef_rule,$(level))))

# Liberty, one session a corner, without driving cells: the partitions' routed
# views, and the top's with the partitions' views of the same corner
define handoff_top_view_rule
$(BUILD)/fre_top/handoff/fre_top_$(1).lib: $(BUILD)/fre_top/6_final.odb $(BUILD)/fre_top/6_final.spef flow/top_view.tcl \
  flow/backend.tcl flow/common.tcl flow/fre_top.tcl $(call level_sdc,fre_top) $(call handoff_block_libs,fre_top,$(1)) FORCE
	$$(call run_stage,$$(call handoff_top_view,$(1),$(LIB_FILES_$(1)) $(call handoff_block_libs,fre_top,$(1))),handoff_view_$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call handoff_top_view_rule,$(corner))))

handoff_lib_source = $(if $(filter fre_top,$(1)),$(BUILD)/fre_top/handoff/fre_top_$(2).lib,$(BUILD)/$(1)/views/final/$(1)_$(2).lib)

define handoff_lib_rule
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: $(call handoff_lib_source,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
$(call add_view,liberty,$(1),$(KIT_CORNER_$(2)),$(HANDOFF_DIR)/lib/$(1)_$(2).lib)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_lib_rule,$(level),$(corner)))))

# routed netlists without fill cells; the top's names the partitions as cells
define handoff_netlist_rule
$(HANDOFF_DIR)/netlist/$(1).v: $(BUILD)/$(1)/6_final.def scripts/write_netlist.tcl $(if $(filter fre_top,$(1)),$(HANDOFF_BLOCK_LEFS))
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "$$@: netlist"
	@env DEF=$$< NETLIST=$$@ ABSTRACTS="$(if $(filter fre_top,$(1)),$(HANDOFF_BLOCK_LEFS))" \
	  $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(BUILD)/$(1)/logs/handoff_netlist.log 2>&1 || \
	  { tail -n 20 $(BUILD)/$(1)/logs/handoff_netlist.log; rm -f $$@; exit 1; }
$(call add_view,netlist,$(1),-,$(HANDOFF_DIR)/netlist/$(1).v)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_netlist_rule,$(level))))

# SPEF
# The kit has one set of extraction rules, so every corner gets the same
# extraction, the one that the flow wrote after fill.
define handoff_spef_rule
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(call add_view,spef,$(1),$(KIT_CORNER_$(2)),$(HANDOFF_DIR)/spef/$(1)_$(2).spef)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# SDC of each mode, from the file that the sign-off runs read. It is read on
# the routed level at SS and FF, as the layout stages read constraints, and
# written out with the port budgets' reference pins resolved, so that it
# needs neither the sign-off helper nor the shared files.
define handoff_sdc_rule
$(BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/mode_constraints.tcl \
  flow/backend.tcl flow/common.tcl flow/$(1).tcl $(call level_sdc,$(1)) \
  $(call handoff_block_libs,$(1),slow) $(call handoff_block_libs,$(1),fast) FORCE
	$$(call run_stage,$$(call handoff_constraints,$(1),$(CONSTRAINTS)/$(1).$(2).sdc,$(LIB_FILES_slow) \
	  $(call handoff_block_libs,$(1),slow),$(LIB_FILES_fast) $(call handoff_block_libs,$(1),fast)),handoff_sdc_$(2))

$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(BUILD)/$(1)/handoff/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
$(call add_view,sdc,$(1),$(2),$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# clock-port latency of the partitions, written with their final views
define handoff_latency_rule
$(HANDOFF_DIR)/reports/$(1)_clock_port_latency_$(2).txt: $(BUILD)/$(1)/views/final/$(1)_$(2).lib
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/reports/final/clock_port_latency_$(2).txt $$@
$(call add_view,report,$(1),$(KIT_CORNER_$(2)),$(HANDOFF_DIR)/reports/$(1)_clock_port_latency_$(2).txt)
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval $(call handoff_latency_rule,$(level),$(corner)))))

# clock tree of the routed top (make top-clock)
define handoff_clock_rule
$(HANDOFF_DIR)/reports/fre_top_clock_tree_$(1)_$(2).txt: $(BUILD)/fre_top/clock/$(2)_$(1).txt
	@mkdir -p $$(@D)
	cp $$< $$@
$(call add_view,report,fre_top,$(KIT_CORNER_$(1))/$(2),$(HANDOFF_DIR)/reports/fre_top_clock_tree_$(1)_$(2).txt)
endef
$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_clock_rule,$(corner),$(mode)))))

# Flat timing (make flat-timing), run again at every call. A run whose
# verdict is FAIL is handed off with that verdict, which the manifest
# shows; a run that left no verdict stops the hand-off. Old summaries go
# first, so that a run that never started cannot pass on an old verdict.
HANDOFF_FLAT_RUNS := $(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))
HANDOFF_FLAT_REPORTS := $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_DIR)/reports/fre_top_flat_timing_$(run).txt)
$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call add_view,report,fre_top,$(KIT_CORNER_$(corner))/$(mode),$(HANDOFF_DIR)/reports/fre_top_flat_timing_$(corner)_$(mode).txt)))

$(HANDOFF_FLAT_REPORTS) &: FORCE
	@rm -f $(foreach run,$(HANDOFF_FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt)
	@$(MAKE) --no-print-directory -k $(foreach run,$(HANDOFF_FLAT_RUNS),flat-$(subst _,-,$(run))) || \
	  echo "handoff: flat timing ended with a miss or an error; the verdicts follow"
	@mkdir -p $(HANDOFF_DIR)/reports
	@status=0; for run in $(HANDOFF_FLAT_RUNS); do \
	  summary=$(FLAT_DIR)/$$run/summary.txt; \
	  result=$$(sed -n 's/^result: \(PASS\|FAIL\)$$/\1/p' $$summary 2>/dev/null); \
	  if [ -n "$$result" ]; then \
	    echo "handoff: flat timing $$run $$result"; \
	    cp $$summary $(HANDOFF_DIR)/reports/fre_top_flat_timing_$$run.txt; \
	  else \
	    echo "handoff: flat timing $$run left no verdict"; rm -f $(HANDOFF_DIR)/reports/fre_top_flat_timing_$$run.txt; status=1; \
	  fi; \
	done; exit $$status

# manifest
HANDOFF_FILES = $(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst :, ,$(view))))

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@rm -f $@
	@$(PYTHON_EXE) scripts/handoff_manifest.py --commit "$$(git describe --always --dirty --abbrev=40)" \
	  --output $@ $(HANDOFF_VIEWS)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.tsv
