R25 Power estimate at the clock tree stage
==========================================

The low-power revision judges each change at the clock tree stage, before
any route, with the workload's activity. Sign-off's power check needs a
routed and extracted layout, so we wrote an estimate of our own for any
stage's database, ``scripts/stage_power.py`` behind ``make power-part``,
``make power-top`` and ``make power-lane-mask``. It writes the stage's
netlist from the database, runs the level's bench on that netlist under
Verilator with a SAIF trace, and reads the SAIF into OpenROAD, which reports
power at the typical corner in ``func`` with parasitics estimated from
placement. We calibrated it at commit 49e7e21 on release 1.3.1's databases,
which are R23's, against R23's sign-off figures.

Simulating the kit's netlist
----------------------------

The first netlist run of the partition ended with ``ERROR cycle 625: no
drain_done 601 cycles after the reset release``. Verilator ignores the kit
models' specify blocks, whose timing checks drive the delayed copies of each
cell's pins, so every flop sat in reset. With the copies driven from the pins,
the flops updated at once and a flop on a deeper clock branch took its
neighbour's new value. ``scripts/lib/cell_models.py`` now writes Verilator
models in which each flop primitive is a module with a nonblocking
assignment, and the bench passes on the clock tree stage's netlist with the
three clock gates gating.

Two faults of the trace followed. The SAIF held no cell whose name starts
with an underscore, which left most of the logic without activity::

    saif        41369
    unannotated 47636

and an unnamed primitive appeared as ``$unnamedudp1``, on which OpenSTA's
reader stops (``STA-0169``). The build now traces names with underscores,
names every primitive and leaves the bench's own signals, the cells' inner
wires and the SRAM arrays out of the trace.

The top's bench does not build with a trace of the top's netlist. Verilator
5.046 stops with ``Internal Error: pcc_tb.sv:851:7: ../V3Localize.cpp:210:
AstVarRef not under function`` at the forked lane tasks, with every set of
traced scopes that we tried and that kept the top's cells, and builds with
``-fno-gate``. The
script builds once as usual and, on this error alone, again without that
optimization. The top's bench then takes about 60 s where the partition's
takes 2 s, and it still ends in ``BENCH PASS`` with the workload's figures
(result latency 2,105 cycles, lane load 100%).

Calibration
-----------

Every pin of both levels took its activity from the SAIF (0 of 89,005 pins
without at the partition's clock tree stage, 0 of 62,422 at the lane mask's
final layout). To separate activity from parasitics, we also read the flow's
own extraction of each final layout (``6_final.spef`` of the release build)
with the same SAIF, in one OpenROAD session by hand. That column is not a
mode of the script.

.. list-table:: ``pcc_part`` on ``test=hazards``, mW
   :header-rows: 1

   * - group
     - sign-off, R23
     - final, flow's extraction
     - final, estimate
     - clock tree stage, estimate
   * - total
     - 33.386
     - 33.384
     - 32.852 (-1.6%)
     - 32.496 (-2.7%)
   * - clock network
     - 14.796
     - 14.796
     - 14.348
     - 14.019
   * - sequential
     - 15.099
     - 15.097
     - 15.080
     - 15.080
   * - combinational
     - 0.705
     - 0.707
     - 0.641
     - 0.613
   * - macro
     - 2.785
     - 2.784
     - 2.784
     - 2.784

.. list-table:: Top's own logic on ``test=workload``, mW
   :header-rows: 1

   * - group
     - sign-off, R23, ``pcc_top_lane_mask`` less four ``pcc_part``
     - lane mask final, flow's extraction
     - lane mask final, estimate
     - release 1.1 top final, estimate
     - release 1.1 top clock tree stage, estimate
   * - total
     - 31.974
     - 31.980
     - 31.849 (-0.4%)
     - 31.794
     - 31.788
   * - clock network
     - 17.673
     - 17.673
     - 17.480
     - 17.469
     - 17.468
   * - sequential
     - 12.749
     - 12.758
     - 12.781
     - 12.740
     - 12.738
   * - combinational
     - 1.485
     - 1.482
     - 1.521
     - 1.518
     - 1.515
   * - macro
     - 0.067
     - 0.067
     - 0.067
     - 0.067
     - 0.067

R23 gives release 1.1's top only as a total, 165.463 mW, which leaves 31.919
mW for its own logic. Release 1.1's top has no lane mask, so its columns run
the released RTL and cases, and only ``pcc_top`` has a clock tree stage
database.

With the flow's extraction, every group agrees with sign-off within 0.01 mW,
so the simulated activity is sign-off's and the whole gap is parasitics. At
the partition it lies in the clock network. The placement estimate with the
platform's layer RC reads the final layout's clock nets 0.45 mW low, and
the clock tree stage reads another 0.33 mW lower. Routing adds 196 of the
partition's 1,297 skew trim cells (``clkskew*``) after the tree stage, and
the final estimate gives them 0.45 mW (all 1,297 draw 3.20 mW there, against
R23's 3.25 mW). The top estimates with the extracted RC of R16 and reads
0.4% low at both stages.

The 125 MHz grade's partition shows the same shape with a larger trim after
routing (528 ``clkskew*`` cells). On ``test=hazards`` at 8.0 ns:

.. list-table:: ``pcc_part_125`` on ``test=hazards``, mW
   :header-rows: 1

   * - group
     - sign-off, R23
     - final, estimate
     - clock tree stage, estimate
   * - total
     - 35.984
     - 35.291 (-1.9%)
     - 34.392 (-4.4%)
   * - clock network
     - 16.141
     - 15.557
     - 14.700

Which estimate to rank by
-------------------------

We rank changes of the revision by the clock tree stage estimate. Its
activity is sign-off's, its sequential and macro groups agree within 0.2%,
and its offset to sign-off sits in the clock nets and the trim that routing
adds, which two trials of one partition share unless they change the tree's
balance. The absolute figure at the clock tree stage reads about 0.9 mW low
a partition copy and 0.2 mW low at the top, about 3.8 mW (2.3%) of release
1.2's 165.5 mW. A change that moves the trim after routing, such as the
balanced partition tree, shows only its clock tree stage part there, so its
gain is confirmed on the final layout with the estimate and then with
sign-off. The final layout's estimate adds nothing to ranking that sign-off
does not give.

Run times
---------

All runs used 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - Verilator build
     - bench
     - power
     - in all
   * - ``pcc_part`` clock tree stage, ``test=hazards``
     - 1 s
     - 107 s
     - 2 s
     - 7 s
     - 116 s
   * - ``pcc_part`` final, ``test=hazards``
     - 1 s
     - 108 s
     - 3 s
     - 9 s
     - 121 s
   * - ``pcc_part_125`` clock tree stage, ``test=hazards``
     - 0 s
     - 114 s
     - 3 s
     - 8 s
     - 126 s
   * - ``pcc_top`` clock tree stage, ``test=workload``
     - 1 s
     - 148 s, built twice
     - 60 s
     - 5 s
     - 214 s
   * - ``pcc_top_lane_mask`` final, ``test=workload``
     - 1 s
     - 127 s, built twice
     - 59 s
     - 7 s
     - 194 s

A second run of the same netlist reuses the build, so another bench run of
one partition database takes about 10 s.

Bad inputs
----------

The bad inputs in ``tests/checks/bad_inputs.sh`` ran on the partition's
clock tree stage, after a good run that passed::

    bad input stage_power_cut_saif: STAGE POWER FAIL: openroad power step: [ERROR STA-0169] build/checks/bad/stage_power_cut.saif line 104119, , see build/checks/bad/stage_power/power.log
    bad input stage_power_scope: STAGE POWER FAIL: the SAIF annotates 0.0% of the pins, under 90%
    bad input stage_power_gate: STAGE POWER FAIL: clock gate g_engine[0].u_clock_gate.u_cell passes 1.000 of its clock with its enable high 0.833 of the time
    bad input stage_power_no_case: STAGE POWER FAIL: bench run +test=missing +period_ns=8.51 failed: BENCH FAIL
    bad input stage_power_timeout: STAGE POWER FAIL: bench timed out after 1 s, see build/checks/bad/stage_power/bench.log

We ran that section of the script alone, since the other sections need
sign-off folders that this build folder did not hold.

Not checked
-----------

* The revision's own databases (``GRADE=lp``) do not exist yet, and the
  partition run ``test=workload`` has no case folder yet, so neither was
  estimated. A run that the description does not list takes the settings of
  its first run (the case folder and period).
* Sign-off's activity is not read, so the agreement of activity rests on the
  groups with the flow's extraction above.
* Glitches are not counted, as in sign-off, since both simulations have zero
  delay.
* Verilator warns that ``-fno-gate`` may cause ordering problems. The top's
  bench passes with it and its figures match sign-off, but a top netlist on
  which it fails to pass would need another way round the fault.
