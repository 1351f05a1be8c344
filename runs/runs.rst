Runs
====

Each row is one run of the flow. Slack is at the slow corner (setup) and the
fast corner (hold), with scan flops, clock gates, 5% OCV and the
specification's uncertainties, ideal clocks before the tree. Hold before the
tree is not yet repaired. DRC is the router's count.

The pictures are drawn by ``flow/image.py`` (``make images``), and
``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record`` for
each configuration.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - R01
     - ce52d30
     - pcc_part
     - synthesis, PARALLEL_SHIFTS 4
     -
     -
     -
     -
     -
     - 370,636
   * - R01
     - 2808858
     - pcc_part
     - synthesis, PARALLEL_SHIFTS 2
     -
     -
     -
     -
     -
     - 342,370
   * - R02
     - 493a3fe
     - pcc_part
     - global placement
     - +0.970
     - 0
     - -0.069
     -
     -
     - 435,059
   * - R02
     - before 3b1b90a
     - pcc_top
     - global placement, first
     - -3.211
     - -329.743
     - -0.258
     -
     -
     - 308,513
   * - R02
     - 493a3fe
     - pcc_top
     - global placement
     - +0.050
     - 0
     - -0.164
     -
     -
     - 294,056
   * - R03
     - d648013
     - ``pcc_part``
     - clock tree
     - +0.138
     - 0
     - +0.051
     - 
     - 
     - 486,167
   * - R04
     - d648013
     - ``pcc_part``
     - detailed route, extracted
     - -0.820
     - -6.59
     - -0.047
     - 0
     - 0
     - 489,863
   * - R05
     - d648013
     - ``pcc_part``
     - ECO B, final
     - -0.019
     - -0.019
     - -0.045
     - 
     - 0
     - 515,290
   * - R06
     - d648013
     - ``pcc_part``
     - sign-off run B
     - -0.366
     - 
     - -0.111
     - 
     - 0
     - 515,290
   * - R10
     - d648013
     - ``pcc_top``
     - clock tree
     - -0.114
     - -0.500
     - +0.046
     - 
     - 
     - 341,673
   * - R11
     - d648013
     - ``pcc_top``
     - global route, 100 iterations
     - 
     - 
     - 
     - 996 (stopped)
     - 
     - 341,673
   * - R07
     - 377c1cf
     - ``pcc_part``
     - routed, first result, sign-off
     - +0.075
     - 0
     - +0.100
     - 0
     - 0
     - 488,972
   * - R07
     - ec34dff
     - ``pcc_part``
     - routed, final, sign-off (pass)
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R12
     - 377c1cf
     - ``pcc_top``
     - global and detailed route, trial
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - R13
     - before 21e4e52
     - ``pcc_top``
     - trial layout, sign-off without DRC
     - -1.296
     - -28.982
     - +0.100
     - 0
     - 0
     - 338,803
   * - R13
     - 21e4e52
     - ``pcc_top``
     - routed, final, sign-off
     - -0.099
     - -0.149
     - +0.102
     - 0
     - 0
     - 332,059
   * - R13
     - a580fb8
     - ``pcc_top``
     - final, grid repair, sign-off
     - -0.099
     - -0.149
     - +0.102
     - 0
     - 0
     - 332,059
   * - R14
     - 59dac13
     - ``pcc_top``
     - first trial, final, sign-off without DRC
     - -0.015
     - -0.027
     - +0.057
     - 0
     - 0
     -
   * - R14
     - 74dd65f
     - ``pcc_top``
     - second trial, final (sign-off read -0.050 ns), sign-off without DRC
     - +0.058
     - 0
     - +0.101
     - 0
     - 0
     - 336,816
   * - R15
     - 0cb7ee0
     - ``pcc_part``
     - release, sign-off
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R15
     - 0cb7ee0
     - ``pcc_top``
     - release, sign-off
     - -0.102
     - -0.108
     - +0.100
     - 0
     - 0
     - 358,183
   * - R16
     - d394d05
     - ``pcc_top``
     - trial B, synchronizer delay cells alone, routed, stopped
     - -0.607
     - -3.908
     - +0.062
     - 0
     -
     -
   * - R16
     - 0f2be80
     - ``pcc_top``
     - trial A, wire estimates and delay cells, sign-off
     - +0.075
     - 0
     - +0.100
     - 0
     - 0
     - 365,233
   * - R17
     - 3caf4a6
     - ``pcc_part``
     - release 1.1, sign-off
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R17
     - 3caf4a6
     - ``pcc_top``
     - release 1.1, sign-off
     - +0.075
     - 0
     - +0.100
     - 0
     - 0
     - 365,233
   * - R18
     - a405b0f
     - ``pcc_top_lane_mask``
     - lane mask ECO, second run, sign-off fails equivalence
     - +0.075
     - 0
     - +0.100
     - 0
     - 0
     - 366,378
   * - R18
     - c44dfbe
     - ``pcc_top_lane_mask``
     - lane mask ECO, fourth run, sign-off
     - +0.074
     - 0
     - +0.098
     - 0
     - 0
     - 366,407
   * - R19
     - c44dfbe
     - ``pcc_part``
     - release 1.2, sign-off
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R19
     - c44dfbe
     - ``pcc_top``
     - release 1.2, release 1.1's top, sign-off
     - +0.075
     - 0
     - +0.100
     - 0
     - 0
     - 365,233
   * - R19
     - c44dfbe
     - ``pcc_top_lane_mask``
     - release 1.2, lane mask ECO, sign-off
     - +0.074
     - 0
     - +0.098
     - 0
     - 0
     - 366,407
   * - R20
     - cf84c5e
     - ``pcc_part_125``
     - 125 MHz grade, first run, final stage
     - -0.123
     - -0.123
     - +0.097
     - 0
     - 0
     - 489,302
   * - R20
     - 43348c0
     - ``pcc_part_125``
     - 125 MHz grade, clock gate enables buffered, sign-off
     - +0.054
     - 0
     - +0.094
     - 0
     - 0
     - 491,940
   * - R20
     - 543a15e
     - ``pcc_part_125``
     - 125 MHz grade, capacitance split, sign-off
     - +0.050
     - 0
     - +0.092
     - 0
     - 0
     - 492,089
   * - R21
     - 43348c0
     - ``pcc_top_125``
     - 125 MHz grade, first run, routed
     - +0.403
     - 0
     - +0.016
     - 0
     - 0
     - 368,809
   * - R21
     - 543a15e
     - ``pcc_top_125``
     - 125 MHz grade, capture subtrees one size up, sign-off
     - +0.276
     - 0
     - +0.092
     - 0
     - 0
     - 369,200
   * - R22
     - 350bab4
     - ``pcc_part_125``
     - release 1.3, sign-off
     - +0.050
     - 0
     - +0.092
     - 0
     - 0
     - 492,089
   * - R22
     - 350bab4
     - ``pcc_top_125``
     - release 1.3, sign-off
     - +0.421
     - 0
     - +0.094
     - 0
     - 0
     - 369,524
   * - R23
     - 6b7decc
     - ``pcc_part``
     - release 1.3.1, sign-off
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R23
     - 6b7decc
     - ``pcc_top_lane_mask``
     - release 1.3.1, sign-off
     - +0.074
     - 0
     - +0.098
     - 0
     - 0
     - 366,407
   * - R23
     - 6b7decc
     - ``pcc_part_125``
     - release 1.3.1, sign-off
     - +0.050
     - 0
     - +0.092
     - 0
     - 0
     - 492,089
   * - R23
     - 6b7decc
     - ``pcc_top_125``
     - release 1.3.1, sign-off
     - +0.421
     - 0
     - +0.094
     - 0
     - 0
     - 369,524
   * - R24
     - e7e8a04
     - ``pcc_part``
     - sign-off on R23's layouts, partition workload
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R24
     - e7e8a04
     - ``pcc_top_lane_mask``
     - sign-off on R23's layouts, partition workload
     - +0.074
     - 0
     - +0.098
     - 0
     - 0
     - 366,407
   * - R24
     - e7e8a04
     - ``pcc_part_125``
     - sign-off on R23's layouts, partition workload
     - +0.050
     - 0
     - +0.092
     - 0
     - 0
     - 492,089
   * - R24
     - e7e8a04
     - ``pcc_top_125``
     - sign-off on R23's layouts, partition workload
     - +0.421
     - 0
     - +0.094
     - 0
     - 0
     - 369,524
   * - R26
     - 08e6353
     - ``pcc_part_lp``
     - first run, sign-off, one pin over the capacitance limit
     - +0.063
     - 0
     - +0.098
     - 0
     - 0
     - 465,996
   * - R26
     - a50b30c
     - ``pcc_part_lp``
     - second run, sign-off
     - +0.065
     - 0
     - +0.067
     - 0
     - 0
     - 466,134
   * - R27
     - 6bb86a1
     - ``pcc_part``
     - sign-off, rebuilt from an empty build folder
     - +0.010
     - 0
     - +0.086
     - 0
     - 0
     - 489,133
   * - R27
     - 6bb86a1
     - ``pcc_part_125``
     - sign-off, rebuilt from an empty build folder
     - +0.050
     - 0
     - +0.092
     - 0
     - 0
     - 492,089
   * - R27
     - 6bb86a1
     - ``pcc_top``
     - sign-off, partitions on a whole-site pitch
     - +0.405
     - 0
     - +0.100
     - 0
     - 0
     - 364,181
   * - R27
     - 6bb86a1
     - ``pcc_top_125``
     - sign-off, partitions on a whole-site pitch
     - +0.392
     - 0
     - +0.081
     - 0
     - 0
     - 369,303
   * - R27
     - 6bb86a1
     - ``pcc_top_lane_mask``
     - ECO on the new top (flow's figures), sign-off failed electrical on two pins
     - +0.170
     - 0
     - +0.069
     - 0
     - 0
     - 365,319
   * - R27
     - 4dc23a5
     - ``pcc_top_lane_mask``
     - ECO again, parity gate taps and select buffer, sign-off
     - +0.403
     - 0
     - +0.069
     - 0
     - 0
     - 365,328
   * - R28
     - 2561321
     - ``pcc_top``
     - sign-off, diodes beside the SRAMs' pins
     - +0.458
     - 0
     - +0.103
     - 0
     - 0
     - 368,020
   * - R28
     - 2561321
     - ``pcc_top_125``
     - sign-off, diodes beside the SRAMs' pins
     - +0.451
     - 0
     - +0.081
     - 0
     - 0
     - 373,200
   * - R28
     - 2561321
     - ``pcc_top_lane_mask``
     - ECO on the new top, sign-off
     - +0.465
     - 0
     - +0.075
     - 0
     - 0
     - 369,178
   * - R28
     - 2561321
     - ``pcc_top_lp``
     - first layout, sign-off passed, own clock slew check failed on 14 gates
     - +0.547
     - 0
     - +0.077
     - 0
     - 0
     - 368,875
   * - R28
     - dfc62e0
     - ``pcc_top_lp``
     - tree stage again with a buffer at each lifted gate, sign-off
     - +0.531
     - 0
     - +0.082
     - 0
     - 0
     - 368,450
