Antwren-FRE flat timing
=======================

Sign-off times the top against the Liberty views of its partitions, and each
partition alone against its port budgets. Neither run sees a path across a
partition edge with both ends in place, nor the clock tree from the ``clk``
pin down to a partition register. Flat timing links the routed netlists of
the top, the lane and the combine into one design, reads the extracted
parasitics of each of the four lane copies and of the combine at its own
instance, and times the whole under the top's sign-off constraints. Each run
loads one corner in one mode, because with several corners loaded a
generated clock mixes their latencies.

Running it
----------

The routed layouts are read as they are. The flow is never started.

.. code-block:: text

   make flat-timing                 every corner and mode, then PASS or FAIL for each
   make flat-slow-func              one corner in one mode (slow, typical, fast; func, shift)
   make flat-timing FLAT_LAYOUT_fre_top=/other/build/fre_top
   make flat-partition-ports        each partition alone, slack at every port

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLAT_LAYOUT_fre_lane``, ``_fre_combine``, ``_fre_top``
     - ``build/LEVEL``
     - folder of a level's routed layout
   * - ``FLAT_DEF_LEVEL``, ``FLAT_SPEF_LEVEL``
     - ``6_final.def``, ``6_final.spef`` in that folder
     - one file in place of the default
   * - ``FLAT_CORNERS``, ``FLAT_MODES``
     - ``slow typical fast``, ``func shift``
     - the runs of ``flat-timing``

The netlist of each level is written afresh from its DEF at every call, so
that it always matches the SPEF beside it. ``FLAT_SPEF_fre_top=none`` times a
placed top without its wires. Such a run writes every report but fails,
because its figures are not those of the layout.

What a run judges
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Judged in
   * - every driver that has a load is annotated from a SPEF
     - no driver left
     - every run
   * - setup and hold slack, flat
     - 0
     - every corner and mode
   * - clock insertion delay of ``clk_core`` and ``clk_ctrl``, and of
       ``clk_shift`` against the core clock's limit, the latest late arrival
       at any register or SRAM clock pin
     - the specification's (:doc:`clocking`, section Latency and skew)
     - slow, func and shift
   * - skew across the hierarchy (every register and SRAM clock pin of every
       clock of the mode) and inside each partition copy, on mid arrivals
     - the specification's (:doc:`clocking`, section Latency and skew)
     - slow and fast, func and shift
   * - slew at each partition copy's clock pin, read at the copy's first
       clock cell
     - the design clock-port slew of that partition and corner
       (:doc:`integration`, section Partition clock ports)
     - every corner and mode
   * - port budgets of each partition copy, both sides of every port
     - the partitions' port constraints
     - every corner and mode
   * - reference of the top's port budgets, the top register nearest the
       mean clock arrival over the top's own registers
     - within 1 ps of that mean
     - every corner and mode

The divider register makes ``clk_ctrl`` and taps the tree early on purpose.
It is named as a clock generator (``FLAT_CLOCK_GENERATORS``) and listed apart
from insertion and skew. In the functional mode a run fails if a register
behind a generated clock is not named. The shift mode makes no generated
clock, and the divider stays off the chains, so it is listed apart there too.
A named register that is a scan flop shifts with the chains and counts in the
shift mode. On the layouts of release 1.3, where the divider was still on a
chain, the shift mode at SS failed with skew across the hierarchy 396.7 ps
over 100 ps (run 017). A run also fails when
an input is missing, when a SPEF names another design than the instance it is
read for, when a netlist cell has neither a timing model nor a module (taps
and fill excepted), or when a report line cannot be parsed.

Port budgets in place
---------------------

A partition port carries one cycle between a top station and a partition
register. The partition's constraints split it into a budget outside and one
inside, both counted from the mean clock arrival at the partition's
registers (:doc:`clocking`, section I/O timing reference). The scan ports
take budgets of their own in each mode. In the
flat run that mean is taken for each copy over its own registers, from the
``clk`` pin. The edge of the copy is taken at its own cells next to the
port, so the short wire between such a cell and the partition pin counts on
the top's side. With ``M`` the copy's mean arrival, ``T`` the period, ``B``
the outside budget and ``U`` the setup and ``H`` the hold uncertainty of the
constraints:

.. list-table::
   :header-rows: 1

   * - Side
     - Input (at the copy's loads)
     - Output (at the copy's driver)
   * - setup outside
     - ``M + B - arrival``
     - ``required - (T + M - U - B)``
   * - setup inside
     - ``required - (M + B)``
     - ``(T + M - U - B) - arrival``
   * - hold outside
     - ``early arrival - M``
     - ``M + H - hold required``
   * - hold inside
     - ``M - hold required``
     - ``early arrival - (M + H)``

The two sides of each row add up to the flat slack through the port. A copy
can therefore pass flat and still miss its budget on one side, where the
other side has slack to spare.

``make flat-partition-ports`` times each partition alone, from the same
netlist and parasitics, under its own constraints at every corner in both
modes. The slack at each port is then the inside margin as the partition's
own sign-off sees it, with the port driven by the environment's cell rather
than by the top's. It writes every port and the worst bit of each to
``build/flat/partitions/LEVEL_CORNER_MODE/`` and judges nothing. The
specification's tables of port budgets set these figures beside the outside
margins of the flat runs.

Reports
-------

Each run writes to ``build/flat/CORNER_MODE/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.txt``
     - inputs with their dates, slack by level, insertion, skew, the worst
       port of each copy, and the result with every miss
   * - ``slack_by_level.txt``
     - worst setup and hold end and failing ends of the top and each copy
   * - ``setup_paths.txt``, ``hold_paths.txt``
     - the worst paths of each group, clock paths expanded
   * - ``clock.txt``
     - arrivals by clock, level and kind of sink, the earliest and latest
       sinks and every SRAM clock pin
   * - ``ports.txt``
     - the four sides of every port of every copy
   * - ``annotation.txt``
     - the drivers without parasitics, as the timer lists them
   * - ``flat_timing.log``
     - the session's log

Differences from sign-off
-------------------------

The SRAMs have only a typical view. The partitions' constraints derate them
by 10%, and the top's constraints do not reach them, so the flat run sets the
same derate itself.

The top's constraints take the reference of each port budget from
``at_mean_arrival``, the register nearest the mean clock arrival of a clock's
registers. The top's sign-off sees the partitions as macros, so its mean
covers the top's own registers only, while in the flat session it would
cover every partition register as well. While the flat run reads the
constraints, it therefore replaces that procedure with one that makes the
same choice over the top's own registers. The constraint files are read
unchanged. The summary gives the reference of each clock with its arrival,
the mean over the top's own registers, the mean over every register and the
mean over the top's port registers, and the run fails when the reference
lies more than 1 ps from the top's own mean.
