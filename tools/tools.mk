# Command lines of synthesis (gatesyn), layout (laypnr), simulation (poppy) and
# equivalence checking (eqcheck). The Makefile reaches them only through the
# variables below.

SYNTHESIS_EFFORT ?= medium

# Empty: only the clock gates that the RTL places through fre_clock_gate.
# A cell name here lets synthesis add gates of its own.
SYNTHESIS_CLOCK_GATE ?=

# synthesize LEVEL
synthesize = env DESIGN=$(1) NETLIST=$@ REPORTS=$(@D)/reports STAGES=$(@D)/1_synth_stages THREADS=$(THREADS) \
  RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES_$(1))" SDC=$(SDC_$(1)) SDC_SUPPORT=$(SDC_SUPPORT) \
  EFFORT=$(SYNTHESIS_EFFORT) CLOCK_GATING="$(SYNTHESIS_CLOCK_GATE)" \
  gatesyn --run-record $(@D)/reports/synth_run.json tools/synth.tcl

# run one layout stage script: LEVEL SCRIPT INPUT
layout = env LEVEL=$(1) INPUT=$(3) OUTPUT=$@ RESULTS=$(@D) REPORTS=$(@D)/reports \
  SDC=$(SDC_$(1)) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" REPAIR_SETTINGS=tools/repair.tcl \
  laypnr -threads $(THREADS) -no_splash -exit $(2)

# equivalence of the placed netlist with the RTL, scan_en held low
# eqcheck refuses paths through a link, so its job runs from the real build folder.
BUILD_REAL = $(realpath $(BUILD))

reference = gatesyn ref --top $(1) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
  $(foreach module,$(BLACKBOXES_$(1)),--blackbox $(module)) \
  --findings $(@D)/ref.findings -o $@ $(abspath $(RTL_FILES))

equivalence_netlist = env INPUT=$(1) OUTPUT=$@ laypnr -threads $(THREADS) -no_splash -exit flow/equivalence_netlist.tcl

define equivalence_job
input_paths:
  - ['$(1)/equivalence/ref.v', '$(1)/equivalence/ref.v.boxes']
  - ['$(1)/equivalence/net.v', '$(1)/equivalence/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['$(1)/1_synth_stages']
report_json: '$(1)/equivalence/report.json'
log_file: '$(1)/equivalence/eqcheck.log'
threads: $(THREADS)
endef

equivalence = ( cd $(BUILD_REAL) && eqcheck --config $(1)/equivalence/job.yaml )

# tools that no registry serves, checked before CI runs anything
REQUIRED_TOOLS := signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout

.PHONY: tools-present
tools-present:
	@status=0; for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; status=1; }; \
	done; exit $$status
