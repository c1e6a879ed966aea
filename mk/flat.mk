# Flat timing of the top with the lane and the combine in place: slack in both
# modes, clock insertion and skew across the hierarchy, and the partitions'
# port budgets in each placed copy. It reads the routed layouts of the levels
# and never starts the flow.
include tools/flat.mk

FLAT_TOP := fre_top
FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS ?= slow typical fast
FLAT_MODES ?= func shift

# Layout of each level, by default the routed one in BUILD. The top can come
# from another build, and FLAT_SPEF_fre_top=none times a placed top without
# its wires, which the run then reports as incomplete.
FLAT_LAYOUT_fre_lane ?= $(BUILD)/fre_lane
FLAT_LAYOUT_fre_combine ?= $(BUILD)/fre_combine
FLAT_LAYOUT_fre_top ?= $(BUILD)/fre_top
$(foreach level,$(LEVELS),$(eval FLAT_DEF_$(level) ?= $$(FLAT_LAYOUT_$(level))/6_final.def))
$(foreach level,$(LEVELS),$(eval FLAT_SPEF_$(level) ?= $$(FLAT_LAYOUT_$(level))/6_final.spef))
FLAT_ABSTRACTS ?= $(foreach level,$(PARTITIONS),$(FLAT_LAYOUT_$(level))/views/routed/$(level).lef)

FLAT_NETLISTS = $(foreach level,$(LEVELS),$(FLAT_DIR)/netlists/$(level).v)
FLAT_DEFS = $(foreach level,$(LEVELS),$(level)=$(FLAT_DEF_$(level)))
FLAT_SPEFS = $(foreach level,$(LEVELS),$(level)=$(FLAT_SPEF_$(level)))
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))

# registers that make a clock, by instance, listed apart from skew and insertion
FLAT_CLOCK_GENERATORS := u_clock_reset.divider$$_DFF_P_

# design slew at each partition's clock port at a corner (mk/backend.mk), which
# every copy's clock pin is held to
flat_clock_port_slews = $(foreach level,$(PARTITIONS),$(level)=$(CLOCK_PORT_SLEW_$(level)_$(1)))

.PHONY: flat-timing flat-netlists flat-partition-ports $(addprefix flat-,$(FLAT_RUNS))

# netlist of each level, written afresh from its DEF at every call
$(FLAT_DIR)/netlists/%.v: FORCE
	@test -f "$(FLAT_DEF_$*)" || { echo "flat timing: no layout of $* at '$(FLAT_DEF_$*)'"; exit 1; }
	@mkdir -p $(@D)
	@echo "$@: netlist of $(FLAT_DEF_$*)"
	@env DEF=$(FLAT_DEF_$*) NETLIST=$@ ABSTRACTS="$(if $(filter $(FLAT_TOP),$*),$(FLAT_ABSTRACTS))" \
	  $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -n 20 $(@D)/$*.log; echo "$@: failed"; exit 1; }

flat-netlists: $(FLAT_NETLISTS)

# one corner in one mode
define flat_run_rule
flat-$(1)-$(2): $(FLAT_DIR)/$(1)_$(2)/summary.txt

$(FLAT_DIR)/$(1)_$(2)/summary.txt: $(FLAT_NETLISTS) scripts/flat_timing.tcl FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "$$(@D): flat timing"
	@$$(call flat_timing,$(1),$(2)) > $$(@D)/flat_timing.log 2>&1 || \
	  { tail -n 40 $$(@D)/flat_timing.log; echo "$$(@D): failed, log in $$(@D)/flat_timing.log"; exit 1; }
	@cat $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run_rule,$(corner),$(mode)))))

# each partition alone under its own constraints, slack at every port: the
# inside side of its port budgets beside the outside side of the flat runs
define partition_ports_rule
flat-ports-$(1)-$(2)-$(3): $(FLAT_DIR)/partitions/$(1)_$(2)_$(3)/summary.txt

$(FLAT_DIR)/partitions/$(1)_$(2)_$(3)/summary.txt: $(FLAT_DIR)/netlists/$(1).v scripts/partition_ports.tcl FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call partition_ports,$(1),$(2),$(3)) > $$(@D)/partition_ports.log 2>&1 || \
	  { tail -n 40 $$(@D)/partition_ports.log; echo "$$(@D): failed, log in $$(@D)/partition_ports.log"; exit 1; }
	@cat $$@
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(eval $(call partition_ports_rule,$(level),$(corner),$(mode))))))

flat-partition-ports: $(foreach level,$(PARTITIONS),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  flat-ports-$(level)-$(corner)-$(mode))))

# every corner and mode; a run that left no summary counts as failed
flat-timing:
	-@$(MAKE) --no-print-directory -k $(addprefix flat-,$(FLAT_RUNS))
	@status=0; for run in $(subst -,_,$(FLAT_RUNS)); do \
	  result=$$(sed -n 's/^result: //p' $(FLAT_DIR)/$$run/summary.txt 2>/dev/null); \
	  echo "$${result:-NO RESULT}  $$run"; \
	  [ "$$result" = PASS ] || status=1; \
	done; exit $$status
