Heliodor-PCC integration notes
==============================

``pcc_top`` is a hardened block of 4,219.68 x 1,772.82 um in IHP SG13G2. It
holds four copies of the hardened partition ``pcc_part`` in a row, two result
buffers in the north strip and the lane receivers in the south strip. The
sensor places eight of these blocks, one per column group. These notes give
what the chip team needs to place, feed, clock, reset and test the block, and
how its views are built. Port behaviour is in the interface note
(Heliodor-PCC interface), and the floorplan and clocking are derived in the
plan (Heliodor-PCC plan).

These notes describe release 1.2, which is release 1.1 with the lane mask
command ``LANE_MASK`` (section Lane mask). The lane mask is a functional ECO
on release 1.1's routed top. It leaves the partitions, the ports, the pins and
the outline as they are. Release 1.1 counts opcode 0x7 as an opcode error.
Release 1.3 adds a second speed grade of release 1.2 at 125 MHz (section
125 MHz speed grade).

Measured figures come from release 1.2's layout, the lane mask ECO's (record
R19, commit c44dfbe). Where release 1.1's layout (record R17, commit 3caf4a6) differs, the
text says so. Every other figure is a design value.

Pins
----

Signal pins are on Metal4 on the north and south edges, at least 2 um apart
and at least 20 um from a corner. Their exact shapes are in the LEF view.

North edge, from west to east:

.. list-table::
   :header-rows: 1

   * - group
     - ports, in order
     - x range (um)
   * - command and scan
     - ``scan_in[0]`` to ``scan_in[13]``, ``scan_out[0]`` to
       ``scan_out[13]``, ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to
       ``cmd_data[31]``
     - 1,949.84 to 2,104.84
   * - clock
     - ``core_clk``
     - 2,109.84, the centre of the edge
   * - result and test
     - ``core_rst_n``, ``res_valid``, ``res_ready``, ``res_data[0]`` to
       ``res_data[31]``, ``res_last``, ``scan_clk``, ``scan_en``,
       ``test_mode``
     - 2,114.84 to 2,269.84

The two north groups lie in the gap between the result buffers. South edge,
one group per lane, lane 0 at the west, each under its own partition:

.. list-table::
   :header-rows: 1

   * - group
     - ports, in order
     - x range (um)
   * - lane ``N`` (0 to 3)
     - ``rx_clkN``, ``rx_rst_nN``, ``laneN_valid``, ``laneN_data[0]`` to
       ``laneN_data[11]``
     - within partition ``N`` and at least 50 um from its sides

Partition ``N`` starts at x = 20.16 + 1,052.16 N um and is 1,022.40 um wide,
so the channels between partitions are 29.76 um.

Clocks
------

``core_clk`` enters at the north centre and passes its clock mux. A balanced
trunk along the north strip feeds the four partition pins and the top's own
registers, which are delayed to match a partition pin plus the partition's
own insertion. The command and result budgets count from the mean
``core_clk`` arrival at the block's registers, so the chip tree balances the
sequencer and the output formatter against that mean.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` from the block pin
     - limit
     - slow
     - fast
   * - least insertion, any flop or SRAM clock pin
     -
     - 4.245 ns
     - 1.844 ns
   * - greatest insertion
     - 5.1 ns at slow
     - 4.742 ns
     - 2.095 ns
   * - skew over the whole block
     - 0.7 ns
     - 0.497 ns
     - 0.252 ns

The flat clock report (``scripts/clock_report.tcl`` on both levels' final
netlists and parasitics) gives them for each partition copy, the top's own
flops and the result buffers:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - count
     - slow, least
     - slow, greatest
     - fast, least
     - fast, greatest
   * - ``u_part0``
     - 4,203
     - 4.245 ns
     - 4.719 ns
     - 1.844 ns
     - 2.082 ns
   * - ``u_part1``
     - 4,203
     - 4.268 ns
     - 4.742 ns
     - 1.853 ns
     - 2.091 ns
   * - ``u_part2``
     - 4,203
     - 4.261 ns
     - 4.734 ns
     - 1.857 ns
     - 2.095 ns
   * - ``u_part3``
     - 4,203
     - 4.267 ns
     - 4.741 ns
     - 1.855 ns
     - 2.094 ns
   * - top's own flops
     - 2,173
     - 4.428 ns
     - 4.714 ns
     - 1.889 ns
     - 2.011 ns
   * - result buffers
     - 2
     - 4.631 ns
     - 4.674 ns
     - 1.955 ns
     - 1.980 ns

A partition copy's row covers its flops and its SRAM clock pins. The top's own
flops include the eight lane mask registers, which release 1.1 lacks. Release
1.1's insertions differ by at most 14 ps.

Each ``rx_clkN`` enters beside its lane pins, passes its clock mux and drives
a local tree of about 150 registers. ``scan_clk`` reaches every clock mux and
runs every register while ``test_mode`` is high. Its branches into the lane
muxes carry delay chains that clock the lane registers with the block's
``core_clk`` registers in scan shift. A delay cell ahead of each lane
synchronizer's first stage keeps hold in scan shift across the lane FIFOs,
whose ``core_clk`` ends spread by more than a flop-to-flop hold margin.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget
   * - ``laneN_valid``, ``laneN_data``
     - rising ``rx_clkN`` at the pin
     - stable from 2.2 ns before to 2.2 ns after the edge (input delay
       2.2 ns min, 7.8 ns max at 10 ns)
   * - ``cmd_valid``, ``cmd_data``
     - mean ``core_clk`` arrival
     - 4.3 ns in
   * - ``cmd_ready``
     - mean ``core_clk`` arrival
     - 4.3 ns out, 20 fF load
   * - ``res_valid``, ``res_data``, ``res_last``
     - mean ``core_clk`` arrival
     - 3.4 ns out, 10 fF load
   * - ``res_ready``
     - mean ``core_clk`` arrival
     - 3.4 ns in
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` in scan shift
     - 10 ns in and out

Every input is timed with an ``sg13g2_buf_4`` driver. The lane words are
captured by flops at the pins, whose ``rx_clkN`` arrivals may spread by at
most 0.5 ns in each lane at each corner. The lane report
(``scripts/lane_report.tcl``) gives one table per lane, with the 13 capture
flops' setup and hold slack and spread at slow and at fast:

.. list-table::
   :header-rows: 1

   * - lane
     - setup slack, slow
     - hold slack, slow
     - setup slack, fast
     - hold slack, fast
     - spread, slow
     - spread, fast
   * - 0
     - 1.260 ns
     - 2.242 ns
     - 1.675 ns
     - 2.185 ns
     - 0.012 ns
     - 0.009 ns
   * - 1
     - 1.347 ns
     - 2.223 ns
     - 1.703 ns
     - 2.180 ns
     - 0.011 ns
     - 0.008 ns
   * - 2
     - 1.372 ns
     - 2.228 ns
     - 1.705 ns
     - 2.192 ns
     - 0.010 ns
     - 0.004 ns
   * - 3
     - 1.428 ns
     - 2.211 ns
     - 1.731 ns
     - 2.174 ns
     - 0.005 ns
     - 0.007 ns

The ECO left the lane receivers as they were, and these figures are also
release 1.1's. A delay cell ahead of each capture flop's data pin keeps hold
in scan shift, where the lane registers clock with the block's ``core_clk``
registers, so the functional setup is the smaller margin.

Resets
------

Both resets are asynchronous and low active. Assertion takes effect without a
clock, and release is synchronized in every clock domain that the reset
clears. Either may be asserted at any time, and no order between them is
required.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - clocks that must run
   * - ``core_rst_n``
     - 200 ns
     - ``core_clk`` and every ``rx_clkN``
   * - ``rx_rst_nN``
     - 200 ns
     - ``core_clk`` and ``rx_clkN``

At power-up we expect the chip to start the clocks, hold both resets for at
least 200 ns and then release them. After ``core_rst_n`` is released every
partition clears its histogram macros, and ``cmd_ready`` rises between 512
and 600 ``core_clk`` cycles after the first rising edge after the release.
Lane words captured more than 600 cycles and 200 ns after that release, and
more than 200 ns after the release of their ``rx_rst_nN``, are counted.
During scan shift the tester holds both resets high (Heliodor-PCC interface,
section Clocks and resets).

Lane mask
---------

From release 1.2 the sensor's firmware can switch a lane off with
``LANE_MASK`` (opcode 0x7) on the command stream, so that a column group
whose front-end misbehaves no longer fills its partition's histograms and the
header's parity counts. ``rx_rst_nN`` stays with the chip's reset
controller. Payload bit ``N`` masks lane ``N``, and the rules are in the
interface note (Heliodor-PCC interface, section Lane mask).

* The mask takes effect for the frame that the next accepted ``FRAME_END``
  opens, never within a frame, and also where the result ring has no room
  and drops the record of the frame that the marker closes.
* A masked lane keeps its pins, its port timing and its FIFO rate. Its words
  are dropped in the top, its parity count is 0 and its partition reports no
  photons. The overflow flag keeps its meaning.
* The mask is 0 after ``core_rst_n`` and is cleared by nothing else.
* Frame 0 after every core reset counts every lane, because ``cmd_ready``
  rises only after the clear that follows the reset. Firmware that must keep
  a lane out from the start sends ``LANE_MASK`` and then ``FRAME_END``, and
  frame 1 is the first without the lane.
* Release 1.1 counts a ``LANE_MASK`` word as an opcode error and drops it,
  so firmware must know which release it drives.

Scan
----

Scan shift is selected by ``test_mode`` and ``scan_en`` both high. Every
clock mux then passes ``scan_clk``, every reset synchronizer passes its reset
pin through, and the flops shift at up to 25 MHz. In functional mode
``test_mode`` and ``scan_en`` are low and ``scan_in`` is held low.
Reset synchronizer stages and the first stage of each data synchronizer are
plain flops on no chain. The second stage of a data synchronizer is a scan
flop on a chain of its clock.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - length in flops
   * - ``2q`` and ``2q + 1``
     - partition ``q`` (``u_partq``), ``core_clk``
     - 2,098 and 2,097
   * - 8 and 9
     - the top's ``core_clk`` registers
     - 1,074 and 1,073
   * - ``10 + N``
     - lane ``N``'s ``rx_clkN`` registers
     - 124

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The longest chain
sets the shift length of a pattern. The lane mask ECO put the four shadow
mask registers into chain 8 and the four registers in force into chain 9, so
release 1.1's chains 8 and 9 are four flops shorter.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the horizontal TopMetal2 straps that
cover the block, 5 um wide, with the two nets alternating every 20 um. Each
strap reaches the east and west edges, where the chip's ring joins its ends.
Nothing is fed at the north or south edges. Below TopMetal2 the top joins the
partitions' TopMetal1 supply pins and brings its own rows up through Metal4
straps.

The LEF view obstructs Metal1 to TopMetal2 over the whole block, so the chip
routes nothing across it. The kit's TM2.bR rule asks for 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for
more than 50 um. Our straps are at most 5 um wide. A wider chip line that
runs along the north or south edge must keep 5 um from the outermost strap,
whose edge lies 23.76 um from the south edge and 4.06 um from the north edge. A ring line along the east or west edge meets the strap ends
at right angles, so the rule does not pair it with them.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - ``pcc_part``, from its TopMetal1 pins
     - 1.5%
     - 0.12%
   * - ``pcc_top``, from the TopMetal2 strap ends
     - 1.5%
     - 0.05%, an estimate while the partitions draw the current
       that their Liberty views state

The drop of the chip's own grid up to the strap ends is outside these shares.

Views
-----

``make views`` builds the hand-off views of ``pcc_top`` from its final
database and GDS into ``build/views/pcc_top``, and ``make views
VIEW_BLOCK=pcc_part`` those of the partition into ``build/views/pcc_part``.
The final stage runs first where its inputs have changed. The views of
``pcc_top`` come from the lane mask ECO's layout
(``build/pcc_top_lane_mask``), which is the one handed off in release 1.2.
The partition's views are the same in both releases.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout, with the four partitions and both result buffers merged
     - ``pcc_top.gds``
     - the final stage, which streams them in
   * - abstract: pins, obstructions by layer, supply pins on TopMetal2
     - ``pcc_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist without fill, decap, tap and antenna cells
     - ``pcc_top.v``
     - ``write_verilog -remove_cells``
   * - netlist with every cell, which the parasitics refer to
     - ``pcc_top_physical.v``
     - ``write_verilog``
   * - parasitics
     - ``pcc_top_slow.spef``, ``_typical``, ``_fast``
     - one extraction, with the capacitance of each corner
   * - constraints of a mode
     - ``pcc_top_func.sdc``, ``pcc_top_shift.sdc``
     - ``write_sdc`` after the mode's constraints are read, with every
       corner's parasitics loaded
   * - timing model of a mode and corner
     - ``pcc_top_MODE_CORNER.lib``
     - ``write_timing_model`` in OpenSTA, one session per model, on the flat
       design of both levels

Each timing model is written in a session with one corner loaded, since with
several every model gets the slow corner's clock-to-output. The session reads
the top's netlist and parasitics and, for each of the four partition copies,
the partition's final netlist and parasitics, so that the clock-tree-path
arcs give the insertion to every register. With the partitions as black
boxes, those arcs ended at the partitions' clock pins. It comes from
the constraints without the port driving cell, because the model would
otherwise add that cell's delay to every arc. The constraints carry the 5%
derates, and the clocks are propagated through the final layout.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
     - capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x extracted
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - as extracted
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 x extracted

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``core_clk`` 8.51 ns, ``rx_clk0`` to ``rx_clk3`` 10 ns
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` low
   * - ``shift``
     - ``scan_clk`` 40 ns
     - ``test_mode``, ``scan_en`` and both resets high, ``core_clk`` and
       every ``rx_clkN`` low

The models list ``VDD`` and ``VSS`` as plain inputs without capacitance,
which the netlists leave out.

Two runs of ``make views`` on the same layout give the same files byte for
byte. ``write_timing_model`` orders the arcs of a pin that refer to a clock
by where each clock edge lies in memory, which changes from run to run, and
``core_rst_n`` reaches every clock of the ``func`` mode. The model session
therefore sorts those arcs of each pin by related pin and timing type, and it
fails when the file does not parse as the writer's format. The parasitics
leave ``*DATE`` empty, where ``write_spef`` puts the time of the run.

Every view is then read back once by the tool that takes it in, and ``make
views`` fails when one is unreadable or differs from the others. KLayout
reads the GDS, which must have ``pcc_top`` as its one top cell with the LEF's
outline, a non-empty cell for every block and macro, the instance count of
each macro as in the netlist, and drawn shapes on every layer that the LEF
names. OpenROAD reads the LEF, whose pins must match the netlist's ports and
lie inside the outline, with the supply pins on the highest obstructed layer,
and it links the physical netlist against the LEFs. OpenSTA links the logical
netlist with the functional constraints, times the physical netlist with each
mode's constraints and each corner's parasitics without a warning, and
instantiates each model in a wrapper with the block's ports, where every
port must meet a model pin and the least insertion of a clock pin may not
exceed its greatest. The report lines go to ``build/views/pcc_top/check.txt``.

The parasitics cover every net that has wire in the layout. A timer that
reads them finds drivers without parasitics at both levels. None of them has
a load, so its net has no wire.

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - count
     - reason
   * - ``pcc_top``
     - input ports ``cmd_data[27:19]``
     - 9
     - the command decoder ignores these bits, so nothing connects to the pins
   * - ``pcc_part``
     - ``B_DOUT[31:0]`` of each two-port SRAM macro
     - 128
     - port B only writes, and its read data pins are left open

The physical netlist gives each open ``B_DOUT`` pin its own wire (``_NC1`` to
``_NC128``), which the timer counts as a driver. The read-back excuses a
driver without parasitics only when it is the one pin or port on its net, and
it prints how many it excused by class. It fails on a driver that has a load
and no parasitics, and on parasitics that miss a pin.

125 MHz speed grade
-------------------

Release 1.3 adds a second speed grade of release 1.2, ``pcc_top_125`` with
its partition ``pcc_part_125``, for a sensor that runs ``core_clk`` at
125 MHz (8.0 ns). It has release 1.2's function, the lane mask included, and
release 1.2's outline, pins, macro places and supply grid, so it drops into
the same place of the chip floorplan. Every other section of these notes
holds for it, with 8.0 ns for ``core_clk`` in the ``func`` mode and the
figures below in place of release 1.2's. Its figures come from the release
1.3 run (record R22).

Views and names
~~~~~~~~~~~~~~~

``make GRADE=125 views VIEW_BLOCK=pcc_part_125`` and then ``make GRADE=125
views`` write the grade's views to ``build/views/pcc_part_125`` and
``build/views/pcc_top_125``, built and read back as described under Views.
The grade is named in every file, for example ``pcc_top_125.lef`` and
``pcc_top_125_func_slow.lib``, so that a chip database cannot mix the two
grades.

.. list-table::
   :header-rows: 1

   * - name
     - in the grade's views
   * - Liberty library
     - ``pcc_top_125_MODE_CORNER``, ``pcc_part_125_MODE_CORNER``
   * - Liberty cell, LEF macro, netlist module, GDS top structure, SDC
       ``current_design``, SPEF ``*DESIGN``
     - ``pcc_top_125``, ``pcc_part_125``
   * - partition copies in the top's netlist, GDS and SPEF
     - ``u_part0`` to ``u_part3``, instances of ``pcc_part_125``

The grade's own layouts and the sign-off configurations keep ``pcc_top`` and
``pcc_part``. Sign-off compares the layout with the RTL by module name, its
DRC and LVS hold the GDS to the database cell by cell, and the top's sign-off
reads the partition by the name of its RTL module. Only the hand-off views
are therefore renamed. Clock, mode, port, pin and instance names are those of
release 1.2.

The read-back fails on a Liberty library that is not named as its file, on
a SPEF whose ``*DESIGN`` is not the view's name or whose pin names a cell
that no library holds, and on a GDS rename of a structure that the layout
does not define once or to a name that it already holds. Each of these has
a bad input, planted in a copy of release 1.2's partition views beside a
good copy that must pass.

Clocks
~~~~~~

Each SRAM macro's read capture flops hang on leaves of one parent, and the
macro's clock pin on a leaf of its own at the same depth, so that the macro's
clock comes first. The flat clock report gives the offset of each macro's
clock after its capture flops, with the 5% derate on their unshared clock
path.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` from the block pin, grade
     - limit
     - slow
     - fast
   * - least insertion, any flop or SRAM clock pin
     -
     - 4.209 ns
     - 1.819 ns
   * - greatest insertion
     - 5.1 ns at slow
     - 4.695 ns
     - 2.080 ns
   * - skew over the whole block
     - 0.7 ns
     - 0.485 ns
     - 0.261 ns
   * - macro clock after its capture flops, partition macros
     - at most 0
     - -0.064 to -0.077 ns
     - -0.023 to -0.032 ns
   * - macro clock after its capture flops, result buffers
     - at most 0
     - -0.114 and -0.123 ns
     - -0.035 and -0.041 ns

Port timing
~~~~~~~~~~~

The grade's port budgets are release 1.2's absolute delays from the mean
``core_clk`` arrival (section Port timing). The worst slack of each group, on
the grade's final layout at 8.0 ns, timed in OpenROAD with the partition's
views and the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack, slow
     - hold slack, fast
   * - ``cmd_valid``, ``cmd_data``
     - 4.3 ns in
     - +0.376 ns
     - +0.140 ns
   * - ``cmd_ready``
     - 4.3 ns out
     - +2.702 ns
     - +0.209 ns
   * - ``res_valid``, ``res_data``, ``res_last``
     - 3.4 ns out
     - +3.560 ns
     - +0.076 ns
   * - ``res_ready``
     - 3.4 ns in
     - +0.600 ns
     - +0.165 ns

The lane capture flops meet their windows with at least 0.941 ns of setup and
2.178 ns of hold slack, and spread by at most 0.019 ns in each lane.

Low-power revision
------------------

Release 1.4 adds a low-power revision of release 1.2, ``pcc_top_lp`` with its
partition ``pcc_part_lp``, at 117.5 MHz (8.51 ns). Its ports, registers,
commands and records behave as release 1.2's, the lane mask included, and it
has release 1.2's outline, pins, macro places and supply grid, so it drops
into the same place of the chip floorplan. It differs inside by clock gates
on the partition's load-enable banks and on the top's result ring words, and
by its clock trees (Heliodor-PCC plan, section Low-power revision). Every
section of these notes holds for it, with the figures of its record in place
of release 1.2's.

``make GRADE=lp views VIEW_BLOCK=pcc_part_lp`` and then ``make GRADE=lp
views`` write its views to ``build/views/pcc_part_lp`` and
``build/views/pcc_top_lp``, built and read back as the grade's are. The
revision is named in every file as the grade is, with ``lp`` in place of
``125``: Liberty libraries ``pcc_top_lp_MODE_CORNER`` and
``pcc_part_lp_MODE_CORNER``, and cells, LEF macros, netlist modules, GDS top
structures, SDC designs and SPEF designs ``pcc_top_lp`` and ``pcc_part_lp``.
Its own layouts and sign-off configurations keep ``pcc_top`` and
``pcc_part`` for the same reasons as the grade's.

The partition's ``core_clk`` insertion is shorter than release 1.2's, since
its tree has fewer levels and no trim chains, so its timing views carry
smaller clock-to-output delays. A chip database must take the revision's
views together, never one level from release 1.2 and the other from the
revision.

Sign-off
--------

Release 1.2 is signed off. One ``make signoff`` from an empty build folder
builds both levels and the lane mask ECO (record R19). The sign-off command
ends in ``SIGNOFF PASS`` for the partition, for release 1.1's top and for the
ECO's layout, whose configuration ``signoff/pcc_top_lane_mask.toml`` has the
top's limits, a frozen table against release 1.1's final database and its
own targets. Our own checks pass on the ECO's layout, flat timing of both
levels in both modes among them. The 125 MHz grade is signed off in release
1.3. One ``make signoff`` from an empty build folder builds release 1.2 and
the grade side by side (record R22), ends in ``SIGNOFF PASS`` for all five
configurations, and our own checks pass on the ECO's layout and on the
grade's. Release 1.2's final layouts came out byte for byte as before.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.2
     - 125 MHz grade
   * - ``core_clk`` setup, ``func``, slow
     - slack at least 0
     - +0.075 ns
     - +0.074 ns
     - +0.421 ns at 8.0 ns
   * - ``core_clk`` hold, ``func``, fast
     - slack at least 0
     - +0.100 ns
     - +0.098 ns
     - +0.101 ns
   * - hold in scan shift, slow and fast
     - slack at least 0
     - +0.307 ns, +0.100 ns
     - +0.307 ns, +0.098 ns
     - +0.313 ns, +0.094 ns
   * - flat timing of both levels, worst setup and hold
     - slack at least 0
     - +0.010 ns at slow, +0.089 ns at fast
     - +0.010 ns at slow, +0.089 ns at fast
     - +0.065 ns at slow, +0.090 ns at fast
   * - cells that the ECO adds, removes, resizes and moves
     - at most 60, 0, 0, 0
     -
     - 52, 0, 0, 0
     - no ECO
