R28 Antennas at the top's SRAMs, and the low-power top signed off
=================================================================

A build of commit 24508ae from a clean checkout failed ``make signoff`` on the
low-power top, and the kit's antenna deck in a stricter copy found a fault
in release 1.1's top that neither sign-off nor the kit's own deck reports.
R28 mends both and builds every level again from an empty build folder.

Faults
------

``pcc_top_lp`` failed the fanout limit at all three corners and the
clock-pin slew at typical in both modes::

    pcc_top_lp:electrical:fanout/func/slow_1p08V_125C: 12 pins over;
        worst clkbuf_0_ring_word_clock_1/X 16 (at most 8)
    pcc_top_lp:clocks:slew/func/typ_1p20V_25C: 231.09 ps (at most 150),
        u_ring.allocate_pointer[4]$_DFFE_PN0P_/CLK; 10 of 2705 pins over

The strict copy of the kit's antenna deck counts a diffusion only from the
metal that joins it. On that build's ``build/pcc_top/6_final.gds`` it found
one net over the kit's ratio of 200::

    u_ring.g_buffer[0].u_buffer.u_macro/A_ADDR[5] (net net5764): 227 on Metal3

Causes
------

* The result macros' inputs had no diode. The top put diodes beside the
  partitions' pins and the gates that they drive, since the partitions'
  abstract carries no antenna values. An SRAM's own wire up to its gates
  takes up to 41% of the ratio, and the router's antenna repair, which
  passed this net, left it 13% over the limit in the GDS.
* The tree builder hung all 16 clusters of a ring word's gated clock from
  one root buffer, against Liberty's fanout limit of 8.
* The skew trim put a ``sg13g2_buf_1`` ahead of the early sinks of a leaf,
  and that cell then drove four or five flops itself.
* The ring words' gates, which the tree stage lifts a buffer level at a time
  while their flops come late, ended on long nets of the builder's upper
  levels. Sign-off does not judge a gate's clock pin, but our clock slew
  check does (below).

Fixes
-----

* Before global routing the top puts a diode beside every input of a
  partition or SRAM and beside every gate that one of their outputs drives.
  ``pcc_top`` now has 1,337 such diodes, the grade's top 1,339 and the
  low-power top 1,404.
* ``scripts/antenna_strict.py`` runs the strict copy of the deck on a GDS and
  fails on a gate above 220 (Ant.b) or 22 (Ant.d), and on any item of the
  other antenna rules. It is the own check ``check-antenna`` on each handed-off
  top, about 10.5 minutes at four threads and 2.4 GB. Its bad input, a gate
  under a Metal1 plate of ratio 400 whose diode only Metal2 joins, fails, and
  the kit's own deck passes that gate.
* The low-power top splits each clock buffer with more than 8 loads into
  twins that share the loads by position (12 buffers added), and steps a trim
  cell that drives flops up through the leaf sizes until its flops meet the
  leaf slew limit (5 cells). A lifted gate whose clock pin slew exceeds the
  leaf limit gets the smallest leaf buffer that meets it beside it (14
  gates).
* Each result macro's subtree gets a trim cell ahead of its top buffer while
  its earliest sink lies below the skew window. The two subtrees came 0.43 ns
  before the own registers' mean in R26's trial. Here the tree stage moved
  their sinks from 3.94 to 4.10 ns up to 4.35 to 4.57 ns at slow, inside the
  window of 4.35 to 4.65 ns.
* ``check-bad-inputs`` now waits for the chain list that it reads, and
  ``SIGNOFF_ARGS=--record`` records every sign-off run of ``make signoff``.

Runs
----

All seven configurations were built from an empty build folder at commit
2561321 with the make defaults, as the three makes of ``make signoff`` (each
``-j2``) with ``SIGNOFF_ARGS=--record``. The partitions do not depend on the
changes, and their figures equal R23's and R24's, with ``runs/signoff.csv``
unchanged for them. Their mutant scores differ from R27's, 90% and 80% of
control mutants for ``pcc_part`` (R27: 86.7% and 75%).

Release 1.2's and the grade's makes passed at the first attempt. The
revision's first top signed off, but our clock slew check failed it::

    CLOCK_SLEW FAIL clock_pin typical func at
        u_ring.g_partition[0].g_word[1].u_word_clock_gate.u_cell/CLK:
        0.323 ns of 0.150 ns, 14 pins over their limit

The 14 pins were the lifted gates. Commit dfc62e0 gives each a buffer, and
the revision's make ran again from the tree stage. Its tree stage read a
skew of 0.519 ns at slow against 0.513 ns before, and every check passed.
The table gives the second run.

.. list-table:: Sign-off, setup at slow and hold at fast in ns, power on the workload
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - power (mW)
     - cell area (um2)
   * - ``pcc_part``
     - PASS, 29
     - +0.010
     - +0.086
     - 38.593
     - 489,133
   * - ``pcc_part_125``
     - PASS, 29
     - +0.050
     - +0.092
     - 41.191
     - 492,089
   * - ``pcc_part_lp``
     - PASS, 29
     - +0.065
     - +0.067
     - 20.711
     - 466,134
   * - ``pcc_top``
     - PASS, 30
     - +0.458
     - +0.103
     - 186.299
     - 368,020
   * - ``pcc_top_125``
     - PASS, 30
     - +0.451
     - +0.081
     - 198.695
     - 373,200
   * - ``pcc_top_lane_mask``
     - PASS, 31
     - +0.465
     - +0.075
     - 186.357
     - 369,178
   * - ``pcc_top_lp``
     - PASS, 30
     - +0.531
     - +0.082
     - 103.693
     - 368,450

The counts leave out the record check, which a run with ``--record`` shows
as not applicable. The lane mask ECO added 52 cells and rerouted 148 nets
(R27: 124).

.. list-table:: Own checks on each handed-off top
   :header-rows: 1

   * - check
     - release 1.2
     - 125 MHz grade
     - low-power revision
   * - flat timing, worst setup and hold
     - +0.010, +0.075 ns
     - +0.065, +0.063 ns
     - +0.067, +0.067 ns
   * - skew, slow and fast
     - 0.531, 0.270 ns
     - 0.545, 0.271 ns
     - 0.494, 0.216 ns
   * - clock-pin slew
     - pass
     - pass
     - pass, 0.132 of 0.150 ns
   * - strict antenna deck
     - none over 200
     - 4 gates at 200.2 to 200.3
     - 4 gates at 200.3 to 200.7
   * - lanes, scan, members, channels, TM2, four-state
     - pass
     - pass
     - pass

All 35 bad inputs of the checks failed with their messages, the two new
antenna cases among them. The strict deck on release 1.1's own top
(``pcc_top``) found no gate over 200.

The grade's four standing gates belong to two nets, a ``sg13g2_nand2_1``
on ``u_ring.read_register[0][43]`` (200.3 from Metal4) and a gate inside
``u_part3`` near its pin ``ph_bin[0]`` (200.2 from Metal4). The revision's
lie inside ``u_part0``, near its pins ``ph_valid`` (200.7 from Metal3) and
``scan_en`` (200.3 from Metal4). The check names the partition's pin nearest
to a gate, which need not be the gate's own. All stand under 220.

The revision's top draws 103.7 mW on the workload against release 1.2's
186.4 mW, 44% less, and its clock tree 11.2 mW against 17.7 mW.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 24508ae, clean build
     - R28
   * - ``pcc_top_lp`` clock pins over the fanout limit of 8
     - 12, up to 16 loads
     - 0
   * - ``pcc_top_lp`` clock-pin slew at typical, sign-off
     - 231.09 ps on 10 pins
     - pass, worst 83.3 ps
   * - ``pcc_top_lp`` clock-pin slew at typical, own check
     - not run
     - 0.132 of 0.150 ns
   * - ``pcc_top`` strict antenna deck, worst ratio
     - 227 on Metal3
     - none over 200
   * - the three makes of ``make signoff``
     - the revision's fails
     - all pass

What failed or was not checked
------------------------------

* The views and ``--release`` were not run on R28's layouts, and release 1.4
  has not been run.
* The integration notes' measured figures still come from R19 and R22.
* The partitions' own SRAM inputs have no diodes. The strict deck reads the
  partitions inside each top's GDS, and the gates over 200 that it found
  there stand under 220.
* The strict check's bad input is drawn by hand. The check was not seen to
  fail on a real layout, since the layout of 24508ae was not kept.
* R28 ran the three makes of ``make signoff`` side by side and the
  revision's a second time, not one ``make -j4 signoff``. Every sign-off run
  wrote its figures with ``--record``. A later run of each top's checks
  without ``--record``, all but mutants, gate simulation, equivalence, RTL,
  DRC and LVS, passed the record check against the new ``runs/signoff.csv``
  with 16 of 16 figures. The partitions' record check was not run again.
* ``.ci/run`` passed on commit dfc62e0 with an empty ``HOME`` in 29 minutes.
* The grade's and the revision's standing gates were not mended. A diode on
  each would need another layout of the partition or the top.
