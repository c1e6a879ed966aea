# Command lines of the top's layout stages after placement (laypnr): the
# partitions' own, with the top's repair settings, and the clock report of
# one corner a session, with the port drivers of the constraints.

# run one stage of the top at both corners: SCRIPT INPUT
layout_top_corners = $(subst REPAIR_SETTINGS=tools/repair.tcl,REPAIR_SETTINGS=tools/top_repair.tcl,$(call layout_corners,fre_top,$(1),$(2)))

# run one stage of the top at both corners with the constraints of one mode:
# SCRIPT INPUT SDC
layout_top_mode = $(subst SDC=$(SDC_fre_top),SDC=$(3),$(call layout_top_corners,$(1),$(2)))

# run one report of the top at one corner: SCRIPT INPUT CORNER LIBRARIES SDC
layout_top_corner = env LEVEL=fre_top INPUT=$(2) OUTPUT=$@ RESULTS=$(@D) REPORTS=$(@D) \
  SDC=$(5) BLOCK_LEFS="$(BLOCK_LEFS_fre_top)" BLOCK_LIBS="" LIB_FILES="$(4)" CORNER=$(3) \
  SPEF=$(BUILD)/fre_top/6_final.spef \
  laypnr -threads $(THREADS) -no_splash -exit $(1)
