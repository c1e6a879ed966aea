# Unit test of the 32-point transform against the reference model, forward and
# inverse: the model's own vectors at the package width, then several widths.
BUILD ?= ../../../build/h_combine/fft
ROOT = ../../..
RTL = $(ROOT)/rtl
FRAMES ?= 200
SOURCES = $(RTL)/fre_pkg.sv $(RTL)/fre_sine_pkg.sv $(RTL)/fre_fft_stage.sv $(RTL)/fre_fft32.sv tb_fft32.sv
WIDTH_CASES = 0_10 1_10 0_11 1_11 0_12 1_12 0_13 1_13 0_14 1_14
MODEL_CASES = 0_model 1_model

all: $(addprefix run_,$(MODEL_CASES) $(WIDTH_CASES))

vectors_%_model:
	python3 $(ROOT)/model/fre_model.py fft --inverse $(word 1,$(subst _, ,$*)) --seed 7 --frames $(FRAMES) --out $(BUILD)/$*_model

vectors_%:
	python3 fft_vectors.py --inverse $(word 1,$(subst _, ,$*)) --tw-bits $(word 2,$(subst _, ,$*)) \
	  --seed $(subst _,,$*) --frames $(FRAMES) --out $(BUILD)/$*

run_%: vectors_%
	$(eval INV := $(word 1,$(subst _, ,$*)))
	$(eval BITS := $(if $(filter model,$(word 2,$(subst _, ,$*))),12,$(word 2,$(subst _, ,$*))))
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_fft32 -GINVERSE=$(INV) -GTW_BITS=$(BITS) \
	  --Mdir $(BUILD)/$*/obj $(SOURCES) -o sim > $(BUILD)/$*/build.log 2>&1 || (cat $(BUILD)/$*/build.log; false)
	$(BUILD)/$*/obj/sim +DIR=$(BUILD)/$* +FRAMES=$(FRAMES) | tee $(BUILD)/$*/sim.log
	grep -q '^PASS' $(BUILD)/$*/sim.log

.PHONY: all
