Heliodor-PCC plan
=================

Heliodor-PCC is the photon histogram correlator of a coded flash lidar sensor.
The sensor carries eight of these blocks, one per column group of the SPAD
array. Each block takes four timestamp lanes from the TDC front end,
histograms every photon, corrects the histograms for pile-up by the Coates
method, and correlates them with the laser's eight-chip code. It reports, per
macro-pixel, the two strongest peaks of the sensor's own code shift and the
strongest foreign shift. The block is built in IHP SG13G2 at 117.5 MHz.

What is seen at the ports, the command opcodes, the record layout and the
arithmetic are in the interface note (Heliodor-PCC interface). This note gives
the structure, the floorplan, the clocking and the sizes and margins that
follow from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contains
     - placed
   * - ``pcc_top``
     - lane receivers, command decoder and frame control, result merger and
       ring, two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, clock muxes and reset
       synchronizers
     - once
   * - ``pcc_part``
     - two histogram engines, readout, Coates correction, delay line,
       ``PARALLEL_SHIFTS`` correlators, peak trackers, result queue, four
       ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - four times, ``u_part0`` to ``u_part3``, lane ``N`` to partition ``N``

Data flow
---------

A lane word is captured at the south pins on its own ``rx_clkN``, crosses into
``core_clk`` through an 8-word asynchronous FIFO, has its parity checked and
goes to its partition as a photon. In the partition it is steered by
``pixel[2]`` to one of two histogram engines, each of which owns the two
macros (bank A and bank B) of its pixel half. One bank counts while the other
is read out and cleared. At a ``FRAME_END`` the banks of all four partitions
swap in the same cycle.

The readout streams the closing bank one bin per cycle, pixel 0 to 7 and each
pixel from bin 255 down to 0, into the Coates unit. Because the bins arrive
from the top of the range, the survival count runs upward from the shot count
minus the pixel's total, which is the same survival as the usual downward
count. The corrected bin is the difference of the logarithms of successive
survival counts. Corrected bins enter a delay line with eight taps one chip (8
bins) apart, so the whole window at lag ``b`` is present when bin ``b``
enters. The correlators sum the taps whose chip is set in their shift, and the
peak trackers keep the best lags. At each pixel end two result words go to the
top, which writes them at fixed offsets of the frame's record in the result
ring and streams the record out.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles
   * - photon entry at the south pins
     - ``pcc_part``
     - 1
   * - engine read, ``A_DOUT`` registered, increment and masked write
     - ``pcc_hist_engine``
     - 3
   * - in-flight wait, drain read, ``A_DOUT`` registered, half select
     - ``pcc_readout``
     - see Latency
   * - survival count, log, difference
     - ``pcc_coates``, ``pcc_log2``
     - see Latency
   * - delay line, adder tree, trackers, result queue
     - ``pcc_delay_line``, ``pcc_correlator``, ``pcc_peak_own``,
       ``pcc_peak_foreign``, ``pcc_result_queue``
     - see Latency

Two forwarding entries per engine cover the read-to-write distance of two
cycles. A photon one cycle behind a write to the same word reads stale data,
and a photon two cycles behind reads on the edge of the write, which the macro
does not resolve for any bit of the word. Entries hold whole words and are
tagged with their bank, so the history needs no clear at a swap.

Sizes
-----

Each partition histograms 8 macro-pixels of 256 bins of 16 bits, which is
2,048 bins or 32 kbit per bank. Two bins share a 32-bit word, so a bank is
1,024 words, two 512-word macros. Two banks give the four macros of a
partition and 16 for the block. The two result macros of the top hold 1,024
words of 64 bits. A record is 65 words (a header and 8 pixels x 4 partitions x
2 words), so the ring holds 15 whole records (975 words).

The lane FIFO has 8 entries. The write side fills at most one entry every
10 ns and the read side empties one every 8.51 ns. A word is seen by the read
side after the Gray pointer's two synchronizer stages and the pointer
register, about 3 cycles or 26 ns, in which at most 3 more words arrive. The
occupancy therefore stays at 4 or below, and 8 entries leave a margin of 4.

Floorplan
---------

Partition
~~~~~~~~~

The four histogram macros (685.49 x 219.77 um each, 602,600 um2 together) form
a column at the west edge of the partition. From south to north, with each
band rounded up to whole rows:

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
   * - south band, photon entry
     - 41.58
   * - M0, bank A, pixels 0 to 3
     - 219.77
   * - channel for engine 0
     - 82.63
   * - M1, bank B, pixels 0 to 3
     - 219.77
   * - gap
     - 22.15
   * - M2, bank A, pixels 4 to 7
     - 219.77
   * - channel for engine 1
     - 82.63
   * - M3, bank B, pixels 4 to 7
     - 219.77
   * - north band, results and configuration
     - the rest of the core

The macros' pins lie along their south edge on Metal2 in R0. M0 and M2 are
flipped (MX) so that the pins of both macros of an engine face its channel.
The logic column east of the macros holds Coates, the delay line, the
correlators and the trackers. ``ph_*`` enter at the south under the logic
column, and the results, configuration and clock leave at the north.

Utilization is the standard-cell area, with scan flops, over the partition's
core area minus its macros, at the floorplan. It starts at 52%. The plan's
first estimate was 306,000 um2 of cells in a 950 x 1,270 um partition. The
first synthesis (record R01) gave 403,546 um2 with scan flops, and we reserve
9,500 um2 for the hold delay cells at the SRAM inputs (DR-10). At 52% the
cells then need 794,000 um2 beside the macros. Widening the partition alone
would push the top towards 3:1, so the floorplan script grows the height with
the width to keep the top at about 2.5:1. This gives:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - partition die
     - 1,022.40 x 1,387.26 um
   * - partition core
     - 1,012.80 x 1,379.70 um
   * - core minus macros
     - 794,800 um2
   * - utilization at the floorplan
     - 50.8%, or 52.0% with the hold reserve

Top
~~~

The outline is 4 x 1,022.40 + 3 x 30 + 2 x 20 = 4,219.68 um wide (rounded to
the site). The four partitions stand in a row, all R0, a whole number of
sites apart (2,192 sites, 1,052.16 um), so every channel is 29.76 um, within
the 30 um limit, and the margins are 20.16 um at the west and 20.64 um at the
east. A 60 um south strip holds the lane receivers under their partitions
and a 325 um north strip holds the two result macros (784.48 x 191.34 um),
either side of a gap at the centre where the north pins enter, with their
pins facing south, and the rest of the top. The outline is 4,219.68 x
1,772.82 um, a ratio of 2.38.

The north strip was first 245 um, which left a band of 40 um under the result
macros. The partitions' result and configuration buses run east and west in
that band and over the macros, and global routing overflowed there (record
R11). The strip is now 80 um taller, and the macros' Metal5 straps stand 60 um
apart instead of 20. The partition's outline still follows from the first
245 um strip.

Layers
~~~~~~

* Partitions route signals on Metal1 to Metal5. Their grid has Metal5 straps
  over the macros, which cross the macros' Metal4 supply pins, and TopMetal1
  straps that carry the partition's supply pins.
* The top routes signals up to TopMetal1 and puts horizontal TopMetal2 straps
  over everything, joined to the partitions' TopMetal1 pins. The top's own
  rows in the strips and channels get vertical straps stacked from the Metal1
  rails to TopMetal2, and the result macros get Metal5 straps across their
  Metal4 supply pins.
* TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by
  side for over 50 um (the kit's TM2.bR).
* Before global routing the top puts an antenna diode beside each input pin
  of a partition or result macro and beside each gate that one of their
  outputs drives. The partitions' abstract has no antenna values, and an
  SRAM's own wire takes up to 41% of a gate's ratio, so the router's antenna
  repair can pass such a net that is over the limit in the GDS. Our strict
  antenna check measures them on the top's GDS.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``core_clk``
     - 8.51 ns
     - north centre pin, then a clock mux
     - every top register, the four partitions, 18 macros
   * - ``rx_clkN``
     - 10 ns
     - south pin beside lane ``N``, then a clock mux
     - lane capture and FIFO write side, about 150 registers
   * - ``scan_clk``
     - 40 ns
     - north pin, to every clock mux
     - every register in scan shift

``core_clk`` runs a balanced trunk along the north strip to the four partition
pins and to the top's own leaves, which are delayed to match a partition pin
plus the partition's internal insertion. The branch to the south strip runs
down the middle channel.

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - ``core_clk`` insertion, pin to any flop or SRAM clock pin, slow
     - at most 5.1 ns: 2.4 ns to a partition pin and 2.2 ns inside
   * - skew over every flop and SRAM clock pin of the block
     - at most 0.7 ns
   * - lane insertion
     - about 1.1 ns (mux and three buffer levels under a fanout of 8)
   * - arrival spread over one lane's capture flops
     - at most 0.5 ns

Lane timing at the pins: data is valid from 2.2 ns before to 2.2 ns after the
rising edge, so against the 10 ns clock the input delay is 2.2 ns minimum and
7.8 ns maximum. Setup then needs the data delay to the capture flop minus the
lane insertion under about 1.7 ns, and hold needs the insertion minus the data
delay under about 2.0 ns. With 1.1 ns of insertion and capture flops at the
pins, the hold margin is about 1.0 ns.

SRAM timing: clock to ``DOUT`` is about 6.97 ns at slow after derating, so
about 1.0 ns is left for one wire into a flop at the macro pins, and nothing
else sits on that path. Address and data hold at the macro inputs is about
0.85 ns and 0.98 ns (up to 1.2 ns) at slow, which delay cells on the SRAM
inputs cover. SRAM clock pins are balanced with the registers.

Resets
------

``core_rst_n`` and each ``rx_rst_nN`` are asynchronous. Each is synchronized
in every domain that it clears: asserted at once and released in that domain's
clock. A lane reset reaches the core side of its FIFO only through a
synchronizer, and the core side clears synchronously before the write pointer
is cleared. The minimum length of 200 ns is 23 ``core_clk`` cycles and 20
``rx_clk`` cycles. The lane handshake needs about 3 core cycles into
``core_clk``, 1 to clear and about 3 rx cycles back, about 60 ns in all, so
200 ns leaves a margin of three.

Latency
-------

We count from the first cycle ``k`` of a ``FRAME_END`` on ``cmd_valid`` that
does not wait. The partition's figures count from the cycle ``c`` in which
``frame_swap`` is high at its pins.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - marker accepted after the two-entry queue
     - k + 2
   * - ``frame_swap`` at the partition pins
     - c = k + 3
   * - last write of the closing bank
     - c + 3
   * - ``start_valid`` to the back end, totals final
     - c + 5
   * - first bin into Coates
     - c + 13
   * - ``drain_done`` at the partition pins
     - c + 2,058
   * - last bin into Coates
     - c + 2,060
   * - last result word of the back end
     - c + 2,075
   * - last beat of the record, ``res_ready`` high
     - about 27 cycles after the partition's last word

The record's last beat therefore leaves about 2,105 cycles after the marker,
which the workload run measures (FIGURE ``result_latency_cycles``), against
the bound of 2,150.

The frame control accepts a waiting marker in the cycle after ``drain_done``
at the partition pins, 2,060 cycles after the marker before it. The least
spacing of 2,064 cycles therefore leaves a margin of 4.

RTL freeze
----------

The RTL is frozen from this point. A later change needs a reason from a report,
a review finding or a failing test, and is recorded in ``runs/``. The frozen
design measures as follows at synthesis and placement with the flow of
commit 21e4e52 (records R07 and R12).

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - cell area at synthesis (um2)
     - cells placed
     - outline (um)
   * - ``pcc_part``
     - 19,984
     - 342,645
     - 24,675
     - 1,022.40 x 1,387.26
   * - ``pcc_top`` (own logic)
     - 12,863
     - 221,037
     - 16,051
     - 4,219.68 x 1,772.82

With the four partitions the block places about 115,000 cells, against the
first estimate of 80,000. The outline follows from 52% utilization of the
partition with scan flops and the hold reserve, as derived under Floorplan.

Verification
------------

The Python model in ``model/`` is bit-exact for corrected bins, correlations,
peaks and records, and gives the benches their expected results. The
top-level bench drives all four lanes and both streams. The partition bench
drives the partition's pins cycle by cycle, so forwarding and swap hazards are
hit at exact distances. The design review (Design review) names the run that
covers each finding.

125 MHz speed grade
-------------------

A sensor variant runs ``core_clk`` at 125 MHz (8.0 ns). The grade is a second
implementation of both levels, ``pcc_part_125`` and ``pcc_top_125``, with
release 1.2's function: it synthesizes the lane mask's patched copy of the
frozen RTL. Clock, mode, port and instance names, the partition and top
outlines, macro placement, pin order and power grid are release 1.2's, so
the grade drops into the same chip floorplan. Every target of the
requirements holds at the grade except the ``core_clk`` period. The command
and result budgets stay absolute delays, and ``rx_clk0`` to ``rx_clk3`` and
``scan_clk`` keep their periods.

.. list-table::
   :header-rows: 1

   * - path, slow corner with 5% derate
     - release 1.2 (8.51 ns)
     - grade (8.0 ns)
   * - register to register, after 0.25 ns uncertainty
     - 8.26 ns
     - 7.75 ns
   * - SRAM read: 6.95 ns clock to ``DOUT`` derated, into a scan flop at the
       pins (setup 0.29 to 0.32 ns)
     - about 1.0 ns for the wire and the clock offset
     - about 0.5 ns
   * - ``cmd_valid``, ``cmd_data`` in (4.3 ns) and ``cmd_ready`` out (4.3 ns),
       less about 0.25 ns of clock derate
     - about 3.7 ns
     - about 3.2 ns
   * - ``res_valid``, ``res_data``, ``res_last`` out (3.4 ns), ``res_ready`` in
     - about 4.6 ns
     - about 4.1 ns
   * - crossings, ``set_max_delay -ignore_clock_latency``
     - 6.0 ns
     - 6.0 ns, still under the period with 0.7 ns of skew

Hold at fast, the lane windows, insertion, skew and FIFO occupancy do not
depend on the period. Neither do the result latency in cycles nor the lane
load.

The flow builds the grade with release 1.2's rules and scripts
(``make GRADE=125``), and the grade's settings and procedures lie in
``flow/pcc_part_125``, ``flow/pcc_top_125`` and ``flow/grade``. Release 1.2
calls none of them, so its layouts do not move. The SDCs take the period from
``CORE_PERIOD``.

* Synthesis stays area-oriented. The grade's netlist is the same size as
  release 1.2's, 50.8% of release 1.2's partition core at the floorplan.
* SRAM clocks: each macro's read capture flops hang on leaves of one parent,
  and the macro's clock pins on a leaf of their own at the same depth, which
  comes first. A macro clock that arrives after any of its capture flops,
  with the derate on their unshared path, fails our clock report.
* Hold cells go in front of the latest pin of each short path whose setup
  slack pays for them, the endpoint where it can, so that no setup-critical
  path through the same driver pays for them. Misses that no pin can pay for
  are left to the stock hold repair, which keeps the setup margin.
* Rebuffer chains that the setup repair strings on side paths are removed
  after each repair, and the paths are repaired again by sizing.
* The partition's clock gates get a buffer on their enable beside its
  driver, since each gate moves to its branch's root buffer.
* The one-cycle increment with same-bin forwarding and the one-bin-per-cycle
  survival loop stay as the specification fixes them, and the grade carries
  no RTL change. Its model takes the core period, and its cases are
  generated at 8.0 ns, with every reset edge off the benches' sample
  instants.

Low-power revision
------------------

The power baseline (record R24) puts release 1.2's product at 186.3 mW on
the workload, each partition at 38.6 mW on ``part_workload``. The clock tree
and the flops' clock pins draw about 90% of it. Release 1.4 adds a low-power
revision of release 1.2's product, ``pcc_part_lp`` and ``pcc_top_lp``, with
release 1.2's function at 8.51 ns. It is built like the grade
(``make GRADE=lp``): the lane mask's copy of the sources with the
revision's own RTL patch ``low_power/rtl.patch``, and flow scripts of its own
in ``flow/pcc_part_lp`` and ``flow/pcc_top_lp``. Outlines, macro places, pin
order and supply grid are release 1.2's. The released RTL, scripts and
layouts do not change. The goal is a ``power_mw`` of ``pcc_top_lp`` at least
15% below R24's on the same case folders, with no constraint loosened.

Clock gates
~~~~~~~~~~~

Each gate is a ``pcc_clock_gate`` whose test enable is ``test_enable``, so
every gated flop shifts in ``shift``. A gate serves one group of registers
that one enable loads. Its enable is high in every cycle in which a flop of
the group can change, its load, its synchronous clear and ``in_reset``,
since a flop behind a closed gate ignores a synchronous clear. Each enable
is a decode of one to three gates from registers. The flops keep their own
load conditions, so an enable that stays high changes nothing.

.. list-table::
   :header-rows: 1

   * - gates
     - clock input
     - registers
     - flops a gate
     - enable
   * - 2, one a frame tag
     - back-end gated clock
     - frame totals, shots and configuration
     - 261
     - start of that tag, or reset
   * - 2, one a frame tag
     - back-end gated clock
     - start logs and exhausted flags
     - 128
     - start log of that tag, or reset
   * - 4, one an entry
     - back-end gated clock
     - result queue entry
     - 115
     - write to that entry, or reset
   * - 16, one a bank and pixel
     - engine gated clock
     - photon total counter
     - 24
     - clear, add, or reset
   * - 16, one a queue word
     - free ``core_clk`` (top)
     - result ring FIFO word
     - 64
     - write to that word

The partition thus has 27 gates over 3,957 of its 4,195 flops, and the top
16 over 1,024 of its 2,705. Below the 24-flop groups we draw no gate, since a
gate and its leaf buffer cost about as much as the clock pins it stops.

Each gated group has an assertion on the free clock, outside reset and test
mode: whenever the group loads or clears, every enable on its clock path is
high, the back-end or engine enable as well as its own. A failing assertion
stops the bench run, so every bench run checks the enables' cover. The hand
mutants in ``low_power/mutants`` delay or stop one enable of each group, and
delay the back-end enable by a cycle. Both benches catch every one, with the
assertions and, left out, by their own checks.

Clock trees
~~~~~~~~~~~

The partition's tree is built level by level from the sinks up, in place of
the stock builder. Leaves hold at most 8 sinks of one band between the
macros, parents at most 8 children, and each gate stands in the place of a
buffer level, so that every sink sees the same number of levels. The root
stands amid its loads and the clock pin reaches it through a trunk. Cells
then grow or shrink by one size where their sinks come late or early against
their siblings'. The skew trim keeps its 0.45 ns window at slow and has little
left to do. The SRAM rule of the grade holds: each macro's clock comes no
later than its read capture flops, with the derate on their unshared path.

Leaves take the smallest buffer whose slew stays within 80% of the 150 ps
clock-pin limit at the tree stage, 0.18 ns at slow in the partition, where
slow slews run about 1.5 times the typical ones, and 0.12 ns at slow at the
top, whose leaves drive longer wires. Routed nets add load, and our clock
slew check holds every clock pin to 150 ps at typical on the final layout.
SRAM clocks and their capture flops keep 0.2 ns or less at slow.

The top keeps release 1.2's structure of trunks, partition pins and delay
chain. Its leaves are sized as above, its trunks stay ``sg13g2_buf_16``, and
each ring word's gate, which the builder hangs as a sink, moves up a net in
place of a buffer level while its flops come more than 0.1 ns after the
ungated ones. A trim cell whose sinks end past the window steps to a faster
cell.

A lifted gate whose clock pin slew exceeds the leaf limit gets the smallest
leaf buffer that meets it beside it. The builder can hang every cluster of a
ring word from one root buffer, so a clock buffer with more than eight loads
gets twins beside it that share the loads by position. A trim cell that
drives flops itself steps up through the leaf sizes, or gets a leaf buffer
after it, until its flops meet the leaf slew limit. Each result macro's
subtree gets a trim cell ahead of its top buffer while its earliest sink
comes before the window, so that the macro and its capture flops move
together.

Each change was judged at the clock tree stage by ``make power-part`` and
``make power-top`` on the workload (record R25 gives their calibration),
and its figures are in the revision's record.
