# Command line of flat timing (laypnr): the top linked with its partitions'
# netlists, one corner and one mode a session.

# flat timing at one corner in one mode: CORNER MODE
flat_timing = env CORNER=$(1) MODE=$(2) TOP=$(FLAT_TOP) OUTPUT=$(@D) LIB_FILES="$(LIB_FILES_$(1))" \
  NETLISTS="$(FLAT_NETLISTS)" DEFS="$(FLAT_DEFS)" SPEFS="$(FLAT_SPEFS)" SDC=$(CONSTRAINTS)/$(FLAT_TOP).$(2).sdc \
  laypnr -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl
