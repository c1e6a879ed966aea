# Metal spacing over the whole die of each level's GDS, short edges included
# (rules/metal_spacing.drc). Sign-off's drc runs the same deck as the
# project's own ([decks] own in each level's configuration); these targets
# run it alone, on more threads, while working. They read the GDS that the
# flow left and never start the flow.

GAPS_DIR ?= $(BUILD)/checks/gaps
GAPS_THREADS ?= $(THREADS)

.PHONY: gaps gaps-lane gaps-combine gaps-top

define gaps_rule
gaps-$(2):
	@test -f $(BUILD)/$(1)/6_final.gds || { echo "gaps-$(2): no $(BUILD)/$(1)/6_final.gds"; exit 1; }
	@mkdir -p $(GAPS_DIR) && rm -f $(GAPS_DIR)/$(1).txt $(GAPS_DIR)/$(1).lyrdb
	@echo "gaps-$(2): $(BUILD)/$(1)/6_final.gds"
	@klayout -b -r rules/metal_spacing.drc -rd input=$(abspath $(BUILD)/$(1)/6_final.gds) -rd top_cell=$(1) \
	  -rd report=$(abspath $(GAPS_DIR)/$(1).lyrdb) -rd summary=$(abspath $(GAPS_DIR)/$(1).txt) \
	  -rd threads=$(GAPS_THREADS) -rd strict=1 > $(GAPS_DIR)/$(1).log 2>&1; status=$$$$?; \
	  if [ -f $(GAPS_DIR)/$(1).txt ]; then grep -v '^    at' $(GAPS_DIR)/$(1).txt | grep -v '^M[0-9][^ ]* *0  ' || true; \
	  else tail -n 20 $(GAPS_DIR)/$(1).log; fi; \
	  if [ $$$$status -ne 0 ]; then echo "gaps-$(2): failed ($$$$status), log in $(GAPS_DIR)/$(1).log"; fi; \
	  exit $$$$status
endef
$(eval $(call gaps_rule,fre_lane,lane))
$(eval $(call gaps_rule,fre_combine,combine))
$(eval $(call gaps_rule,fre_top,top))

gaps:
	@status=0; for level in lane combine top; do \
	  $(MAKE) --no-print-directory gaps-$$level || status=1; \
	done; exit $$status

# cases for the layout scripts, on small layouts drawn by the test itself
.PHONY: layout-scripts-test
layout-scripts-test:
	$(PYTHON_EXE) tests/layout_scripts.py --tech $(KLAYOUT_TECH) --tech-lef $(TECH_LEF)
