R24 Power baseline on the partition workload
============================================

Sign-off counted each partition copy at its bench's first run,
``part_hazards``, which holds 9,125 cycles and three drains, while the top's
workload holds 15,321 cycles and six drains. This run gives the partition a
power run of its own that replays what ``u_part0`` sees in the workload, and
re-signs the five released configurations with it. It is the baseline against
which the low-power revision is measured. No layout changed.

The partition run
-----------------

``model/cases.py`` generates ``part_workload`` from the top's ``workload``
case at each grade's period. Each of lane 0's good-parity words becomes a
photon in the core cycle in which ``u_part0`` takes it, three edges after the
first ``core_clk`` edge past its FIFO write, and each swap comes one cycle
after the marker's acceptance with the configuration that the top passes. The
generator stops unless the case's result words equal partition 0's words of
every workload record. ``designs/pcc_part.json`` runs it as ``+test=workload``
(11 runs), and every partition configuration names it under ``[power]``.

We compared the case with a cycle-by-cycle monitor of ``u_part0``'s pins in
the top's RTL bench, a scratch probe that is not part of the repository.

.. list-table:: ``u_part0`` in the top's workload against ``part_workload``
   :header-rows: 1

   * - figure
     - top, 8.51 ns
     - partition, 8.51 ns
     - top, 8.0 ns
     - partition, 8.0 ns
   * - photons
     - 10,344
     - 10,344
     - 9,684
     - 9,684
   * - drains
     - 6
     - 6
     - 6
     - 6
   * - length (cycles)
     - 15,321.37
     - 15,321.37
     - 15,321.38
     - 15,321.38
   * - ``ph_valid`` duty over the run
     - 0.6751
     - 0.6751
     - 0.6321
     - 0.6321
   * - cycles whose photon, swap or configuration pins differ
     - 0 of 14,782
     -
     - 0 of 14,781
     -

Two differences remain. The partition bench releases ``rst_n`` two cycles
before the top's reset synchronizer does, so the partition run starts two
cycles earlier and ends at the same time. The bench holds ``res_ready`` high,
while the top lowers ``u_part0``'s for 5 cycles at a time, 48 times (240
cycles, 1.6% of the run), and for the 26 cycles of reset. The bench can only
hold it high or toggle it at random, and high is the nearer of the two.

Sign-off
--------

We ran sign-off on release 1.3.1's build from R23, copied whole, with the
sources of commit e7e8a04, first the partitions with ``--record``, then both
again without it, then the three tops with ``--record``. The layouts, netlists
and GDS are R23's files, so the final DEFs are R23's byte for byte. They were
not rebuilt here, and release 1.4's clean build rebuilds and compares them.

.. list-table:: Sign-off, R24 at e7e8a04
   :header-rows: 1

   * - configuration
     - verdict
     - power (mW), R23 on ``part_hazards``
     - power (mW), R24 on ``part_workload``
     - run (s)
   * - ``pcc_part``
     - ``SIGNOFF PASS``, 30 passed
     - 33.386
     - 38.593
     - 816
   * - ``pcc_part_125``
     - ``SIGNOFF PASS``, 30 passed
     - 35.984
     - 41.191
     - 790
   * - ``pcc_top``
     - ``SIGNOFF PASS``, 30 passed
     - 165.463
     - 186.291
     - 2,136
   * - ``pcc_top_lane_mask``
     - ``SIGNOFF PASS``, 31 passed
     - 165.517
     - 186.345
     - 2,210
   * - ``pcc_top_125``
     - ``SIGNOFF PASS``, 30 passed
     - 177.944
     - 198.774
     - 2,224

Only ``power_mw`` moved in ``runs/signoff.csv``. The partition's mutant score
stays at 86.7% (26 of 30, bar 85%), with mutant 0 undecided as in R23. Our own
checks read no power figure and were not run again.

Where the power goes
--------------------

The tables are printed by ``scripts/power_breakdown.py`` from R24's and R23's
sign-off folders, with ``--tables kinds,units,clock`` and ``--label "R24,
e7e8a04"``. The top's own logic runs the same workload in both, so only the
partition moved. On the workload the partition takes 5.2 mW more than on
``part_hazards``, a fifth of it in the clock tree and half in the flops, since
the back end drains for 80% of the run. The back-end gate is open 81% of the
run and each engine gate 85%.

.. list-table:: Release 1.2's product by group, mW
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - ``pcc_part``, R23
     - 14.796
     - 15.099
     - 0.705
     - 2.785
     - 33.386
   * - ``pcc_part``, R24
     - 16.769
     - 17.877
     - 1.054
     - 2.893
     - 38.593
   * - ``pcc_top_lane_mask`` own logic, both
     - 17.673
     - 12.749
     - 1.485
     - 0.067
     - 31.974
   * - top with partitions, R23
     - 76.857
     - 73.145
     - 4.305
     - 11.207
     - 165.517
   * - top with partitions, R24
     - 84.749
     - 84.257
     - 5.701
     - 11.639
     - 186.345

.. list-table:: The grade by group, mW
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - ``pcc_part_125``, R23
     - 16.141
     - 16.078
     - 0.803
     - 2.962
     - 35.984
   * - ``pcc_part_125``, R24
     - 18.277
     - 18.951
     - 1.130
     - 2.833
     - 41.191
   * - ``pcc_top_125`` own logic, both
     - 18.968
     - 13.405
     - 1.566
     - 0.071
     - 34.010
   * - top with partitions, R23
     - 83.532
     - 77.717
     - 4.778
     - 11.919
     - 177.944
   * - top with partitions, R24
     - 92.076
     - 89.209
     - 6.086
     - 11.403
     - 198.774

.. list-table:: Partition by unit, mW
   :header-rows: 1

   * - unit
     - ``pcc_part``, R23
     - ``pcc_part``, R24
     - ``pcc_part_125``, R23
     - ``pcc_part_125``, R24
   * - histogram SRAMs
     - 2.794
     - 2.903
     - 2.977
     - 2.851
   * - histogram engines and forwarding
     - 3.686
     - 3.812
     - 3.978
     - 4.029
   * - drain (readout)
     - 0.592
     - 0.633
     - 0.637
     - 0.677
   * - Coates correction
     - 3.470
     - 4.226
     - 3.687
     - 4.463
   * - delay line
     - 3.252
     - 4.387
     - 3.467
     - 4.647
   * - correlators and peak trackers
     - 2.598
     - 3.514
     - 2.760
     - 3.731
   * - result path
     - 1.882
     - 2.041
     - 2.002
     - 2.178
   * - configuration snapshot
     - 0.315
     - 0.308
     - 0.335
     - 0.338
   * - clock tree
     - 14.796
     - 16.769
     - 16.141
     - 18.277

.. list-table:: Partition clock network, mW
   :header-rows: 1

   * - part
     - ``pcc_part``, R23
     - ``pcc_part``, R24
     - ``pcc_part_125``, R23
     - ``pcc_part_125``, R24
   * - tree buffers and delay cells on ``core_clk``
     - 14.778
     - 16.750
     - 16.122
     - 18.256
   * - clock gates (3)
     - 0.018
     - 0.019
     - 0.020
     - 0.021
   * - flops with still outputs
     - 6.563 (1,768)
     - 5.272 (1,233)
     - 6.973 (1,768)
     - 5.487 (1,213)
   * - flops with toggling outputs
     - 8.536 (2,427)
     - 12.605 (2,962)
     - 9.104 (2,427)
     - 13.464 (2,982)
   * - SRAM macros (4), clock pins included
     - 2.785
     - 2.893
     - 2.962
     - 2.833

The top's own clock network is the same in both runs: 14.183 mW of tree
buffers and delay cells on ``core_clk`` (release 1.2), 3.46 mW on the four
``rx_clkN`` trees, 12.749 mW in 2,705 flops and no clock gate.

Case folders
------------

The power runs read these folders. Each checksum is ``cat FOLDER/*.hex |
sha256sum``, of which we give the first 16 digits. The lane mask's copy
regenerates both folders with the same content as the release's, so the
revision's runs, which read the lane mask's copy, are measured on the same
cases.

.. list-table:: Case folders of the power runs, R24
   :header-rows: 1

   * - folder
     - read by
     - checksum
   * - ``tests/cases/part_workload``
     - ``pcc_part``
     - ``ef49f5adc4867b5b``
   * - ``tests/cases/workload``
     - ``pcc_top``
     - ``909a4cb1417d43ec``
   * - ``build/lane_mask/source/tests/cases/part_workload``
     - the revision's partition
     - ``ef49f5adc4867b5b``
   * - ``build/lane_mask/source/tests/cases/workload``
     - ``pcc_top_lane_mask``, the revision's top
     - ``909a4cb1417d43ec``
   * - ``build/grade_125/source/tests/cases/part_workload``
     - ``pcc_part_125``
     - ``07644af346e6e5b4``
   * - ``build/grade_125/source/tests/cases/workload``
     - ``pcc_top_125``
     - ``540b661265191a19``

What was not checked
--------------------

* The final DEFs were not rebuilt, since no layout input changed. Release
  1.4's clean build compares them with R23's.
* Our own checks, the views and the release bars were not run again.
* The alignment of ``part_workload`` with the top rests on the scratch probe.
  The generator's word check catches a misalignment of about seven cycles or
  more, since the marker windows carry only bad-parity words.
* The partition's power on the workload still leaves out the 266 cycles in
  which the top holds ``res_ready`` low.
