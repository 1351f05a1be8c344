R26 Low-power revision, first layouts
=====================================

This run builds the low-power revision's partition ``pcc_part_lp`` to GDS and
signs it off, and lays out the revision's top ``pcc_top_lp`` as a trial. It
starts from release 1.2's product and the baseline R24, with the revision's
RTL patch (27 clock gates in the partition, 16 in the top) and its own trees
(Heliodor-PCC plan, section Low-power revision). Every flow stage ran with
the make defaults (8 threads through placement, 6 after). The partition's
first run is at commit 08e6353.

Judged at the clock tree stage
------------------------------

Each tree change was judged at ``4_cts`` with ``make power-part`` and ``make
power-top`` on the workload, whose estimate reads 2.7% low at the partition
and 0.4% at the top (R25). The baseline column is release 1.3.1's database,
which is R23's.

.. list-table:: Clock tree stage estimate on the workload, mW
   :header-rows: 1

   * - level
     - group
     - release 1.2
     - revision
   * - partition, one copy
     - clock network
     - 15.913
     - 4.779
   * -
     - sequential
     - 17.856
     - 11.746
   * -
     - total
     - 37.601
     - 20.333
   * - top's own logic
     - clock network
     - 17.468
     - 10.188
   * -
     - sequential
     - 12.738
     - 8.136
   * -
     - total
     - 31.788
     - 19.957

The partition's figure moved with each step of its tree, all on the same
placement of the revision's RTL but the first two rows, which have release
1.2's RTL and its three gates.

.. list-table:: Partition tree trials at the clock tree stage
   :header-rows: 1

   * - tree
     - trim cells
     - skew, slow (ns)
     - insertion, slow (ns)
     - estimate (mW)
   * - release 1.2's flow, release 1.2's RTL
     - 1,084
     - 0.949
     - 3.333
     - 37.69
   * - built by level, release 1.2's RTL
     - 0
     - 0.316
     - 2.118
     - 27.68
   * - built by level, revision's RTL
     - 34
     - 0.446
     - 2.879
     - 20.33

The stock builder balanced the gated branches against the free registers
roughly and crossed the macro column with its branches, so the trim delayed
almost every leaf. The revision's partition builds its tree level by level
from the sinks up, every sink at the same depth, each gate in place of a
buffer level, with leaves of one band between the macros and the smallest
buffer that holds their slew. 517 of its leaves are ``sg13g2_buf_2``, where
release 1.2 had ``sg13g2_buf_8``. At the top, release 1.2's 295 leaves are all
``sg13g2_buf_16``. The revision's 414 leaves, more since each ring gate has
its own, came out as 186 ``sg13g2_buf_2``, 196 ``sg13g2_buf_4`` and 32
``sg13g2_buf_8``, and its 16 ring gates moved up 25 levels in all.

Partition, first run
--------------------

The partition routed with no violation and signed off with one failure::

    SIGNOFF FAIL pcc_part_lp (not signed off): 28 passed; failed: electrical
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        g_engine[0].u_engine.photon_bin[6]$_DFF_PN0_/Q 305.7 fF (at most 300)

Sign-off reads the slow corner's capacitance at 1.12 times the nominal
extraction. The ECO's split treats nets from 95% of the limit on the nominal
figure, so this net, at about 273 fF nominal, was not split. The revision's
placement now repairs with a 20% capacitance margin, and the partition runs
again from placement.

.. list-table:: ``pcc_part_lp`` first run against release 1.2's partition (R24)
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - revision, first run
   * - setup, slow
     - at least 0
     - +0.010 ns
     - +0.063 ns
   * - hold, fast
     - at least 0
     - +0.086 ns
     - +0.098 ns
   * - ``core_clk`` latency at slow, sign-off
     - none
     - 2.730 ns
     - 2.666 ns
   * - clock skew, sign-off
     - none
     - 0.484 ns
     - 0.443 ns
   * - clock-pin slew, typical
     - 150 ps
     - 68.3 ps
     - 134.1 ps
   * - skew-trim cells
     - none
     - 1,297
     - 276
   * - cell area
     - none
     - 489,133 um2
     - 465,996 um2
   * - utilization at the floorplan
     - at most 52%
     - 50.8%
     - 50.9%
   * - IR drop
     - 1.5%
     - 0.13%
     - 0.06%
   * - mutants, control mutants
     - 85%
     - 86.7%, 80%
     - 93.3%, 85%
   * - power on ``part_workload``
     - none
     - 38.593 mW
     - 20.730 mW

The power groups of the first run are 5.007 mW of clock network, 11.752 mW
of flops, 1.079 mW of logic and 2.892 mW of SRAMs, against 16.769, 17.877,
1.054 and 2.893 in release 1.2. With the top's own logic at its tree stage
estimate, four copies at this figure put the top near 103 mW against R24's
186.3 mW, 45% less. That is an estimate, and the top's sign-off gives the
figure.

The clock-pin slew loses most of its headroom, 134 ps of 150 against 68 ps,
since the leaves are ``sg13g2_buf_2`` sized to 0.18 ns at slow. It is more
than half of the headroom, so PW-6 asks for the reason here. We keep the
sizes, since the slew stays within the limit after routing and the leaves
carry most of the saving, and our clock slew check holds every pin to the
limit on the final layout.

Partition, second run
---------------------

With the capacitance margin, placement added one buffer (24,642 instances
against 24,641), and the tree stage came out with the same figures. After
the ECO rounds the final layout has setup +0.065 ns at slow, hold +0.067 ns
at fast, skew 0.457 ns and insertion 3.130 ns at slow in the flow's report,
278 trim cells and 466,134 um2 of cells. Its sign-off is below.

.. image:: pcc_part_lp_final.png
   :width: 360

The revision's partition after the second run, drawn by ``flow/image.py``.

Sign-off passes, at commit a50b30c, and we recorded its figures with
``--record``::

    SIGNOFF PASS pcc_part_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: ``pcc_part_lp`` second run against release 1.2's partition (R24)
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - revision
   * - setup, slow
     - at least 0
     - +0.010 ns
     - +0.065 ns
   * - hold, fast
     - at least 0
     - +0.086 ns
     - +0.067 ns
   * - ``core_clk`` latency at slow, sign-off
     - none
     - 2.730 ns
     - 2.681 ns
   * - clock skew, sign-off
     - none
     - 0.484 ns
     - 0.435 ns
   * - clock-pin slew, typical
     - 150 ps
     - 68.3 ps
     - 131.7 ps
   * - cell area
     - none
     - 489,133 um2
     - 466,134 um2
   * - IR drop
     - 1.5%
     - 0.13%
     - 0.06%
   * - mutants, control mutants
     - 85%, 70%
     - 86.7%, 80%
     - 93.3%, 85%
   * - lines, branches
     - 90%
     - 99.7%, 99.7%
     - 99.7%, 99.3%
   * - power on ``part_workload``
     - none
     - 38.593 mW
     - 20.711 mW
   * - clock network, flops, logic, SRAMs
     - none
     - 16.769, 17.877, 1.054, 2.893 mW
     - 5.025, 11.750, 1.044, 2.892 mW

The partition draws 46.3% less than release 1.2's on the same case folder.
Four copies and the top's own logic at its trial estimate would put the top
near 103.2 mW against R24's 186.3 mW, which is an estimate until the top is
signed off. The one new mutant survivor of the revision's RTL, mutant 97
(``g_frame[1].frame_load`` stuck at 1 as the load of ``frame_code``), stands
as a listed miss: the gate already limits the clock to that load or reset, so
the mutant only loads a value during reset that is overwritten before any
read, which no case can show, and sign-off's proof did not settle it in its
time.

Top, trial layout
-----------------

We laid out ``pcc_top_lp`` to the last ECO round with the first partition
run's views, as a trial of the top's flow, and did not stream or sign it
off. It must be laid out again with the final partition's views.

.. list-table:: ``pcc_top_lp`` trial at the second ECO round, flow's reports
   :header-rows: 1

   * - figure
     - revision, trial
   * - setup, slow, and hold, fast
     - +0.534 ns, +0.101 ns
   * - skew over the block and insertion, slow (flow's estimate)
     - 0.585 ns, 4.826 ns
   * - lane capture spread, slow
     - at most 0.012 ns
   * - cell area
     - 364,197 um2
   * - own logic, stage estimate on the workload
     - 20.342 mW

The skew estimate is above 0.6 ns, more than half of the 0.7 ns headroom
that release 1.2's 0.497 ns leaves, and at the tree stage it read 0.711 ns.
The cause is the ring's result buffers: the SRAM rule's subtree keeps the
macros' leaves strong while the other leaves shrink, so one macro clock
arrives 0.43 ns before the own registers' mean. The next layout of the top
must delay that branch within the rule before it can be signed off.

What failed or was not checked
------------------------------

* The first partition run failed sign-off on one capacitance.
* The top was not streamed, signed off or checked with our own checks, and
  its power is the stage estimate, not sign-off's.
* The lane windows, the SRAM clock offset, flat timing and the scan shift
  simulation were not run on the revision.
* Release 1.4's clean build, views and release bars were not run.
