# Command lines of the hand-off views that need a layout session (laypnr)

# timing view of the routed top at one corner, without driving cells: CORNER LIBRARIES
handoff_top_view = env LEVEL=fre_top INPUT=$(BUILD)/fre_top/6_final.odb OUTPUT=$@ RESULTS=$(@D) REPORTS=$(@D)/reports \
  SDC=$(SDC_fre_top) SDC_WITHOUT_DRIVERS=1 BLOCK_LEFS="$(BLOCK_LEFS_fre_top)" BLOCK_LIBS="" \
  LIB_FILES="$(2)" CORNER=$(1) SPEF=$(BUILD)/fre_top/6_final.spef \
  laypnr -threads $(THREADS) -no_splash -exit flow/top_view.tcl

# constraints of one mode, read at both corners on the routed level and written whole: LEVEL SDC SLOW FAST
handoff_constraints = env LEVEL=$(1) INPUT=$(BUILD)/$(1)/6_final.odb OUTPUT=$@ RESULTS=$(@D) REPORTS=$(@D)/reports \
  SDC=$(2) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="" SLOW_LIB_FILES="$(3)" FAST_LIB_FILES="$(4)" \
  SPEF=$(BUILD)/$(1)/6_final.spef \
  laypnr -threads $(THREADS) -no_splash -exit flow/mode_constraints.tcl
