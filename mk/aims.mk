# Aims of the power and area recovery at the top, judged against a baseline
# build beside release 1.3. They read a finished build and never start the flow.

AIMS_REPORTS ?= $(BUILD)
AIMS_BASELINE ?= runs/aims_baseline.txt
aims_read = $(PYTHON) scripts/aims.py --reports $(AIMS_REPORTS) --targets $(AIMS_REPORTS)/aims/targets_top.txt

.PHONY: aims aims-baseline

# The target check prints its shares and keeps no file, so its output is kept
# here. A missed target or an input it could not read still leaves the output,
# and the aims step tells the two apart.
$(BUILD)/aims/targets_top.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory targets-top > $@.part 2>&1; mv $@.part $@

# The shares are taken afresh only from this build's own layouts. Another
# folder given in AIMS_REPORTS must hold aims/targets_top.txt already.
aims_targets = $(if $(filter $(abspath $(BUILD)),$(abspath $(AIMS_REPORTS))),$(BUILD)/aims/targets_top.txt)

aims: $(aims_targets)
	@$(aims_read) --baseline $(AIMS_BASELINE) --output $(AIMS_REPORTS)/aims/aims.txt

aims-baseline: $(aims_targets)
	@$(aims_read) --write-baseline $(AIMS_BASELINE)
