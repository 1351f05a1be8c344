R23 Power analysis
==================

This record breaks down the sign-off power of release 1.3.1 on both grades,
with no change to the design. The figures come from the release 1.3.1 run
R23 at commit 6b7decc. Its layouts and workload are those of release 1.3's
run R22, and the script printed the same tables from R22's folders. Every
table names its source. All of them are printed by
``scripts/power_breakdown.py`` from the sign-off folders of one grade, and
we regenerate the record by running, from the project root of the run:

.. code-block:: sh

   python3 scripts/power_breakdown.py --part build/signoff/pcc_part \
       --top build/signoff/pcc_top_lane_mask --label "R23, 6b7decc"
   python3 scripts/power_breakdown.py --part build/signoff/pcc_part \
       --top build/signoff/pcc_top --label "R23, 6b7decc" --tables kinds
   python3 scripts/power_breakdown.py --part build/signoff/pcc_part_125 \
       --top build/signoff/pcc_top_125 --label "R23, 6b7decc"

The first and third commands print every table below (``--tables`` picks
some: kinds, units, clock, sram, hold, largest, workload). Each ended in
``POWER PASS`` on R23's folders. Release 1.2's product is the lane mask ECO's
layout, so we use ``pcc_top_lane_mask`` for it. The release 1.1 layout
``pcc_top`` differs by 0.054 mW (the ECO's 52 cells) and appears only in the
first table.

How sign-off computes power
---------------------------

Sign-off times the final netlist with its typical parasitics at the typical
corner (``typ_1p20V_25C``, mode ``func``), with the activity of every pin from
a zero-delay simulation of one bench run over its whole length, so glitches
are not counted. The top's run is the workload (``tests/cases/workload``).
The partition has a bench of its own, and sign-off takes that bench's first
run, ``test=hazards`` (``part_hazards``), as its power run. The top's netlist
holds the partitions as macros with no power of their own, and sign-off adds
each copy at the partition run's figure. The top's ``power_mw`` is therefore
its own logic on the workload plus four times the partition on
``part_hazards``. The top's kind figures (internal, switching, leakage) cover
its own logic alone, and its macro group holds the four partitions.

.. list-table:: Power runs, R23 at 6b7decc (``--tables kinds``)
   :header-rows: 1

   * - level
     - bench run
     - cycles
     - length (ns)
     - power (mW)
     - energy (nJ)
   * - ``pcc_part``
     - ``test=hazards``
     - 9,125
     - 77,656.9
     - 33.386
     - 2,592.6
   * - ``pcc_top_lane_mask``
     - ``test=workload``
     - 15,321
     - 130,384.9
     - 165.517
     - 21,580.9
   * - ``pcc_part_125``
     - ``test=hazards``
     - 9,126
     - 73,011.0
     - 35.984
     - 2,627.2
   * - ``pcc_top_125``
     - ``test=workload``
     - 15,321
     - 122,571.0
     - 177.944
     - 21,810.8

Cycles are ``core_clk`` periods over the run's length. Energy is the power
times the length, as sign-off gives it.

Power by kind and group
-----------------------

.. list-table:: Power by kind, mW (% of the top with partitions), R23 at 6b7decc (``--tables kinds``)
   :header-rows: 1

   * - level
     - internal
     - switching
     - leakage
     - total
   * - ``pcc_part``, one copy
     - 26.669 (16.1)
     - 6.709 (4.1)
     - 0.007 (0.0)
     - 33.386 (20.2)
   * - ``pcc_top_lane_mask``, own logic
     - 24.053 (14.5)
     - 7.915 (4.8)
     - 0.006 (0.0)
     - 31.974 (19.3)
   * - release 1.2, top with partitions
     - 130.728 (79.0)
     - 34.753 (21.0)
     - 0.036 (0.0)
     - 165.517 (100)
   * - release 1.1 layout ``pcc_top``, top with partitions
     - 130.686 (79.0)
     - 34.741 (21.0)
     - 0.036 (0.0)
     - 165.463 (100)
   * - ``pcc_part_125``, one copy
     - 28.404 (16.0)
     - 7.572 (4.3)
     - 0.007 (0.0)
     - 35.984 (20.2)
   * - ``pcc_top_125``, own logic
     - 25.667 (14.4)
     - 8.337 (4.7)
     - 0.006 (0.0)
     - 34.010 (19.1)
   * - 125 MHz grade, top with partitions
     - 139.285 (78.3)
     - 38.623 (21.7)
     - 0.036 (0.0)
     - 177.944 (100)

.. list-table:: Power by group, mW (% of the top with partitions), R23 at 6b7decc (``--tables kinds``)
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - SRAM macros
   * - ``pcc_part``
     - 14.796
     - 15.099
     - 0.705
     - 2.785
   * - ``pcc_top_lane_mask``, own logic
     - 17.673
     - 12.749
     - 1.485
     - 0.067
   * - release 1.2, top with partitions
     - 76.857 (46.4)
     - 73.145 (44.2)
     - 4.305 (2.6)
     - 11.207 (6.8)
   * - ``pcc_part_125``
     - 16.141
     - 16.078
     - 0.803
     - 2.962
   * - ``pcc_top_125``, own logic
     - 18.968
     - 13.405
     - 1.566
     - 0.071
   * - 125 MHz grade, top with partitions
     - 83.532 (46.9)
     - 77.717 (43.7)
     - 4.778 (2.7)
     - 11.919 (6.7)

Clocking dominates. The clock tree and the flops, whose power is almost all
taken at their clock pins (section Clock network), draw 90.6% of release
1.2's power, and logic and SRAMs the rest. The grade's 7.5% more power follows its 6.4% higher
clock.

Power by unit
-------------

Flat synthesis keeps the RTL names of registers and macros only. The script
gives each instance a unit in this order: the clock group of sign-off's own
classification (``power/clocks.log``) goes to the clock tree, a register or
macro by its name, a cell by the name of a net that it drives, and then each
remaining cell through the final netlist (``layout/final.v``) to the unit of
every cell that it drives, or else of every cell that drives it, repeated
until nothing changes. A register named after a top-level net belongs to the
module that drives the net.

.. list-table:: Power by unit, ``pcc_part``, R23 at 6b7decc (``--tables units``)
   :header-rows: 1

   * - unit
     - release 1.2 (mW)
     - %
     - grade (mW)
     - %
   * - histogram SRAMs (4 x 2P 512x32)
     - 2.794
     - 8.4
     - 2.977
     - 8.3
   * - histogram engines and forwarding, photon pins
     - 3.686
     - 11.0
     - 3.978
     - 11.1
   * - drain (readout)
     - 0.592
     - 1.8
     - 0.637
     - 1.8
   * - Coates correction, frame totals and start logs
     - 3.470
     - 10.4
     - 3.687
     - 10.2
   * - delay line
     - 3.252
     - 9.7
     - 3.467
     - 9.6
   * - correlators and peak trackers
     - 2.598
     - 7.8
     - 2.760
     - 7.7
   * - result path (result queue, ``res_*``)
     - 1.882
     - 5.6
     - 2.002
     - 5.6
   * - configuration snapshot
     - 0.315
     - 0.9
     - 0.335
     - 0.9
   * - clock tree, with its gates
     - 14.796
     - 44.3
     - 16.141
     - 44.9

.. list-table:: Power by unit, top's own logic, R23 at 6b7decc (``--tables units``)
   :header-rows: 1

   * - unit
     - release 1.2 (mW)
     - %
     - grade (mW)
     - %
   * - lane receivers, FIFOs and synchronizers
     - 4.544
     - 14.2
     - 4.755
     - 14.0
   * - command decoder, lane mask included
     - 1.223
     - 3.8
     - 1.264
     - 3.7
   * - frame control
     - 0.611
     - 1.9
     - 0.649
     - 1.9
   * - result merger and ring, with both 1P 512x64
     - 7.636
     - 23.9
     - 8.074
     - 23.7
   * - core reset synchronizer
     - 0.015
     - 0.0
     - 0.016
     - 0.0
   * - scan clock distribution
     - 0.272
     - 0.9
     - 0.284
     - 0.8
   * - clock tree, with its muxes
     - 17.673
     - 55.3
     - 18.968
     - 55.8

Attribution is good. In the partition, 44.3% of the power is attributed by
sign-off's clock group, 53.6% by register and macro names, 0.1% by net names
and 2.0% through the netlist, and none is left or split. At the top the
shares are 55.3%, 40.9%, 0.0% and 3.8%. The cells left without a unit draw 2 nW in the
partition (8 antenna diodes and a delay cell on an unused pin) and 7 nW at
the top (antenna diodes and 16 port buffers). The grade's shares are the same within 1%. The coarse split
between two units stays a judgement: cells that feed an SRAM go with the
engine or readout that drives them, and the pin registers of a partition with
the unit that reads them.

The scan clock distribution draws power only because the bench toggles
``scan_clk`` at 25 MHz through the functional workload.

Clock network
-------------

.. list-table:: Clock network, mW (% of level), R23 at 6b7decc (``--tables clock``)
   :header-rows: 1

   * - part
     - ``pcc_part``
     - ``pcc_top_lane_mask``
     - ``pcc_part_125``
     - ``pcc_top_125``
   * - tree buffers and delay cells, ``core_clk``
     - 14.778 (44.3)
     - 14.183 (44.4)
     - 16.122 (44.8)
     - 15.538 (45.7)
   * - tree buffers, ``rx_clk0`` to ``rx_clk3``
     -
     - 3.461 (10.8)
     -
     - 3.401 (10.0)
   * - clock gates (3) and muxes (5)
     - 0.018 (0.1)
     - 0.029 (0.1)
     - 0.020 (0.1)
     - 0.030 (0.1)
   * - flops with still outputs
     - 6.563, 1,768 flops
     - 4.568, 899 flops
     - 6.973, 1,768 flops
     - 4.854, 898 flops
   * - flops with toggling outputs
     - 8.536, 2,427 flops
     - 8.181, 1,806 flops
     - 9.104, 2,427 flops
     - 8.551, 1,807 flops
   * - SRAM macros
     - 2.785
     - 0.067
     - 2.962
     - 0.071

``instances.tsv`` gives power per instance, not per pin, so the clock pins
of flops and macros cannot be separated from the reports. A flop whose
outputs never toggle in the run spends its internal power on its clock pin,
and those flops cost 3.71 uW each in the partition against 3.52 uW for the
flops whose outputs toggle (5.08 and 4.53 uW at the top). The data inputs
therefore add nothing visible, and the flops' 73.1 mW in release 1.2 is in
effect clock-pin power. The SRAM Liberty puts its access energy on the clock
edge, conditioned by the enables, and the top's second result buffer, which
no workload access reaches, costs 6.8 uW: that is a macro clock pin at rest.

The partition's tree holds 1,297 skew-balancing cells (``clkskew*``, 683
buffers and 614 delay cells) that cost 3.250 mW a copy, 13.0 mW over four.
The top's ``core_clk`` tree is built of ``sg13g2_buf_16`` throughout: 605
branch and leaf buffers for 2,705 flops, 15.926 mW, against the partition's
``sg13g2_buf_8`` leaves (10.4 uW a leaf against 26.4 uW at the top).

.. list-table:: Partition clock gates on ``test=hazards``, R23 at 6b7decc, both grades alike (``--tables clock``)
   :header-rows: 1

   * - gate
     - flops behind
     - SRAMs behind
     - enable duty
     - enable toggles a cycle
   * - ``g_engine[0].u_clock_gate``
     - 358
     - 2
     - 0.833
     - 0.030
   * - ``g_engine[1].u_clock_gate``
     - 358
     - 2
     - 0.783
     - 0.032
   * - ``u_backend_clock_gate``
     - 3,241
     - 0
     - 0.683
     - 0.001

In the partition 3,957 of 4,195 flops (94.3%) sit behind a gate. The top has
no clock gate, so none of its 2,705 flops does. The gated clock runs exactly
as often as the enable is high. The enables' activity is that of
``part_hazards``: the partitions' gates on the workload are not in the
reports, because the top's run simulates the partitions as RTL.

SRAM accesses
-------------

Reads and writes are the enable pins' duty times the cycles. For the 2P
histogram macros the read port's ``A_MEN`` and ``A_REN`` share a net, as do
the write port's ``B_MEN`` and ``B_WEN``. The needs come from the runs'
cases: one read and one write per photon with good parity, a read and a
clear of each of the 1,024 words of a drain, and the 2,048-word clear after
reset for the 2P macros, and one write and one read of each of a record's 65
words for the 1P result buffers.

.. list-table:: SRAM accesses, all macros of a kind, R23 at 6b7decc (``--tables sram``)
   :header-rows: 1

   * - macros
     - run
     - reads needed
     - writes needed
     - reads measured
     - writes measured
   * - 2P 512x32, one partition
     - ``test=hazards``
     - 8,952 (0.981 a cycle)
     - 11,000 (1.206 a cycle)
     - 8,952
     - 11,000
   * - 2P 512x32, one partition
     - ``test=workload``
     - 16,488 (1.076 a cycle)
     - 18,536 (1.210 a cycle)
     - not in the reports
     - not in the reports
   * - 1P 512x64, both
     - ``test=workload``
     - 390 (0.025 a cycle)
     - 390 (0.025 a cycle)
     - 780
     - 390

On ``part_hazards`` the histogram macros make exactly the accesses that the
function needs, on both grades. Bank A's macros take 0.32 to 0.33 reads and
0.38 to 0.39 writes a cycle, and bank B's 0.16 to 0.17 and 0.22. The result ring
reads each word twice, once for each 32-bit beat, as its RTL intends. The
workload's six records fill 390 words of the first buffer, so the second is
never accessed. On the grade's workload the 2P needs are 15,828 reads and
17,876 writes (9,684 photons a partition).

Hold and delay cells
--------------------

.. list-table:: Hold and delay cells, mW (% of level), R23 at 6b7decc (``--tables hold``)
   :header-rows: 1

   * - cells
     - ``pcc_part``
     - ``pcc_top_lane_mask``
     - ``pcc_part_125``
     - ``pcc_top_125``
   * - ``sg13g2_dlygate*`` in the clock tree
     - 614, 1.829 (5.5)
     - 2, 0.014 (0.0)
     - 462, 1.431 (4.0)
     - 2, 0.011 (0.0)
   * - ``sg13g2_dlygate*`` of hold repair (``hold*``)
     - 467, 0.067 (0.2)
     - 291, 0.098 (0.3)
     - 513, 0.107 (0.3)
     - 325, 0.103 (0.3)
   * - other cells of hold repair
     -
     - 5, 0.000
     - 283, 0.013 (0.0)
     - 80, 0.000

Hold repair costs little: 0.366 mW in release 1.2 with four partitions
(0.2%) and 0.583 mW in the grade (0.3%), since its cells sit on data paths
that toggle rarely. The delay cells in the partition's clock tree cost 7.33
mW over four copies (4.4%) in release 1.2 and 5.74 mW (3.2%) in the grade.

Largest instances
-----------------

.. list-table:: Largest instances of release 1.2, R23 at 6b7decc (``--tables largest``)
   :header-rows: 1

   * - level
     - instances
     - mW each
   * - ``pcc_part``
     - ``g_engine[0].u_engine.g_bank[0].u_sram.u_macro``,
       ``g_engine[1].u_engine.g_bank[0]...``,
       ``g_engine[0].u_engine.g_bank[1]...``,
       ``g_engine[1].u_engine.g_bank[1]...``
     - 1.122, 0.982, 0.359, 0.322
   * - ``pcc_part``
     - 16 clock buffers (``clkbuf_3_4_0_core_clk_regs`` first, then
       ``crossing_cts_*`` and the engines' gated-clock roots)
     - 0.067 to 0.038
   * - ``pcc_top_lane_mask``
     - ``clock_u_part0_pin`` to ``clock_u_part3_pin``
     - 0.067
   * - ``pcc_top_lane_mask``
     - ``clkbuf_0_clock_channel1_trunk_6_net``, then
       ``u_ring.g_buffer[0].u_buffer.u_macro``
     - 0.061, 0.060
   * - ``pcc_top_lane_mask``
     - 13 buffers of the north strip and channel trunks and
       ``clkbuf_0_u_lane2.rx_clock``
     - 0.059 to 0.046

No single instance stands out. Beyond the four histogram macros, the
largest is a clock buffer at 0.2% of its level. The grade's lists have the
same shape, with its SRAM subtree parents (``sram_tree_*_parent``) among the
top's.

Workload against the mission's load
-----------------------------------

.. list-table:: Workload, R23 at 6b7decc (``--tables workload``)
   :header-rows: 1

   * - figure
     - release 1.2
     - grade
   * - words a lane, good parity
     - 10,452, 10,344
     - 9,793, 9,684
   * - words a lane cycle while the lanes deliver
     - 1.000
     - 1.000
   * - words a core cycle, whole run, and at full load
     - 0.682, 0.851
     - 0.639, 0.800
   * - ``ph_valid`` duty at each partition
     - 0.675
     - 0.632
   * - lanes delivering (histogramming)
     - 80.2%
     - 79.9%
   * - drains, six of 2,048 cycles
     - 80.2%
     - 80.2%
   * - histogramming and drain at once
     - 67.0%
     - 67.0%
   * - neither (reset, clear, tail)
     - 6.6%
     - 6.9%

The mission's full load is one timestamp per ``rx_clk`` cycle on every lane.
The workload meets it whenever its lanes deliver, 80% of its length, with
drains back to back at the least spacing of end markers. Over its whole
length it offers 80% of full load (0.682 of 0.851 words a core cycle), and
its start (reset, clear, idle lanes) and its tail are idle time that the
mission does not have. Bad-parity words (1% of the workload's) never
reach the partitions.

The partition's figure is not from the workload. ``part_hazards`` brings
0.644 photons a cycle and three drains in 9,125 cycles, against 0.675 and six
drains in 15,321 cycles for each partition on the workload, and its photons
fall on a few bins at a time. It is close in photon rate but has fewer
drains, so its back-end gate is open 68% of the time where the workload
drains 80% of its length. Since 80.7% of the top's figure is four times the
partition's, the sign-off power is an estimate of the workload's, likely on
the low side, and its error is not known from the reports.

Recovery candidates
-------------------

Savings are in release 1.2's terms, against 165.5 mW, and none is carried
out. Partition figures rest on ``part_hazards``.

.. list-table:: Recovery candidates
   :header-rows: 1

   * - candidate
     - estimated saving
     - change
     - risk
     - measured by
   * - Clock gate on the merger's word FIFOs (``u_ring.fifo_word``, four
       queues of four 64-bit words, 1,024 flops, through which the
       workload's 384 pixel words pass)
     - up to 4.6 mW (2.8%), the flops' own power, plus part of their leaf
       buffers
     - RTL of ``pcc_result_ring`` (a new release, since the RTL is frozen)
     - gate enable timing in the north strip at 8.0 ns, ring order and
       stalls (bench runs ``ring``, ``stall``), a new scan test enable
     - sign-off power and the ring's row of the unit table
   * - Clock gates on the partition's load-enable banks (frame totals,
       start logs, result queue entries, engine total counters, 1,468 flops)
     - up to 20.2 mW (12.2%), 5.04 mW a partition, the flops' own power
     - RTL, or clock-gate insertion at synthesis
     - new gated branches against the skew and SRAM clock rules, hold at
       fast, mutants and coverage of the enables
     - sign-off power, ``clock_report.tcl``, the partition's units table
   * - ``sg13g2_buf_8`` leaves in the top's ``core_clk`` tree, as in the
       partition
     - about 4.0 mW (2.4%), 251 leaves at 16 uW less each
     - flow (the top's clock tree script), a new top layout
     - insertion (4.74 of 5.1 ns), skew (0.497 of 0.7 ns), clock slew,
       the lane and partition balance
     - sign-off's ``clock_power_mw``, ``clock_report.tcl``
   * - Fewer skew-balancing cells in the partition's tree
     - at most 13.0 mW (7.9%), the cells' whole power; the share that can go
       is known only from a trial
     - flow (partition clock tree and its skew step)
     - the SRAM clock offset rule (SG-1), hold on SRAM inputs (DR-10), skew
     - ``clock_report.tcl`` offsets per macro, sign-off slack and power

We leave out reading each ring word once for both beats: at 390 reads of a
1P macro in 15,321 cycles it would save under 0.03 mW.

What was run and what was not
-----------------------------

We ran the three commands above on R23's sign-off folders, each ending in
``POWER PASS``, and on R22's with the same output. Every sum of
``instances.tsv`` matched the report's internal, switching, leakage, group and
total figures within 0.01%, the top matched its own logic plus four
partitions, and energy matched power times length. Two bad inputs fail, as
``tests/checks/bad_inputs.sh`` runs them:

.. code-block:: text

   bad input power_short_line: POWER FAIL build/checks/bad/power_short/power/instances.tsv:100: unparsed line
   bad input power_raised_instance: POWER FAIL pcc_part internal: sum 27.668778 mW against the report's 26.668778 mW

By hand we also saw it fail on a renamed column, a missing ``instances.tsv``,
an unparsed ``activity.tcl`` line, one macro's internal power raised by 1%
and the grade's partition beside release 1.2's top.

Not measured here:

* The partitions' power, clock gate activity and 2P accesses on the
  workload. The reports hold them only for ``part_hazards``.
* Power at the slow or fast corner, and glitch power.
* The split of each instance's power between its pins.
