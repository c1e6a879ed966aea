# Unit test of the lane against the reference model. TW_BITS other than the
# package's value builds against a copy of the package with that width.
BUILD ?= ../../../build/h_lane/unit
RTL = ../../../rtl
MODELS = ../../models
LANE ?= 1
SEED ?= 1
TW_BITS ?=
WORK = $(BUILD)/tw$(or $(TW_BITS),pkg)
PACKAGE = $(if $(TW_BITS),$(WORK)/fre_pkg.sv,$(RTL)/fre_pkg.sv)
SOURCES = $(RTL)/fre_sine_pkg.sv $(MODELS)/fakeram_256x128.sv $(MODELS)/ICGx1_ASAP7_75t_R.sv \
  $(RTL)/fre_sram_256x128.sv $(RTL)/fre_clock_gate.sv $(RTL)/fre_fft_stage.sv $(RTL)/fre_fft32.sv \
  $(RTL)/fre_lane_accumulator.sv $(RTL)/fre_lane_tile_banks.sv $(RTL)/fre_lane_schedule.sv \
  $(RTL)/fre_lane_transform.sv $(RTL)/fre_lane_corner_turn.sv $(RTL)/fre_lane_rotator.sv $(RTL)/fre_lane.sv \
  tb_fre_lane.sv

all: run

$(WORK)/fre_pkg.sv: $(RTL)/fre_pkg.sv
	mkdir -p $(WORK)
	sed 's/parameter int TW_BITS = [0-9]*;/parameter int TW_BITS = $(TW_BITS);/' $< > $@

$(WORK)/obj/sim: $(PACKAGE) $(SOURCES)
	mkdir -p $(WORK)
	verilator --binary --timing -j 4 --assert -Wno-fatal --top-module tb_fre_lane \
	  --Mdir $(WORK)/obj $(PACKAGE) $(SOURCES) -o sim > $(WORK)/build.log 2>&1 || (cat $(WORK)/build.log; false)

run: $(WORK)/obj/sim
	python3 lane_vectors.py --lane $(LANE) $(if $(TW_BITS),--tw-bits $(TW_BITS)) --out $(WORK)/lane$(LANE)
	$(WORK)/obj/sim +DIR=$(WORK)/lane$(LANE) +verilator+seed+$(SEED) | tee $(WORK)/lane$(LANE)/sim.log
	grep -q '^PASS' $(WORK)/lane$(LANE)/sim.log

# Every assertion must stop a run that breaks its rule: 1 start while one is
# held, 2 weight write in a column pass, 3 pixels into the set under transform,
# 4 row outputs into the bank being read, 5 pass begun off frame position 0,
# 6 transform clock stopped early.
MISUSE_1 = start while a start is held
MISUSE_2 = weight write during a column pass
MISUSE_3 = read and written in one cycle
MISUSE_4 = asked to read and write in one cycle
MISUSE_5 = pass started at frame position
MISUSE_6 = transform clock stopped with data in flight

misuse: $(WORK)/obj/sim
	python3 lane_vectors.py --lane $(LANE) $(if $(TW_BITS),--tw-bits $(TW_BITS)) --out $(WORK)/lane$(LANE)
	for case in 1 2 3 4 5 6; do \
	  $(WORK)/obj/sim +DIR=$(WORK)/lane$(LANE) +MISUSE=$$case > $(WORK)/misuse$$case.log 2>&1; \
	  status=$$?; \
	  case $$case in 1) text="$(MISUSE_1)";; 2) text="$(MISUSE_2)";; 3) text="$(MISUSE_3)";; \
	    4) text="$(MISUSE_4)";; 5) text="$(MISUSE_5)";; 6) text="$(MISUSE_6)";; esac; \
	  if [ $$status -ne 0 ] && grep -q "$$text" $(WORK)/misuse$$case.log; then \
	    echo "PASS misuse $$case caught: $$text"; \
	  else \
	    echo "FAIL misuse $$case not caught: $$text"; exit 1; \
	  fi; \
	done

.PHONY: all run misuse
