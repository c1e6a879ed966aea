# Every level from its sources to GDS, the whole sign-off run of each, and
# the project's own scripts for what sign-off does not measure

SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?= --record
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-layout signoff-runs signoff-checks signoff-partitions \
  signoff-fre_lane signoff-fre_combine signoff-fre_top

signoff-layout:
	$(MAKE) --no-print-directory -j 2 lane-gds combine-gds
	$(MAKE) --no-print-directory lane-routed-views combine-routed-views
	$(MAKE) --no-print-directory top-gds

# One whole run a level, recorded in runs/signoff.csv, with its console
# output beside the run's folder. The partitions run side by side and before
# the top, which reads their verdicts and power.
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@mkdir -p $(SIGNOFF_DIR)/console
	{ $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/$*; \
	  echo $$? > $(SIGNOFF_DIR)/console/$*.status; } | tee $(SIGNOFF_DIR)/console/$*.txt
	@exit $$(cat $(SIGNOFF_DIR)/console/$*.status)

signoff-partitions:
	$(MAKE) --no-print-directory -k -j 2 signoff-fre_lane signoff-fre_combine

# Every run and script goes ahead after a failure, so that one call names
# every miss; the target fails if any of them failed.
SIGNOFF_STEPS := signoff-partitions signoff-fre_top \
  targets-lane targets-combine targets-top xprop scan-sim flat-timing top-clock clock-reports gaps aims

signoff-runs:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; exit $$status

signoff: signoff-layout
	$(MAKE) --no-print-directory signoff-runs

# The console outputs kept in runs/signoff/, from the whole runs and, where
# they were made with RELEASE_DIR, the release runs. Each is the run's console
# under one added first line, less the lock check's line, which names the
# lock's folder outside this repository (sign-off compares the lock only
# where that folder stands beside the checkout).
RELEASE_DIR ?=
CONSOLE_DIR := runs/signoff
keep_console = { echo "\# console of $(2), kept by make signoff-consoles (the lock check's line left out)"; \
  grep -v '^N/A   lock ' $(1); } > $(3)

.PHONY: signoff-consoles
signoff-consoles:
	@for level in $(LEVELS); do \
	  test -s $(SIGNOFF_DIR)/console/$$level.txt || { echo "signoff-consoles: no console for $$level"; exit 1; }; \
	  $(call keep_console,$(SIGNOFF_DIR)/console/$$level.txt,make signoff-$$level,$(CONSOLE_DIR)/$$level.txt); \
	  if [ -n "$(RELEASE_DIR)" ] && [ -s $(RELEASE_DIR)/console/$$level.txt ]; then \
	    $(call keep_console,$(RELEASE_DIR)/console/$$level.txt,signoff run --release for $$level,$(CONSOLE_DIR)/$${level}_release.txt); \
	  fi; \
	done
