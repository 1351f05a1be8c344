R27 Top channels on a whole-site pitch
======================================

The requirements allow plain channels between partitions of at most 30 um.
The top's floorplan placed partition ``i`` at the site nearest to
20 + 1,052.40 i um, a pitch of 2,192.5 sites of 0.48 um, so each x was
rounded on its own and the channel between ``u_part1`` and ``u_part2`` came
out one site wider than the others. Every top since release 1.1 carried it,
and no check measured the top's channels.

Check
-----

``flow/check_floorplan.py --block pcc_top`` now measures the three channels
of a top database against 30 um. CI builds the top's floorplan from the
placed partition's abstract, whose outline is the routed partition's, and
runs it (``ci-floorplan-top``). The own checks run it on each handed-off top
(``check-channels``), and a bad input moves ``u_part2`` and ``u_part3`` one
site east in a copy of the top's floorplan. On the floorplan of commit
0958495, before the mend, the check failed::

    PASS channel u_part0 to u_part1 29.76 um, at most 30 um
    FAIL channel u_part1 to u_part2 30.24 um, at most 30 um
    PASS channel u_part2 to u_part3 29.76 um, at most 30 um
    CHECK_FLOORPLAN FAIL pcc_top: 1 failures

CI (``.ci/run``) passed on commit 6bb86a1 with an empty ``HOME`` in 93
minutes, at the lowest priority beside the layout runs. Its top floorplan,
from the placed partition's abstract, printed ``FIGURE top_channels_um 29.76
29.76 29.76``.

Mend
----

The floorplan steps the partitions by a whole number of sites, rounded down,
2,192 sites (1,052.16 um) from x = 20.16 um. ``u_part0`` and ``u_part1``
stay where they were, and ``u_part2`` and ``u_part3`` move 0.48 um west to
2,124.48 and 3,176.64 um. The outline stays 4,219.68 x 1,772.82 um, so the
east margin grows from 20.16 to 20.64 um::

    BLOCK u_part2 at 2124.48 60.48 R0
    BLOCK u_part3 at 3176.64 60.48 R0
    FIGURE top_channels_um 29.76 29.76 29.76
    CHECK_FLOORPLAN PASS pcc_top: 0 failures

Runs
----

We cloned commit 0958495 into a fresh folder with an empty build folder
and started both partitions there, since the mend changes no partition
input. The clone was moved to commit 6bb86a1 before any top stage began.
Every stage ran with the make defaults (8 threads through placement, 6
after). The tops were built with ``make final-top`` and ``make GRADE=125
final-top``, the lane mask ECO with ``make lane-mask-layout`` on the new
top, and each configuration was signed off with the command lines of ``make
signoff`` but with 3 to 6 jobs in place of 8, and the tops with ``--record``
since their layouts changed.

The partitions do not depend on the top's floorplan. Both signed off with
their record check passing, and every recorded figure equals R23's and
R24's (setup +0.010 and +0.050 ns, hold +0.086 and +0.092 ns, wire length
1,464,100 and 1,483,400 um, power 38.593 and 41.191 mW)::

    SIGNOFF PASS pcc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release top's detailed route spent 21 minutes on one worker in the
third iteration after the first antenna repair, with 74 violations left,
and then ended clean. Its two ECO rounds and the final stage followed as
before.

.. list-table:: Flow stages of both tops, slow setup and fast hold in ns, cell area in um2
   :header-rows: 1

   * - stage
     - release top WNS
     - hold
     - cell area
     - grade top WNS
     - hold
     - cell area
   * - placement
     - +0.050
     - -0.719
     - 316,749
     - +0.064
     - -0.750
     - 320,842
   * - clock tree
     - -0.922
     - +0.051
     - 359,814
     - +0.053
     - +0.051
     - 363,778
   * - route, extracted
     - +0.147
     - +0.018
     - 363,780
     - +0.383
     - +0.017
     - 368,323
   * - first ECO round
     - +0.147
     - +0.101
     - 364,032
     - +0.387
     - +0.098
     - 369,009
   * - second ECO round, final
     - +0.171
     - +0.100
     - 364,181
     - +0.393
     - +0.100
     - 369,303

Lane mask ECO
-------------

The ECO script first ran unchanged on the new top and added 51 cells (52 on
release 1.1's earlier layout). Sign-off then failed electrical on two pins,
at every corner where each was judged::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lane_mask[1]$_DFFE_PN0P_/Q 363.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst place4574/X 9 (at most 8)

On this layout lane 1's count logic takes the word's valid straight from
``u_lane1.u_fifo.read_valid``, so its parity gate lies by the count cells in
the south strip, and the in-force register's own net ran there beside its
first repeater. Each parity gate now takes the mask from whichever of the
register and its repeaters lies nearest to it, which puts the four gates 86
to 188 um from their taps. The net of ``frame_close``'s D, which selects the
four in-force load muxes, has five loads on this layout, so the muxes made
nine. Where the net has no room for them under the fanout limit of 8, the
muxes now take it through a buffer of their own. Both changes are in commit
4dc23a5. We stopped the first sign-off run once electrical had failed, and
ran the ECO again::

    ECO lane 1: mask route 2330 um by x = 2110 um, 5 repeaters, parity gate 188 um from its tap
    ECO cells added 52, repeaters 21, start cells moved 0, nets changed 94, wires cleared 42

Sign-off
--------

Each top ran with ``--record``, so its record check is not applicable and
``runs/signoff.csv`` holds its new figures::

    SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pcc_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pcc_top_lane_mask: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Top figures before (R23, power R24) and after (R27)
   :header-rows: 1

   * - figure
     - release 1.1 top, R23
     - R27
     - ECO layout, R23
     - R27
     - grade top, R23
     - R27
   * - setup, slow (ns)
     - +0.075
     - +0.405
     - +0.074
     - +0.403
     - +0.421
     - +0.392
   * - hold, fast (ns)
     - +0.100
     - +0.100
     - +0.098
     - +0.069
     - +0.094
     - +0.081
   * - cell area (um2)
     - 365,233
     - 364,181
     - 366,407
     - 365,328
     - 369,524
     - 369,303
   * - wire length (um)
     - 1,590,050
     - 1,567,721
     - 1,610,770
     - 1,585,867
     - 1,595,260
     - 1,583,249
   * - power on the workload (mW)
     - 186.29
     - 186.31
     - 186.35
     - 186.4
     - 198.77
     - 198.68
   * - ECO cells added, nets rerouted
     -
     -
     - 52, 190
     - 52, 124
     -
     -

The release top gained 0.33 ns of setup on its own paths. We did not
compare its worst paths with R23's, so the cause of the gain is not
established. Flat timing is still bound by the partition's own +0.010 ns.

Own checks
----------

Every own check ran on the ECO's layout and on the grade's, the new channel
check among them, and each passed:

.. list-table::
   :header-rows: 1

   * - check
     - ECO layout (release 1.2)
     - grade
   * - flat timing, worst setup and hold, both modes and corners
     - +0.010 ns, +0.069 ns
     - +0.065 ns, +0.058 ns
   * - insertion, greatest at slow
     - 4.770 ns
     - 4.736 ns
   * - skew, slow and fast
     - 0.521 ns, 0.265 ns
     - 0.525 ns, 0.257 ns
   * - macro clock after its read capture flops, worst
     - +0.235 ns (limit 0.25)
     - -0.023 ns (limit 0)
   * - lane capture setup, hold, spread
     - 1.126 ns, 2.177 ns, 0.020 ns
     - 1.086 ns, 2.176 ns, 0.017 ns
   * - clock-pin slew at typical, least headroom
     - 0.113 of 0.150 ns
     - 0.128 of 0.150 ns
   * - scan shift, 14 chains
     - pass, longest 2,098
     - pass, longest 2,098
   * - scan members
     - 19,423 scan flops, 62 plain synchronizer flops
     - the same
   * - TopMetal2 spacing, channels
     - pass, 29.76 um each
     - pass, 29.76 um each

The bad inputs ran with release 1.2's make, 33 in all with the new
channel case and its good copy::

    good copy channel_good: CHECK_FLOORPLAN PASS pcc_top: 0 failures
    bad input channel_wide: FAIL channel u_part1 to u_part2 30.24 um, at most 30 um

Their first run came from ``make -k -j3 own-checks`` while the ECO's
sign-off was still running, and five cases failed for another reason. The
three scan member cases found no ``build/scan.chains``, which
``check-bad-inputs`` reads without naming it as a prerequisite, so under
``-j`` it ran before ``check-scan`` had built it. The two power cases found
no report of the ECO's sign-off yet. ``make check-bad-inputs`` alone then
gave 31 passed and the two power cases still waiting. Once the ECO's sign-off had ended we ran the
script's power section by itself, and both cases failed with their
messages::

    bad input power_short_line: POWER FAIL build/checks/bad_power/power_short/power/instances.tsv:100: unparsed line
    bad input power_raised_instance: POWER FAIL pcc_part internal: sum 31.654730 mW against the report's 30.654730 mW

So each of the 33 bad inputs failed with its fault's message, over the two
runs.

Unchecked and open
------------------

* The views and ``signoff run --release`` were not run on R27's layouts, so
  R27 is not a release.
* ``doc/integration.rst`` gives its measured figures from the layouts of R19
  and R22 except the partitions' places. We did not measure them again on
  R27's layouts, whose insertions, skews and lane windows are above.
* The partitions' control mutant score is 75% in both grades (R23: 80%), on
  the same RTL and the same bench. Survivor 96 (``state == DRAIN`` stuck at 1
  in ``drain_last`` of ``pcc_readout``) is among the survivors. We did not
  find whether the draw or a run-to-run result changed, and the score stays
  above its bar of 70%. The release partition's IR figure reads 0.13% (R23:
  0.12%) on the same layout.
* The low-power revision's top takes the same floorplan and was not laid
  out.
* ``check-bad-inputs`` does not name the chain list among its
  prerequisites, so ``make -j`` can run it too early, as it did here. We did
  not mend the rule.
* We found no ECO script or patch that the new layouts no longer use. Both
  rounds of ``flow/eco.tcl`` and the lane mask ECO ran on them.
