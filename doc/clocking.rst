Antwren-FRE clocking
====================

The engine has one clock pin, ``clk``. In the functional mode it carries
``clk_core`` at 888.9 ps, and the top divides it by two into ``clk_ctrl`` for
the AXI4-Lite slave and the register file. In the scan shift mode it carries
``clk_shift`` at 10 ns. All three are synchronous to each other, and no clock
in the design is asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - func
     - port ``clk``
     - 888.9 ps
     - the registers and SRAMs of the lanes and the combine, and the top's
       stations, shadows, sequencer, output formatting and divider
   * - ``clk_ctrl``
     - func
     - generated clock, divide by two, on the buffer after the divider flop
     - 1777.8 ps
     - the AXI4-Lite slave and the register file
   * - ``clk_shift``
     - shift
     - port ``clk``
     - 10 ns
     - all scan flops

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_ctrl``
   * - shift
     - 1
     - 1
     - ``clk_shift``

In shift, ``test_mode`` selects ``clk`` in place of the divider output. The
control flops then shift with the rest, and the SRAM wrappers hold their
macros idle. The clock gates are ``fre_clock_gate`` wrappers with the SE pin
on ``scan_en``, which opens them while the chains shift.

Divider and control phase
-------------------------

The divider is one ``clk_core`` flop that toggles every cycle. It runs through
both resets and loads phase 0 at the edge at which the top's reset registers
release, so ``clk_ctrl`` rises at the end of the first, third, fifth... cycle
after it (the specification, section Resets). Loading the phase can only
keep the divider low for one extra cycle. At worst it stretches one low phase
of ``clk_ctrl`` to two ``clk`` cycles, and it cannot make a short pulse.

``ctrl_phase`` is a ``clk_core`` flop that is high in each ``clk`` cycle that
ends with a rising ``clk_ctrl`` edge. The AXI4-Lite fabric uses it to find the
control phase from outside. It is set one edge ahead of the divider, so the
phase load is decided one edge ahead too: a release waits one cycle in a flop
after the synchroniser's output before it reaches the reset registers, and
the load is registered from that cycle, so ``ctrl_phase`` stays low in the
cycle that the load holds low. A core reset's assertion passes that flop at
once.

Clock tree
----------

The ``clk`` pin is on the north edge above the lanes-combine channel. A spine
runs down that channel on M7 and splits in two steps, first at the middle of
the lane stack and then at the middle of each half, so that each of the four
ribs starts after the same 418 um of spine. The ribs run west on M6, along the
three channels between lanes and along the north strip, for 156 um each to the
lanes' clock ports at the middle of their north edges. A repeater stands in
each channel 0.45 of the way from the spine, so each lane's pin is driven
over some 86 um of wire, not the whole rib. The four lanes therefore see the
same spine and the same rib. The combine's clock port is at
the middle of its north edge and gets a short branch of the spine, which the
top pads to the lanes' port latency.

Each partition's tree is built from its clock port to one target latency, the
same for the lane and the combine. The SRAM clock pins are hung on the
register tree after it is built, at the point that puts them at the target.
A macro's clock pin is at the north end of its pin edge, about 80 um from the
band. Each pin channel therefore gets a leaf buffer near its north end.

In the top, each partition clock port is a sink with the partition's latency
behind it. The top's own leaves (stations, shadows, sequencer, register block
and output formatting) are padded to the partitions' clock-port latency plus
the target. A station therefore sees its clock at the same time as the
partition registers that it talks to.

Latency and skew
----------------

The budget below is for SS (0.63 V, 100 C). It was set before layout, and
its stage delays are estimates from the kit's buffer tables and wire
resistance. The routed layouts' own figures are in Clock distribution as
built. There the top's tree came out some 90 ps longer than this budget, and
its insertion delay meets the limit with less than 1 ps to spare.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Derivation
   * - ``clk`` pin to a partition clock port
     - about 200 ps
     - 418 um of spine and 156 um of rib, in four stages of about 150 um at
       about 50 ps each
   * - partition clock port to registers and SRAM clock pins
     - about 280 ps
     - about six stages of 45 to 50 ps (the trunk over the macros, two levels
       across the band, and the leaf clusters)
   * - total
     - about 480 ps
     -
   * - total with the 5% late derate
     - about 505 ps
     - against the limit of 595 ps, a margin of about 90 ps

The divider's clock pin taps the top's tree early, so that its
clock-to-output, the generated clock's buffer, the mux and the control tree
bring the control flops level with the core leaves that they exchange data
with. In the layouts of commit eaaabd1 (run 011) the divider sees the clock at
196 ps and the control flops at 516 ps on average, against 515 ps for the
core flops at SS, well under the limit of 714 ps on ``clk_ctrl``.

.. list-table::
   :header-rows: 1

   * - Skew
     - Limit
     - Budget
   * - inside a partition, SRAM clock pins included
     - 80 ps
     - the partition's tree
   * - between the partitions' clock ports
     -
     - 20 ps, from the symmetric spine and the padded combine branch
   * - across the hierarchy, the top's leaves included
     - 100 ps
     - 80 ps + 20 ps

The top's clock gates get their branches from the tree builder, which
balances them on placement estimates. On the clock stage's trial global
route one of them, the tile parameters' shadow gate, whose 518 registers
drive the shift ports of all four lanes across the die, came 59 ps after the
mean, and after routing some 100 ps. The clock stage therefore moves each
core-clock gate whose registers come more than 8 ps after the clock's mean
to an earlier net of its own tree. Early gates and the control clock's
gates are left alone: padding them as well put the control registers 70 ps
after the core's (run 010). A gate moves only as far as its enable's setup
slack allows, less 30 ps.

The set copies of the tile parameters have one gate for each lane's 128
bits in each set (eight gates). With one gate for each set's 515 registers,
which stand beside all four lanes' shift ports, the gate had to tap the tree
some 200 ps before its registers, and its enable, which comes from
``s_axis_tvalid`` in the same cycle, then missed setup by 6.3 ps while the
registers still came 65 ps after the mean (flat insertion 598.1 ps, run
012). Each quarter's gate now stands among its own registers.

Uncertainty is 27 ps for setup and 8 ps for hold on all clocks. Timing
applies a 5% derate, early and late, on cells and nets, and 10% on instances
that have only a typical view (the SRAMs).

A boundary crossing has one register on each side and no added stage (the
specification, section Latencies). At SS a crossing from a station to a
partition register has ``889 - 27 - 100 = 762`` ps for the clock-to-output of
a scan flop (about 80 ps), up to about 300 um of repeated wire (about
240 ps) and the setup (about 35 ps), which leaves plenty of room. Hold is the harder side. A capture clock up to
100 ps late must be covered by the path's own minimum delay plus 8 ps, and the
hold repair that this needs counts against the limit of 10% of cell area for
hold buffers.

Clock distribution as built
---------------------------

The tables in this section are those of the layouts of commit eaaabd1, the
first of run 011, as ``make clock-reports`` reports them. The partitions are
unchanged since. The top was laid out again in run 011 with a new power grid
and held gates (commit b567062), and in run 012 against the partitions' port
budgets, with a set gate for each lane's quarter of the tile parameters
(commit a1d0845). Run 014 laid it out on a die one site narrower, with the
tile parameters' set gates fixed beside the input ports that open them
(4f29c44), setup repair on the trial global route before the gated branches
move (2dc7c3c), the spine's and ribs' nets at twice the layers' spacing
(37d9daf), and a routed stage that repairs broken slew limits (06c2769)
(runs/014_set_gates_by_the_ports.rst). Run 015 changed one cell on the
``test_mode`` tree (runs/015_case_held_nets.rst); ``make clock-reports`` on
its layout (979cd63) wrote the excerpts under ``runs/clock`` again, and
they came out unchanged, so the figures of run 014 below hold for run 015's
layout too. The figures that moved most are these:

.. list-table:: The top's layouts of runs 011, 012 and 014, from ``make clock-reports``
   :header-rows: 1

   * - Figure
     - First (eaaabd1)
     - Run 011 final (b567062)
     - Run 012 (a1d0845)
     - Run 014 (06c2769)
   * - ``clk_core`` registers at SS, min, mean, max
     - 490.2, 514.6, 553.8 ps
     - 475.9, 506.4, 539.1 ps
     - 474.0, 507.5, 536.7 ps
     - 462.6, 481.5, 519.5 ps
   * - ``clk_ctrl`` registers at SS, min, mean, max
     - 499.0, 516.1, 565.0 ps
     - 498.8, 516.3, 590.5 ps
     - 475.0, 497.1, 543.5 ps
     - 450.8, 477.9, 539.0 ps
   * - worst port register off the mean, SS and FF
     - 37.4 ps at SS
     - 29.4 and 22.6 ps
     - 33.5 and 28.9 ps
     - 31.0 and 34.7 ps
   * - flat insertion, ``clk_core`` at SS
     - 594.1 ps
     - 585.0 ps
     - 577.0 ps
     - 561.5 ps
   * - flat skew across the hierarchy, SS and FF
     - 74.8 and 82.0 ps
     - 114.7 and 87.6 ps (over the 100 ps limit at SS)
     - 69.5 and 90.3 ps
     - 88.2 and 91.1 ps
   * - the top's hold buffers
     - 9,035, 18.19% of its cell area
     - 8,596, 17.87%
     - 8,471
     - 9,687, 19.23%

In run 014 the clock reports, which add the views' clock-port latency to the
arrival at each partition pin, put the lanes' registers -0.4 to +5.3 ps
from the top's mean at SS and +4.2 to +8.2 ps at FF (the combine +2.1 and
-5.4 ps). Flat timing, which times the partitions' own trees in place, puts
the lanes' registers 17 to 21 ps after the top's at SS and 13 to 17 ps after
it at FF. Run 015 traced that difference to the clock edge at the
partitions' clock pins. The views' clock-port latency is measured with an
ideal edge at the port (the views are written without driving cells), while
the ribs bring the lanes' ``clk`` pins slews of 87.3, 92.5, 97.9 and 87.6 ps
at SS (lanes 0 to 3) and the combine's 27.4 ps. Timed alone at SS with an
input slew set on ``clk``, the routed lane's mean register arrival reads as
below (``make clock-port-slew``, excerpt in ``runs/clock/clock_port_slew.txt``;
the combine reads 267.8 ps at 0 ps and 275.7 ps at 30 ps):

.. list-table:: The lane's mean register arrival against the slew at its clock port, SS (run 015, layout of run 012)
   :header-rows: 1

   * - Slew at ``clk``
     - 0 ps
     - 30 ps
     - 60 ps
     - 90 ps
     - 100 ps
   * - Mean mid arrival
     - 260.8 ps
     - 268.7 ps
     - 273.5 ps
     - 277.2 ps
     - 278.1 ps

At the lanes' 87 to 98 ps that is 16 to 17 ps later than the view's
260.8 ps, which is the gap between the clock reports (486.8, 486.4, 481.1
and 482.8 ps, latency plus pin arrival) and flat timing (502.9, 502.9,
498.1 and 498.9 ps); the combine's smaller slew leaves it 7.2 ps apart.
Flat timing is the one that counts the edge; the clock reports' column
"sum - top" understates the lanes by that much, and was not changed. The
skew across the hierarchy at FF keeps 8.9 ps of its limit.

``make clock-reports`` times each level alone from its
routed database and extracted parasitics, with the constraints of one mode
and one corner loaded in each session, and writes its reports to
``build/clock_reports/LEVEL/``. The target also runs ``make flat-timing`` on
the same layouts, and the flat figures below come from that run. Short
excerpts of both are committed under ``runs/clock``, and rerunning the
target on new layouts rewrites them (``CLOCK_LAYOUT_LEVEL`` names another
folder for a level). An arrival is the midpoint between the early and the
late arrival of the rising edge, counted from the level's ``clk`` pin with
the constraints' driving cell on it. That cell adds 12 to 14 ps at SS, so a partition alone reads
later than the clock-port latency that its routed views hand to the top.

Partition trees
~~~~~~~~~~~~~~~

Both partitions are built the same way. Four LVT ``BUFx12f`` pads stand
between the clock port and the root of the register tree, which the tree
builder grows from SLVT ``BUFx12f`` and ``BUFx16f`` buffers. The clock gates
are ``ICGx1`` cells inside the tree. The SRAM leaves are SLVT ``BUFx16f``
buffers, each behind up to three LVT ``BUFx4f`` pads.

.. list-table:: Partition trees at SS, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - 
     - ``fre_lane``
     - ``fre_combine``
   * - clock cells from the port to the sinks
     - 128
     - 166
   * - by type
     - ``BUFx12f_SL`` 80, ``BUFx16f_SL`` 31, ``ICGx1_R`` 7, ``BUFx4f_L`` 6,
       ``BUFx12f_L`` 4
     - ``BUFx16f_SL`` 68, ``BUFx12f_SL`` 55, ``ICGx1_R`` 36, ``BUFx12f_L`` 4,
       ``BUFx4f_L`` 3
   * - root of the register tree
     - stage 5, 92.7 ps
     - stage 5, 89.4 ps
   * - clock gates
     - stages 7 to 9
     - stages 8 to 11
   * - registers by stage
     - 2,746 at 10, 923 at 11, 20 at 12
     - 2,770 at 11, 741 at 12, 149 at 13
   * - SRAM leaves
     - 6 for 11 macros, stages 9 to 11
     - 4 for 6 macros, stages 11 and 12

A stage counts the clock cells from the port, the cell itself included. A
leaf taps the ungated tree either directly or behind its pads:

.. list-table:: SRAM clock pins at SS, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Level
     - Macros
     - Leaf and its tap
     - Stage
     - Arrival
   * - ``fre_lane``
     - tile banks 0 and 1, 2 and 3
     - two leaves on one leaf net of the tree
     - 9
     - 270.0 to 273.2 ps
   * - ``fre_lane``
     - corner-turn banks 0 and 1
     - one leaf behind one pad
     - 10
     - 270.7 to 271.2 ps
   * - ``fre_lane``
     - tile banks 4 and 5
     - one leaf behind three pads
     - 11
     - 279.0 to 279.2 ps
   * - ``fre_lane``
     - tile banks 6 and 7
     - one leaf on a net of the tree's third level
     - 10
     - 294.3 to 295.2 ps
   * - ``fre_lane``
     - weight table
     - one leaf behind two pads
     - 11
     - 275.4 ps
   * - ``fre_combine``
     - accumulator banks 0 and 1, 2 and 3
     - two leaves on one net of the tree
     - 11
     - 291.0 to 301.9 ps
   * - ``fre_combine``
     - corner-turn banks 0 and 1
     - one leaf each, behind two pads and one
     - 12 and 11
     - 287.1 and 273.2 ps

The lane's tile banks 6 and 7 come latest, 20 ps after the mean register,
which the partition's 80 ps still covers.

Top tree
~~~~~~~~

The ``clk`` pin feeds two trees. The spine runs from a root buffer under
the pin down the lanes-combine channel and splits at the middle of the lane
stack, and once more in each half, into the four ribs. Each lane's rib
starts at a driver on the spine and passes a repeater in the lane's channel.
The combine's branch leaves the middle of the spine through two pads. Each
rib driver takes, of the sizes that keep its partition's clock pin within
80% of the design slew at SS and FF on the trial global route, the one that
brings the pin nearest its target; the stage stops if no size does. A rib
driven from the spine alone, as up to release 1.4, brought the lanes' pins
83.6 to 104.8 ps at TT in run 018, varying with the other wires in each
channel: the rib's 156 um of M6 is some 2.5 kohm.

.. list-table:: Spine and ribs, release 1.5 (run 019, commit 21b2f7a), routed parasitics
   :header-rows: 1

   * - Cell
     - Master
     - Output at SS
     - Output at FF
   * - ``clock_spine_root``
     - ``BUFx12f_SL``
     - 30.2 ps
     - 16.6 ps
   * - ``clock_spine_middle``
     - ``BUFx12f_SL``
     - 103.0 ps
     - 73.4 ps
   * - ``clock_spine_south``, ``_north``
     - ``BUFx12f_SL``
     - 154.2 ps, 154.2 ps
     - 111.9 ps, 112.3 ps
   * - ``clock_rib_u_lane0`` to ``_u_lane3``
     - ``BUFx12f_SL``
     - 182.4 to 183.2 ps
     - 131.8 to 132.5 ps
   * - ``clock_rib_u_lane0_repeater`` to ``_u_lane3_repeater``
     - ``BUFx12f_SL``
     - 206.9 to 211.5 ps
     - 148.8 to 152.8 ps
   * - ``u_lane0/clk`` to ``u_lane3/clk``
     - (pins)
     - 216.3 to 223.2 ps, slew 35.5 to 43.4 ps
     - 158.4 to 164.4 ps, slew 31.6 to 39.0 ps
   * - ``clock_rib_u_combine``
     - two ``BUFx12f_L`` pads, then ``BUFx12_R``
     - 193.2 ps
     - 129.9 ps
   * - ``u_combine/clk``
     - (pin)
     - 197.3 ps, slew 26.2 ps
     - 133.9 ps, slew 17.3 ps

The top's register tree stands behind three ``BUFx12f_L`` pads at its root
in release 1.5. The paragraphs below describe the layouts of run 011.

The top's own registers are on the tree builder's tree, whose root stands
behind nine ``BUFx12f_L`` pads (168 ps at SS). Its 4,479 core registers hang
at stages 20 to 22 under 29 clock gates. Three gates whose registers came
late on the trial route were moved to earlier nets: the tile parameters'
shadow gate, behind three pads, and the receiver's assembly gate and the
gate of its station 3.

The divider's clock pin taps the pad chain after the seventh pad, behind two
pads of its own. The control clock starts at the buffer after the divider
(``u_ctrl_clock_buffer``), passes one buffer and the clock mux (331 ps at
SS), and fans out in six more stages with 80 clock gates to its 762
registers. The mux's test input, which carries ``clk`` to those registers in
the shift mode, taps the core tree at stage 13 behind two pads.

.. list-table:: Partition clock pins, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Pin
     - Arrival SS
     - Registers behind it SS
     - Against the top's mean SS
     - Arrival FF
     - Against the top's mean FF
   * - ``u_lane0/clk``
     - 246.9 ps
     - 260.8 ps
     - -6.9 ps
     - 184.5 ps
     - +14.4 ps
   * - ``u_lane1/clk``
     - 240.6 ps
     - 260.8 ps
     - -13.2 ps
     - 178.4 ps
     - +8.3 ps
   * - ``u_lane2/clk``
     - 236.8 ps
     - 260.8 ps
     - -17.0 ps
     - 177.5 ps
     - +7.4 ps
   * - ``u_lane3/clk``
     - 234.7 ps
     - 260.8 ps
     - -19.1 ps
     - 174.1 ps
     - +4.0 ps
   * - ``u_combine/clk``
     - 231.0 ps
     - 267.8 ps
     - -15.8 ps
     - 158.1 ps
     - -3.7 ps

The registers behind a pin are the clock-port latency of the partition's
routed view (166.7 ps for the lane and 175.0 ps for the combine at FF). The
spine is balanced at SS on the trial global route, and the routed pins come
7 to 19 ps early at SS. At FF the lanes' registers come 4 to 14 ps after the
top's. The spine and ribs are long wires behind large buffers, and their
delay shrinks less from SS to FF than that of the top's register tree: a
lane's pin sees the clock at FF after 75% of its time at SS, the top's
registers after 65%.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Register arrivals in the functional mode, each level alone, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Level
     - Sinks
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - ``fre_lane``
     - 3,689 registers
     - 265.1 / 275.2 / 298.8 ps
     - 33.7 ps
     - 162.1 / 172.9 / 199.5 ps
     - 37.5 ps
   * - ``fre_lane``
     - 11 SRAM clock pins
     - 270.0 / 277.4 / 295.2 ps
     - 25.2 ps
     - 180.7 / 187.0 / 200.0 ps
     - 19.4 ps
   * - ``fre_lane``
     - both
     -
     - 33.7 ps
     -
     - 38.0 ps
   * - ``fre_combine``
     - 3,660 registers
     - 274.9 / 279.6 / 300.9 ps
     - 26.0 ps
     - 175.3 / 180.3 / 201.7 ps
     - 26.4 ps
   * - ``fre_combine``
     - 6 SRAM clock pins
     - 273.2 / 291.0 / 301.9 ps
     - 28.7 ps
     - 184.3 / 198.4 / 209.1 ps
     - 24.8 ps
   * - ``fre_combine``
     - both
     -
     - 28.7 ps
     -
     - 33.7 ps
   * - ``fre_top``
     - 4,479 ``clk_core`` registers
     - 490.2 / 514.6 / 553.8 ps
     - 63.6 ps
     - 310.3 / 336.8 / 377.5 ps
     - 67.2 ps
   * - ``fre_top``
     - 762 ``clk_ctrl`` registers
     - 499.0 / 516.1 / 565.0 ps
     - 66.0 ps
     - 304.9 / 321.8 / 368.6 ps
     - 63.7 ps

The divider is left out of the top's rows. In the shift mode the partitions
read the same figures on ``clk_shift``. The top's 5,242 registers read
516.3 ps on average at SS and up to 575.8 ps, and the divider, which the
shift mode clocks like any other register, is among them at 195.7 ps.

Each partition keeps well inside its 80 ps, SRAM clock pins included. The
limits on insertion and on skew across the hierarchy are judged by flat
timing, which times the whole die from ``clk``:

.. list-table:: Flat timing in the functional mode, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - TT
     - FF
   * - insertion, ``clk_core`` (latest late arrival)
     - 595 ps at SS
     - 594.1 ps
     - 471.7 ps
     - 412.0 ps
   * - insertion, ``clk_ctrl``
     - 714 ps at SS
     - 606.9 ps
     - 469.6 ps
     - 394.1 ps
   * - skew across the hierarchy
     - 100 ps
     - 74.8 ps
     - 69.0 ps
     - 82.0 ps
   * - skew in a lane copy, in the combine
     - 80 ps
     - 33.7 ps, 28.6 ps
     -
     -

``clk_core`` insertion meets its limit by 0.9 ps. The tree has little room
left for another pad or a longer spine.

Port registers
~~~~~~~~~~~~~~

The port registers of the top are the registers that an input reaches and
those that drive an output, found from the ports by fanout and fanin in
the functional mode (``scan_en`` and ``test_mode`` are held there and reach
nothing). Their budgets count from the mean arrival of all registers of the
clock, and each must lie within 44 ps (5% of the period) of it.

.. list-table:: Port registers of the top alone, functional mode, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Clock
     - Registers
     - SS range
     - SS worst off the mean
     - FF range
     - FF worst off the mean
   * - ``clk_core``
     - 273
     - 499.5 to 552.0 ps
     - 37.4 ps
     - 327.3 to 375.7 ps
     - 38.9 ps
   * - ``clk_ctrl``
     - 101
     - 499.0 to 509.8 ps
     - 17.1 ps
     - 317.1 to 321.5 ps
     - 4.6 ps

The worst ``clk_core`` port register is ``u_tile_params.shift_vectors[103]``
at both corners. Sign-off's clocks group read 44.7 ps at FF at
``u_output.tile_sent`` on the run 010 layout, 0.3 ps over the limit, against
a mean of 352.4 ps where this report has 336.8 ps. The report does not
reproduce that figure. The sign-off figure is the one of record, and it is
listed as open.

Clock power
~~~~~~~~~~~

The sign-off power check runs the testbench's workload on the routed
netlist with its parasitics. Its clock figure is the power of the clock
network's cells, and the registers count under the sequential figure.

.. list-table:: Power on the workload, sign-off power check (``--only power``) on the layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Level
     - Clock tree
     - Registers
     - SRAMs or partitions
     - Total
   * - ``fre_lane``
     - 1.82 mW
     - 4.64 mW
     - 51.49 mW
     - 63.17 mW
   * - ``fre_combine``
     - 0.83 mW
     - 1.20 mW
     - 26.32 mW
     - 29.56 mW
   * - ``fre_top``, its own cells
     - 2.63 mW
     - 1.41 mW
     - not counted
     - 5.08 mW

The SRAMs' power is what their Liberty states, so the totals are estimates,
as sign-off notes. The clock tree takes about 3% of each partition's power.
In the top it takes half of the top's own 5.08 mW. Its trees have 607
cells for 5,241 registers, where the lane's has 128 for 3,700 sinks, and the
spine and ribs drive some 570 um of wire to each lane. The partitions' power
was not counted in the top's run (its whole sign-off in run 010 gave
287.3 mW with them).

Hold closure
------------

Hold is checked with 8 ps of uncertainty and the 5% early and late derates,
and it binds at FF. The flow repairs it at both corners three times: after
the clock tree and on the global routes with a margin of 15 ps, and on the
extracted routes wherever less than 5 ps is left. The layout constraints
leave ``scan_en`` free, so the shift paths are repaired together with the
functional ones. The top's repair may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, RVT) as well as buffers. An end that repair
gives up on, because it needs more delay than one round adds, gets a chain
of ``BUFx2`` cells from the clock stage (none was needed in run 011). The
divider's data loads sit behind a buffer of their own, since repair puts no
delay on a net that also carries a clock.

.. list-table:: Worst hold slack, each level alone, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Level
     - func SS
     - func FF
     - shift SS
     - shift FF
     - worst end at FF
   * - ``fre_lane``
     - 36.2 ps
     - 14.3 ps
     - 36.2 ps
     - 14.3 ps
     - scan input of ``u_accumulator.stage3_sums[114]``
   * - ``fre_combine``
     - 27.6 ps
     - 13.3 ps
     - 27.6 ps
     - 13.3 ps
     - scan input of ``u_inverse`` stage 0 delay line
   * - ``fre_top``
     - 41.6 ps
     - 13.9 ps
     - 41.6 ps
     - 13.9 ps
     - scan input of ``u_output.g_entry[0].entry_beat[35]``

Every class of end keeps more than 10 ps at FF. In the top the narrowest
after the scan chains are the sequencer (14.9 ps) and the port paths
(20.7 ps in func, 18.7 ps in shift). Sign-off read +12.8 ps, +13.0 ps and
+9.3 ps on the run 010 layouts.

Hold buffers
~~~~~~~~~~~~

The reports count the cells that repair names ``hold<N>``, and in the top
also the divider's ``clock_path_data`` buffers and any ``hold_chain``. Each
buffer is followed through logic to the ends that it reaches, at most 64 of
them, and takes the class of most of those ends. An end on a scan input
(``SI``, or a partition's ``scan_in``) belongs to the scan chains. An end
that an input port reaches, and an output port, belong to the port paths.
Any other end takes the module in the first part of its instance name. In
the top these are grouped as stations (receiver, channel and output),
sequencer, register file (registers, status and weight commit), tile
parameters, clock and reset, and partition pins (an input of a lane or of
the combine). Areas are the Liberty areas, and a share is taken of the
level's standard cells without taps and fill, as the 10% target counts it.

.. list-table:: Hold buffers by class, share of the level's cell area, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Class
     - ``fre_lane``
     - ``fre_combine``
     - ``fre_top``
   * - scan chains
     - 386, 0.93%
     - 286, 0.76%
     - 3,740, 7.37%
   * - port paths
     - 31, 0.08%
     - 7, 0.02%
     - 25, 0.05%
   * - tile parameters
     -
     -
     - 2,281, 5.00%
   * - sequencer
     -
     -
     - 1,165, 2.06%
   * - stations
     -
     -
     - 929, 1.98%
   * - register file
     -
     -
     - 664, 1.34%
   * - partition pins
     -
     -
     - 222, 0.37%
   * - clock and reset
     -
     -
     - 9, 0.02%
   * - lane modules
     - rotator 741, 1.98%; accumulator 241, 0.62%; schedule 220, 0.58%;
       corner turn 141, 0.31%; tile banks 10; transform 1
     -
     -
   * - combine modules
     -
     - accumulate 1,067, 3.21%; inverse 53, 0.13%; output 1
     -
   * - all
     - 1,771, 155.8 um2, 4.52%
     - 1,414, 123.0 um2, 4.13%
     - 9,035, 632.7 um2, 18.19%

The top's cells are 4,534 ``HB1xp67``, 2,475 ``HB2xp67``, 1,286
``HB3xp67``, 733 ``HB4xp67`` and 7 ``BUFx2``. By ninths of the die, 41% of
them stand in the northern ninth of the middle third, over lanes 2 and 3,
and 19% in the central one. That third of the die's width holds the lanes'
``cfg_shift`` pins and some of their ``seq`` pins on their north edges. The stations' buffers
sit in the western and eastern ninths of the middle row, by the input
stream's pins and by the combine, and the register file's in the north-east
ninth under the AXI4-Lite pins. In the lane, 689 of the rotator's 741 stand
in the north-east ninth by the weight table. In the combine, half of the
accumulator's are in the south-west ninth.

What limits the top
~~~~~~~~~~~~~~~~~~~

In the layouts of release 1.5 (run 019) the top's own hold buffers are
4,669 cells of 312.6 um2, 9.40% of its own cell area, under the 10% target,
which is judged on the top's own standard cells as on every level's (the
whole design reads 5.27%). Hold repair after the tree and on the global
routes keeps 12 ps of margin at the top (15 ps in the partitions). Two rules
of the top's constraints and layout set that figure.

The control registers load the tile parameters' shadows and the weight
commit's data and address only through gates whose enables carry
``~ctrl_phase``, so these registers never take data at a ``clk`` edge at
which ``clk_ctrl`` rises. The functional mode checks the hold of those loads
one ``clk`` cycle back, at the edge before the launch (the top's control-load
constraints); on the same layout without that, repair had put 2,335 of 6,913
buffers on them. ``fre_clock_reset`` asserts the ground of the rule, that
``ctrl_phase`` marks each rising edge of the divider, and the top-level
testbench watches it at the ports in every run. In the shift mode the
control registers take the port clock through the clock mux's test input,
and a capture cycle may clock these loads at the launch edge, so the layout
repairs that mode's hold on the routed top in a stage of its own (140
buffers in run 019).

What remains is limited by the clock tree that the top's registers share.
The top's registers hang on a tree of some 480 ps at SS (330 ps at FF),
behind the gates of the core clock and the control clock. A hold check
between registers on different gated branches pays the 5% derate on both
parts of the clock paths that are not shared, which begin at or above the
gates, on top of the spread of the branches themselves. The tile
parameters' set copies (1,042 buffers in run 018) and the sequencer's shift stations
(1,006) take the shadows' and the copies' values across such branches by
design. The partitions' registers sit under trees of about 275 ps at SS
with fewer gates, and they need 4.1% and 4.5%.

Run 010 started from buffers alone and tried three changes, each on a
layout of its own:

.. list-table:: Attempts on the top's hold buffers (run 010)
   :header-rows: 1

   * - Change
     - Hold buffers
     - Share
     - Kept
   * - repair with ``BUFx2`` and larger buffers only
     - 12,728
     - about 25%
     - no
   * - the kit's delay cells allowed for the top's hold repair
     - 9,098
     - 18.3%
     - yes
   * - every gated branch of both clocks brought to its clock's mean on the
       trial global route
     - 8,357
     - not recorded
     - no: the control registers came 70 ps after the core's, flat skew
       across the hierarchy 135.9 ps and insertion 597.1 ps
   * - only the late branches of the core clock moved to earlier tree nets
     - 9,032
     - 18.2%
     - yes

After run 010 the scan chains, stitched by location, were the largest class;
run 017 stitched the top's chains again by clock branch (below), and run 018
moved the control loads' functional hold check (above).

Recovery aims of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 signed off every level, but its top spent a fifth of its own
cell area on hold buffers and several margins were thin. Release 1.4 keeps the function, ports, outline and every target above, and aims at the
figures below. They are aims, not sign-off limits: ``make aims`` reads them
from the sign-off, flat timing and target reports after those have run,
prints each as met or missed, and fails only when a report is missing or a
line cannot be read. Each is judged against a baseline, release 1.3's top
rebuilt on the partitions' new views. That rebuild was taken to global route
only (run 017b, 10,830 hold buffers against 9,687), so the baseline column of
``make aims`` still holds release 1.3's figures (``runs/aims_baseline.txt``).

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.3 (run 016)
   * - the top's own hold buffers under 10% of its own standard-cell area,
       the partitions' shares not rising, the flat share reported
     - 19.23%; lane 4.52%, combine 4.13%; flat 7.09%
   * - sign-off hold slack at FF at least +5 ps in both modes at every level,
       and flat hold at least +5 ps
     - top +2.2 ps in the shift mode; flat +2.8 ps in the shift mode
   * - port skew at the top's port registers at most 40 ps at SS and FF
     - 38.4 ps and 41.2 ps
   * - flat skew across the hierarchy at most 90 ps at FF
     - 91.1 ps
   * - flat insertion delay at least 10 ps inside 595 ps and 714 ps
     - 561.5 ps and 580.0 ps; shift mode 594.2 ps
   * - the I/O reference moves by at most 10 ps at each corner, or the move
       is stated as an interface change
     - 481.5 / 381.0 / 328.3 ps at SS / TT / FF
   * - the top's own power, cells and cell area, and the whole engine's power
       on the workload, before and after
     - 5.24 mW, 26,543 cells, 3,655.6 um2; 287.5 mW

The top's own power is the whole engine's less every partition copy's own
run, since sign-off reports no figure for the top's cells alone.

Chains by clock branch
~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after global placement, so that the
placer sees them. Once the tree is built, the clock stage stitches the top's
own chains again (``flow/scan_by_clock.tcl``). It walks down the shift
clock's tree from the ``clk`` pin, through buffers, clock gates and the
control clock's mux, and lists the scan flops in the order they are reached.
At each net it goes on to the child whose flops lie nearest to where it
stands, a branch counted by the centre of its flops. Cut into the 14 chains,
this order keeps neighbours on a chain on one leaf buffer wherever it can,
so that most links share their clock path to the last stage and pay no
derate. Each chain keeps its scan pins, and a chain that starts far from its
pin pays a long wire instead, which the shift period allows. The scan links
came to 22.0 mm, against 18.2 mm by location.

The control clock's divider stays a plain flop. On a chain it was the
earliest register of the shift mode by 306 ps, and its successor needed a
chain of hold buffers. The shift mode bypasses the clock that it makes, and
the chains lose its one flop of coverage.

In the candidate layout of run 017 (017l) the top's own hold buffers fell
from 10,498 in the baseline (9,687 in release 1.3) to 6,175, 12.83% of its
own cell area, and the flat share from 7.15% to 5.86%. The buffers that end
on a scan input fell from 3,370 to 44. In release 1.4's layout (run 018),
after the control loads' hold check moved (What limits the top), the largest
class is the tile parameters' set copies, each taken from a shadow register
under another gate. The set gates stand beside the input ports, far from
their registers, so their branches run long wires below the gate, which come
relatively later at FF than the buffered branches. On the global route of
run 017e a set copy's late clock arrival at FF came 71 ps after its shadow's
early one, of which 24 ps was derate paid below the 85 ps of shared path. The sequencer's lane copies and
the receiver's stations follow. Neither a gate clone beside the registers
nor a balance struck at FF as well as SS has been tried.

Margins for flat timing
~~~~~~~~~~~~~~~~~~~~~~~

A partition is timed alone against its port budgets, and in flat timing it
sees its clock through the spine and its pins' neighbours through the top.
Hold inside a copy can then read a few ps worse than the partition alone.
The 15 ps that repair aims at leave each partition 13 to 14 ps of hold slack
at FF, as the table above shows, and that is the margin it keeps for flat
timing.

.. list-table:: Flat timing at FF, worst hold slack by level, layouts of commit eaaabd1 (run 011)
   :header-rows: 1

   * - Level
     - func
     - shift
   * - top
     - -5.6 ps (31 ends, ``m_axis_tdata``)
     - -4.9 ps (22 ends)
   * - each lane copy
     - 14.3 ps
     - 14.3 ps
   * - combine
     - 13.3 ps
     - 13.3 ps

Flat timing takes none of the partitions' margin: every copy reads what the
partition reads alone. On that layout it missed hold at the top's
``m_axis_tdata`` outputs, because its I/O reference was then the mean of
every register, the partitions' included, which come later than the top's at
FF (347.7 ps against 336.8 ps). Flat timing now takes the top's own
reference register, as the top's constraints do (:doc:`timing_flat`). On run
012's layout (a1d0845) the worst hold at FF is 12.7 ps at the top, 13.3 ps
in the combine and 14.3 ps in each lane copy, in both modes.

SRAM read
---------

The fakeram Liberty is typical only and gives 218 ps from clock to read data
and 50 ps of setup on the inputs. With the 10% derate these become 240 ps and
55 ps. All SRAM figures here are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - Read path at SS
     - ps
   * - cycle
     - 888.9
   * - setup uncertainty
     - -27
   * - clock to read data, derated
     - -240
   * - read register setup (scan flop)
     - -35
   * - left for the bank select, the wire and the local skew
     - 587

The bank select picks one macro of a tile set's four, or one 32-bit point of a
corner-turn word, in two or three gate levels. The read register sits in the
band at the mouth of the pin channel, within about 40 um of ``rd_out`` in a
lane and up to about 125 um for the combine's upper accumulator pair. The
macro's clock pin and the register hang on the same local branch of the tree,
which keeps their skew well below the partition's 80 ps. The read and its bank
select fit one cycle with more than 300 ps to spare.

I/O timing reference
--------------------

The top's port budgets are the specification's limits:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - ``clk_core``
     - input
     - 356 ps
   * - ``s_axis_tready``
     - ``clk_core``
     - output
     - 356 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk_core``
     - output
     - 400 ps
   * - ``m_axis_tready``
     - ``clk_core``
     - input
     - 356 ps
   * - ``s_axil_*``
     - ``clk_ctrl``
     - input and output
     - 889 ps

A budget counts from the mean clock arrival at the top's own registers, not
from the ``clk`` pin. Pin timing cannot work here. With the top's port
registers at about 480 ps at SS, an ``m_axis`` output would have to be valid
``889 - 400 - 27 = 462`` ps after the pin edge, before its own register is
even clocked. Counted from the mean arrival, the same 462 ps start at the
register's clock and cover its clock-to-output and the route to the pin. The
constraints set this with the sign-off procedure ``at_mean_arrival``, which gives
each budget a reference pin at each corner once the tree is built. The
registers behind a port are kept within 44 ps (5% of the period) of their
mean arrival so that one budget holds for all of them.

The partitions' port budgets count the same way. A crossing between a station
and a partition register is one cycle, of which the partition keeps 356 ps
(40%) and gives 533 ps (60%) to the top, which has the longer wire. Inside the
die the top's padding delivers the arrival that these budgets assume.

The top's layout times each partition by a budget view rather than by its
routed view (scripts/budget_view.py). The budget view is a copy of the routed
view in which each data input's setup and hold arcs and each output's late
clock-to-output arc are moved so that their first table entry lies exactly
at the budget, counted from the partition's mean register latency at that
corner (260.8 ps for the lane and 267.8 ps for the combine at SS). An input
must then arrive within 533 ps of the copy's mean register arrival and hold
until that mean, and an output leaves 329 ps after it. The tables keep their
shape, so a slow edge at a pin still costs the top time. With the routed
views the top used time that a partition happened to leave: flat timing of
run 011 found lane 0's weight bus 37.8 ps and lane 3's scan inputs 53.0 ps
past their outside budgets, while every path met as a whole. With the budget
views every port of every copy meets its budget at SS, TT and FF in both
modes (run 012). The routed views that the budget views copy are those of
the partition at timing closure, before the stage that draws the grid's M3
via pads taller and reroutes the nets near them (flow/pad_eco.tcl); flat
timing, sign-off, the hand-off views and the clock reports read the views of
the final database.

The partitions' scan ports follow the top's scan pins, which are wired
straight to them. In the functional mode they take the data ports' split. In
the shift mode the top keeps 40% of the 10 ns period outside its pins and 20%
for its own scan wiring and the ``scan_en`` tree, so 6 ns lies outside a
partition's scan ports and 4 ns inside.

Chip integration must deliver the clocks of the neighbouring blocks (the
detector interface on the west, the frame writer on the east and the
AXI4-Lite fabric on the north) to their registers that face these ports at
the engine's I/O reference, at every corner. Any difference between a
neighbour's clock at its registers and that reference comes out of the
neighbour's share of the budget. The arrival grows from FF to SS, and a fixed
delay in the parent's tree will not match it at all corners. The parent's
tree should instead be balanced against the engine's I/O reference. The
reference is defined exactly, with its figure at each corner, in
:doc:`integration`, section Clock and I/O timing.

``ctrl_phase`` is timed on ``clk_core`` from the same reference. Its budget is
not among the specification's limits, and the top's constraints give it the
east stream's 400 ps because the fabric reads it in the same core cycle.
