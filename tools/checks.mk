# Project checks beside sign-off: unknown control outputs of the top after
# reset (poppy, four-state RTL), scan shift through the stitched netlist of
# each level (poppy on the kit's cell models) and the targets that sign-off
# does not measure. The Makefile sets BUILD, THREADS, RTL_FILES and the kit.
#
# The scan and target checks read the newest layout that the flow left in
# build/LEVEL/ (3_place.def up to 6_final.def) and never start the flow.

CHECKS_DIR ?= $(BUILD)/checks
PYTHON ?= python3
OPENROAD ?= openroad
SIMULATION_CACHE = $(CHECKS_DIR)/cache

.PHONY: checks xprop xprop-output xprop-random scan-sim \
  scan-chains-lane scan-chains-combine scan-chains-top \
  scan-sim-lane scan-sim-combine scan-sim-top \
  targets targets-lane targets-combine targets-top

checks: xprop scan-sim-lane scan-sim-combine targets-lane targets-combine

# run a command, keep its log and show the end of it: COMMAND LOG
checked_run = { $(1); } > $(2) 2>&1; status=$$?; grep -v '^ *Time:' $(2) | tail -n 40; \
  if [ $$status -ne 0 ]; then echo "failed ($$status), log in $(2)"; fi; exit $$status

# unknown control outputs after reset, four-state RTL of the top
XPROP_SEED ?= 1
XPROP_RANDOM_SEEDS ?= 1 2 3
XPROP_FILES = $(RTL_FILES) $(wildcard tb/models/*.sv) tb/xprop/fre_xprop_tb.sv
xprop_sim = poppy sim $(XPROP_FILES) --top fre_xprop_tb --threads $(THREADS) --cache $(SIMULATION_CACHE)

xprop:
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(call checked_run,$(xprop_sim) --seed $(XPROP_SEED),$(CHECKS_DIR)/xprop/xprop.log)

# the same through a whole tile to m_axis, about 34,000 cycles
xprop-output:
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(call checked_run,$(xprop_sim) --seed $(XPROP_SEED) +through_output,$(CHECKS_DIR)/xprop/xprop_output.log)

# the same run from random two-state starts of the top, beside the X start
xprop-random:
	@mkdir -p $(CHECKS_DIR)/xprop
	@for seed in $(XPROP_RANDOM_SEEDS); do \
	  echo "== start state $$seed"; \
	  ( $(call checked_run,$(xprop_sim) --seed $$seed --two-state=random:$$seed --two-state-module fre_top,$(CHECKS_DIR)/xprop/xprop_random_$$seed.log) ) || exit 1; \
	done

# scan shift of the stitched netlists
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_MODELS = $(KIT_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v $(CHECKS_DIR)/vt_variants.v \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_SEED ?= 1
SCAN_ABSTRACTS ?= $(BLOCK_LEFS_fre_top)

# newest placed or routed DEF of a level: LEVEL
layout_def = $(or $(CHECK_DEF_$(1)),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[3-6]_*.def))))

$(CHECKS_DIR)/vt_variants.v: tb/scan/vt_variants.py
	@mkdir -p $(@D)
	$(PYTHON) tb/scan/vt_variants.py $(KIT_MODELS) --output $@

# The top's chains are stitched again by clock branch at the clock stage, and
# that stage lists them apart.
scan_report = $(firstword $(wildcard $(BUILD)/$(1)/reports/scan_chains_by_clock.txt) $(BUILD)/$(1)/reports/scan_chains.txt)

# netlist and chain table of a level: LEVEL, partition tables as MODULE=JSON, partition abstracts
define scan_chains
	@def="$(call layout_def,$(1))"; \
	if [ -z "$$def" ]; then echo "no placed DEF in $(BUILD)/$(1)"; exit 1; fi; \
	mkdir -p $(CHECKS_DIR)/$(1); \
	echo "$(1): netlist of $$def"; \
	env DEF=$$def NETLIST=$(CHECKS_DIR)/$(1)/netlist.v ABSTRACTS="$(3)" \
	  $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(CHECKS_DIR)/$(1)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/$(1)/write_netlist.log; exit 1; }
	$(PYTHON) tb/scan/scan_chains.py --netlist $(CHECKS_DIR)/$(1)/netlist.v --top $(1) \
	  --report $(call scan_report,$(1)) $(foreach table,$(2),--partition $(table)) \
	  --include $(CHECKS_DIR)/$(1)/scan_chains.svh --json $(CHECKS_DIR)/$(1)/scan_chains.json
endef

# shift simulation of a level: LEVEL, then the netlists of its partitions
define scan_sim
	@$(call checked_run,poppy sim -nospecify +incdir+$(CHECKS_DIR)/$(1) $(SCAN_MODELS) $(2) \
	  $(CHECKS_DIR)/$(1)/netlist.v tb/scan/fre_scan_tb.sv --top fre_scan_tb --seed $(SCAN_SEED) \
	  --threads $(THREADS) --cache $(SIMULATION_CACHE),$(CHECKS_DIR)/$(1)/scan_sim.log)
endef

scan-chains-lane:
	$(call scan_chains,fre_lane)

scan-chains-combine:
	$(call scan_chains,fre_combine)

scan-chains-top: scan-chains-lane scan-chains-combine
	$(call scan_chains,fre_top,fre_lane=$(CHECKS_DIR)/fre_lane/scan_chains.json fre_combine=$(CHECKS_DIR)/fre_combine/scan_chains.json,$(SCAN_ABSTRACTS))

scan-sim-lane: scan-chains-lane $(CHECKS_DIR)/vt_variants.v
	$(call scan_sim,fre_lane)

scan-sim-combine: scan-chains-combine $(CHECKS_DIR)/vt_variants.v
	$(call scan_sim,fre_combine)

scan-sim-top: scan-chains-top $(CHECKS_DIR)/vt_variants.v
	$(call scan_sim,fre_top,$(CHECKS_DIR)/fre_lane/netlist.v $(CHECKS_DIR)/fre_combine/netlist.v)

scan-sim: scan-sim-lane scan-sim-combine scan-sim-top

# hold-buffer area, SLVT share and utilization
define check_targets
	@def="$(call layout_def,$(1))"; \
	if [ -z "$$def" ]; then echo "no placed DEF in $(BUILD)/$(1)"; exit 1; fi; \
	$(PYTHON) scripts/check_targets.py --def $$def --liberty $(LIB_FILES) --lef $(SC_LEFS) $(MACRO_LEFS) $(2)
endef

targets-lane:
	$(call check_targets,fre_lane)

targets-combine:
	$(call check_targets,fre_combine)

# The top's hold buffers are judged on its own cells, as every level's are; the
# partitions' own layouts give the whole-design share as a printed figure.
targets-top:
	$(call check_targets,fre_top,--lef $(SCAN_ABSTRACTS) $(foreach level,$(PARTITIONS),--partition $(level)=$(call layout_def,$(level))))

targets: targets-lane targets-combine targets-top
