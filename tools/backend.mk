# Command lines of the layout stages after placement (laypnr). The stages
# after placement read the slow and the fast corner in one session; a view
# reads the one corner that it is written for.

# run one stage at both corners: LEVEL SCRIPT INPUT
layout_corners = env LEVEL=$(1) INPUT=$(3) OUTPUT=$@ RESULTS=$(@D) REPORTS=$(@D)/reports \
  SDC=$(SDC_$(1)) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
  REPAIR_SETTINGS=tools/repair.tcl ROUTED_REPAIR=tools/routed_repair.tcl SLOW_LIB_FILES="$(LIB_FILES_slow)" FAST_LIB_FILES="$(LIB_FILES_fast)" \
  laypnr -threads $(THREADS) -no_splash -exit $(2)

# run one view of a partition at one corner, without driving cells and at the
# design slew on its clock port: LEVEL SCRIPT INPUT CORNER [SPEF [REPORTS]],
# by default the final SPEF and the level's reports folder
layout_corner = env LEVEL=$(1) INPUT=$(3) OUTPUT=$@ RESULTS=$(@D) REPORTS=$(or $(6),$(BUILD)/$(1)/reports) \
  SDC=$(SDC_$(1)) SDC_WITHOUT_DRIVERS=1 BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="" \
  LIB_FILES="$(LIB_FILES_$(4))" CORNER=$(4) SPEF=$(or $(5),$(BUILD)/$(1)/6_final.spef) CLOCK_PORT_SLEW=$(CLOCK_PORT_SLEW_$(1)_$(4)) \
  laypnr -threads $(THREADS) -no_splash -exit $(2)
