# Command line of flat timing (laypnr): the top linked with its partitions'
# netlists, one corner and one mode a session.

# flat timing at one corner in one mode: CORNER MODE
flat_timing = env CORNER=$(1) MODE=$(2) TOP=$(FLAT_TOP) OUTPUT=$(@D) LIB_FILES="$(LIB_FILES_$(1))" \
  NETLISTS="$(FLAT_NETLISTS)" DEFS="$(FLAT_DEFS)" SPEFS="$(FLAT_SPEFS)" SDC=$(CONSTRAINTS)/$(FLAT_TOP).$(2).sdc \
  CLOCK_PORT_SLEWS="$(call flat_clock_port_slews,$(1))" CLOCK_GENERATORS='$(FLAT_CLOCK_GENERATORS)' \
  laypnr -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl

# one partition alone under its own constraints: LEVEL CORNER MODE
partition_ports = env LEVEL=$(1) CORNER=$(2) MODE=$(3) OUTPUT=$(@D) LIB_FILES="$(LIB_FILES_$(2))" \
  NETLIST=$(FLAT_DIR)/netlists/$(1).v SPEF=$(FLAT_SPEF_$(1)) SDC=$(CONSTRAINTS)/$(1).$(3).sdc \
  laypnr -threads $(THREADS) -no_splash -exit scripts/partition_ports.tcl
