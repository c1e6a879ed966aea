# Gaps below each metal layer's least spacing, over the whole die of each
# level's GDS (scripts/metal_gaps.drc). Sign-off's DRC reads a sample of
# windows of a large die and its deck passes over gaps at short edges on M1
# to M3; this check measures every gap. It reads the GDS that the flow left
# and never starts the flow.

GAPS_DIR ?= $(BUILD)/checks/gaps
GAPS_THREADS ?= $(THREADS)

.PHONY: gaps gaps-lane gaps-combine gaps-top

define gaps_rule
gaps-$(2):
	@test -f $(BUILD)/$(1)/6_final.gds || { echo "gaps-$(2): no $(BUILD)/$(1)/6_final.gds"; exit 1; }
	@mkdir -p $(GAPS_DIR) && rm -f $(GAPS_DIR)/$(1).txt
	@echo "gaps-$(2): $(BUILD)/$(1)/6_final.gds"
	@klayout -b -r scripts/metal_gaps.drc -rd in_gds=$(BUILD)/$(1)/6_final.gds -rd report=$(GAPS_DIR)/$(1).txt \
	  -rd threads=$(GAPS_THREADS) > $(GAPS_DIR)/$(1).log 2>&1; status=$$$$?; \
	  if [ -f $(GAPS_DIR)/$(1).txt ]; then cat $(GAPS_DIR)/$(1).txt; else tail -n 20 $(GAPS_DIR)/$(1).log; fi; \
	  if [ $$$$status -ne 0 ]; then echo "gaps-$(2): failed ($$$$status), log in $(GAPS_DIR)/$(1).log"; fi; \
	  exit $$$$status
endef
$(eval $(call gaps_rule,fre_lane,lane))
$(eval $(call gaps_rule,fre_combine,combine))
$(eval $(call gaps_rule,fre_top,top))

# one after the other: the top's alone takes some 8 minutes on 4 threads
gaps:
	@status=0; for level in lane combine top; do \
	  $(MAKE) --no-print-directory gaps-$$level || status=1; \
	done; exit $$status

# cases for the layout scripts, on small layouts drawn by the test itself
.PHONY: layout-scripts-test
layout-scripts-test:
	$(PYTHON_EXE) tests/layout_scripts.py --tech $(KLAYOUT_TECH) --tech-lef $(TECH_LEF)
