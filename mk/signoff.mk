# Every level from its sources to GDS, the whole sign-off run of each, and
# the project's own scripts for what sign-off does not measure

SIGNOFF_JOBS ?= 6
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-layout signoff-runs signoff-checks \
  signoff-fre_lane signoff-fre_combine signoff-fre_top

signoff-layout:
	$(MAKE) --no-print-directory lane-gds combine-gds
	$(MAKE) --no-print-directory lane-routed-views combine-routed-views
	$(MAKE) --no-print-directory top-gds

# one whole run a level, partitions first, since the top reads their verdicts
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$*

# Every run and script goes ahead after a failure, so that one call names
# every miss; the target fails if any of them failed.
SIGNOFF_STEPS := signoff-fre_lane signoff-fre_combine signoff-fre_top \
  targets-lane targets-combine targets-top xprop scan-sim flat-timing top-clock

signoff-runs:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; exit $$status

signoff: signoff-layout
	$(MAKE) --no-print-directory signoff-runs
