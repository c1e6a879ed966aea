# Unit test of the combine against the reference model, with and without
# output backpressure
BUILD ?= ../../../build/h_combine/combine
ROOT = ../../..
RTL = $(ROOT)/rtl
SOURCES = $(RTL)/fre_pkg.sv $(RTL)/fre_sine_pkg.sv $(RTL)/fre_clock_gate.sv $(RTL)/fre_sram_256x128.sv \
  $(RTL)/fre_sram_256x64.sv $(RTL)/fre_fft_stage.sv $(RTL)/fre_fft32.sv $(RTL)/fre_combine_accumulate.sv \
  $(RTL)/fre_combine_inverse.sv $(RTL)/fre_combine_output.sv $(RTL)/fre_combine.sv \
  $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv \
  tb_combine.sv
KINDS = random,peak,small,scaled,zero,negative,random

all: run_free run_stall run_hold run_long run_ignore_ready run_bad_vectors run_odd_gap

$(BUILD)/obj/sim: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tb_combine --Mdir $(BUILD)/obj $(SOURCES) -o sim \
	  > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; false)

$(BUILD)/vectors/beats.hex: combine_vectors.py
	python3 combine_vectors.py --seed 3 --kinds $(KINDS) --out $(BUILD)/vectors

run_free: $(BUILD)/obj/sim $(BUILD)/vectors/beats.hex
	$(BUILD)/obj/sim +DIR=$(BUILD)/vectors +TILES=7 +STALL=0 +verilator+seed+1 | tee $(BUILD)/free.log
	grep -q '^PASS' $(BUILD)/free.log

run_stall: $(BUILD)/obj/sim $(BUILD)/vectors/beats.hex
	$(BUILD)/obj/sim +DIR=$(BUILD)/vectors +TILES=7 +STALL=1 +verilator+seed+2 | tee $(BUILD)/stall.log
	grep -q '^PASS' $(BUILD)/stall.log

.PHONY: all run_free run_stall run_hold run_long run_ignore_ready run_bad_vectors run_odd_gap

# long output stalls, so that seq_ready holds the start of later tiles
run_hold: $(BUILD)/obj/sim $(BUILD)/vectors/beats.hex
	$(BUILD)/obj/sim +DIR=$(BUILD)/vectors +TILES=7 +STALL=2 +verilator+seed+3 | tee $(BUILD)/hold.log
	grep -q '^PASS' $(BUILD)/hold.log

# starts that ignore seq_ready must trip the set hazard assertion
run_ignore_ready: $(BUILD)/obj/sim $(BUILD)/vectors/beats.hex
	! $(BUILD)/obj/sim +DIR=$(BUILD)/vectors +TILES=7 +STALL=2 +IGNORE_READY=1 +verilator+seed+3 > $(BUILD)/ignore_ready.log 2>&1
	grep -q 'before its inverse pass 1 has read it' $(BUILD)/ignore_ready.log

# a wrong expected beat must be reported
run_bad_vectors: $(BUILD)/obj/sim $(BUILD)/vectors/beats.hex
	mkdir -p $(BUILD)/bad
	cp $(BUILD)/vectors/*.hex $(BUILD)/bad/
	sed -i '300s/^./f/' $(BUILD)/bad/beats.hex
	! $(BUILD)/obj/sim +DIR=$(BUILD)/bad +TILES=7 +STALL=0 > $(BUILD)/bad.log 2>&1
	grep -q 'mismatch tile 1 beat 43' $(BUILD)/bad.log

# column passes one cycle apart break the parity of the read-modify-write
run_odd_gap: $(BUILD)/obj/sim $(BUILD)/vectors/beats.hex
	! $(BUILD)/obj/sim +DIR=$(BUILD)/vectors +TILES=7 +STALL=0 +ODD_GAP=1 > $(BUILD)/odd_gap.log 2>&1
	grep -q 'read and written in one cycle' $(BUILD)/odd_gap.log

# sixteen tiles of a second seed, with both kinds of backpressure
LONG_KINDS = random,scaled,small,random,peak,scaled,negative,zero,random,scaled,small,random,scaled,random,peak,random

$(BUILD)/long/beats.hex: combine_vectors.py
	python3 combine_vectors.py --seed 11 --kinds $(LONG_KINDS) --out $(BUILD)/long

run_long: $(BUILD)/obj/sim $(BUILD)/long/beats.hex
	$(BUILD)/obj/sim +DIR=$(BUILD)/long +TILES=16 +STALL=1 +verilator+seed+11 | tee $(BUILD)/long_stall.log
	grep -q '^PASS' $(BUILD)/long_stall.log
	$(BUILD)/obj/sim +DIR=$(BUILD)/long +TILES=16 +STALL=2 +verilator+seed+12 | tee $(BUILD)/long_hold.log
	grep -q '^PASS' $(BUILD)/long_hold.log
