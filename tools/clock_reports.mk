# Command line of the clock and hold reports (laypnr): one routed level, one
# corner and one mode a session, with the port drivers of the constraints.

# report one level: LEVEL SCRIPT LAYOUT CORNER LIBRARIES SDC
layout_report = env LEVEL=$(1) INPUT=$(3)/6_final.odb SPEF=$(3)/6_final.spef OUTPUT=$@ RESULTS=$(@D) REPORTS=$(@D) \
  SDC=$(6) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="" LIB_FILES="$(5)" CORNER=$(4) \
  laypnr -threads $(THREADS) -no_splash -exit $(2)
