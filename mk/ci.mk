# Continuous integration, run by .ci/run

CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff
CI_SIGNOFF_GROUPS ?= lock,design,bench,mutants,coverage

CI_STEPS := \
  lane-quick combine-quick top-quick \
  lane-place lane-equivalence lane-early lane-floorplan \
  combine-synth combine-early top-synth top-early layout-scripts

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# A step leaves pass or fail in $(CI_DIR)/status; one that never ran counts as failed.
define ci_step
@mkdir -p $(CI_DIR)/status
@echo "== $(1)"
@if $(2); then echo pass > $(CI_DIR)/status/$(1); else echo fail > $(CI_DIR)/status/$(1); exit 1; fi
endef

ci:
	@rm -rf $(CI_DIR)/status
	-@$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/status/$$step 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); echo "pass  $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sources, testbench and the lock
ci-lane-quick:
	$(call ci_step,lane-quick,$(SIGNOFF) run signoff/fre_lane.toml --only $(CI_SIGNOFF_GROUPS) --out $(CI_DIR)/signoff/fre_lane-quick)

ci-combine-quick:
	$(call ci_step,combine-quick,$(SIGNOFF) run signoff/fre_combine.toml --only $(CI_SIGNOFF_GROUPS) --out $(CI_DIR)/signoff/fre_combine-quick)

ci-top-quick:
	$(call ci_step,top-quick,$(SIGNOFF) run signoff/fre_top.toml --only $(CI_SIGNOFF_GROUPS) --out $(CI_DIR)/signoff/fre_top-quick)

# lane through placement, then its netlist against the RTL
ci-lane-place:
	$(call ci_step,lane-place,$(MAKE) --no-print-directory lane-place)

ci-lane-equivalence: ci-lane-place
	$(call ci_step,lane-equivalence,$(MAKE) --no-print-directory equivalence-lane)

# constraints of every level: the placed lane, the others as synthesized
ci-lane-early: ci-lane-place
	$(call ci_step,lane-early,$(SIGNOFF) run signoff/fre_lane.toml --early $(BUILD)/fre_lane/3_place.def --out $(CI_DIR)/signoff/fre_lane-early)

ci-combine-synth:
	$(call ci_step,combine-synth,$(MAKE) --no-print-directory combine-synth)

ci-combine-early: ci-combine-synth
	$(call ci_step,combine-early,$(SIGNOFF) run signoff/fre_combine.toml --early $(BUILD)/fre_combine/1_synth.v --out $(CI_DIR)/signoff/fre_combine-early)

ci-top-synth:
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth)

ci-top-early: ci-top-synth
	$(call ci_step,top-early,$(SIGNOFF) run signoff/fre_top.toml --early $(BUILD)/fre_top/1_synth.v --out $(CI_DIR)/signoff/fre_top-early)

# the metal-gap check and the abstracts' blockages past the outline, on
# small layouts drawn by the test
ci-layout-scripts:
	$(call ci_step,layout-scripts,$(MAKE) --no-print-directory layout-scripts-test)

# floorplan and scan targets of the placed lane
ci-lane-floorplan: ci-lane-place
	$(call ci_step,lane-floorplan,env FLOORPLAN_DEF=$(BUILD)/fre_lane/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl)
