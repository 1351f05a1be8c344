R23 Release 1.3.1
=================

Release 1.3.1 is release 1.3's five configurations with two more epochs in
the lane mask's bench run ``lane_mask_reset``, two more hand mutants, views
that come out the same from two runs, and the views' read-back failures and
the power breakdown among the checks' bad inputs. It changes no RTL and no
layout. We cloned commit 6b7decc into a fresh folder with an empty build
folder and ran ``make -j4 signoff``. It built release 1.2's two levels and
the lane mask ECO, and beside them the grade's ``pcc_part_125`` and
``pcc_top_125``, signed off all five and ran our own checks on the ECO's
layout and on the grade's. It took 135 minutes and ended with exit status 0.
The lane mask's hand mutants, ``make views`` twice for each level of both
grades, and ``signoff run --release`` on each configuration followed.

Sign-off
--------

::

    SIGNOFF PASS pcc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_lane_mask: 32 passed; not applicable: rebuilt, faults

Each configuration's record check compared the run with ``runs/signoff.csv``
and passed. The final DEFs of all five levels are byte for byte those of R22.
Every figure of the five reports came out as in R22 but the simulation times
and one mutant score. The bench's figures come from the workload, which the
new epochs leave as it was, so the bench change moves no recorded figure.
The grade top's row
still held the figures of its development run in R21, so we wrote that row
again from a run of its own on R23's layout with ``--record``, which ended
in ``SIGNOFF PASS`` with its record check not applicable. The row now holds
the release's figures.

.. list-table::
   :header-rows: 1

   * - ``pcc_top_125`` in ``signoff.csv``
     - before (R21)
     - after (R23)
   * - setup slack
     - +0.276 ns
     - +0.421 ns
   * - hold slack
     - +0.092 ns
     - +0.094 ns
   * - power
     - 178.00 mW
     - 177.94 mW
   * - cell area
     - 369,200 um2
     - 369,524 um2
   * - wire length
     - 1,601,880 um
     - 1,595,260 um

One figure moved without a change to its inputs. The partition's mutant
score is 86.7% (26 of 30) in both grades, where R22 gave release 1.2's
partition 90%. The draw is the same. Mutant 0 (``sequence_pixel`` of
``pcc_coates`` never reset) was proved equivalent in R22 and is counted as a
survivor in R23, where sign-off's proof of it did not conclude. The limit is
85%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8.51 ns)
     - grade (8.0 ns)
   * - partition setup, hold
     - +0.010 ns, +0.086 ns
     - +0.050 ns, +0.092 ns
   * - top setup, hold (ECO's layout for release 1.2)
     - +0.074 ns, +0.098 ns
     - +0.421 ns, +0.101 ns
   * - top hold in scan shift, slow and fast
     - +0.307 ns, +0.098 ns
     - +0.313 ns, +0.094 ns
   * - flat timing, worst setup and hold, both modes and corners
     - +0.010 ns, +0.089 ns
     - +0.065 ns, +0.090 ns
   * - power on the workload, partition and top
     - 33.39 and 165.52 mW
     - 35.98 and 177.94 mW
   * - mutants and control mutants, partition
     - 86.7% and 80%
     - 86.7% and 80%
   * - mutants and control mutants, top
     - 86.7% and 90%
     - 86.7% and 90%
   * - lines and branches covered, top
     - 99.79% and 99.56%
     - 99.79% and 99.56%
   * - RTL simulation of the top's bench, all runs
     - 9.7 s (6.6 s in R22)
     - 8.2 s (7.1 s in R22)

Own checks
----------

Every own check passed on both grades' layouts, and each printed the same
lines as in R22: the four-state run of the final netlists, scan shift
through all 14 chains (chains 8 and 9 at 1,074 and 1,073 flops), scan
members (19,423 scan flops, 62 synchronizer stages excused), the clock
report (insertion up to 4.742 ns in release 1.2 and 4.695 ns in the grade,
skew 0.497 and 0.485 ns at slow), flat timing of both levels in both modes at
both corners, the lane report and TopMetal2 spacing.

The bad inputs ran once, with release 1.2's make, and each failed its check
with the message of its planted fault (25 passed, 0 failed). Eight are new:
the views' Liberty library name, SPEF design name, a cell on a SPEF pin, a
GDS rename of an undefined structure or to a taken name, a renamed GDS
against the abstract's name, and the power breakdown's short line and raised
instance::

    bad input views_library_name: VIEWS FAIL liberty pcc_part func typical: build/checks/bad/views/pcc_part_func_typical.lib holds no library pcc_part_func_typical
    bad input views_spef_design: VIEWS FAIL timing pcc_part func typical: build/checks/bad/views/pcc_part_typical.spef names no design pcc_part
    bad input views_spef_cell: VIEWS FAIL timing pcc_part func fast: build/checks/bad/views/pcc_part_fast.spef gives pins of cell RM_IHPSG13_2P_512x32_c2_bm_bist_125, which no library holds
    bad input views_gds_rename_undefined: VIEW FAIL build/pcc_part/6_final.gds defines pcc_top 0 times
    bad input views_gds_rename_taken: VIEW FAIL build/pcc_part/6_final.gds already has a structure RM_IHPSG13_2P_512x32_c2_bm_bist
    bad input views_gds_top_name: GDS FAIL top cells ['pcc_part_125'], expected pcc_part alone
    bad input power_short_line: POWER FAIL build/checks/bad/power_short/power/instances.tsv:100: unparsed line
    bad input power_raised_instance: POWER FAIL pcc_part internal: sum 27.668778 mW against the report's 26.668778 mW

Every bad input now names the message that its check must give, so that a
check that fails for another reason no longer counts as caught. We saw that
rule fail once by hand, with a wrong message on ``xcheck_unreset``.

Lane mask
---------

The lane mask's 12 hand mutants ran on the patched copy that the run built::

    room_gate      caught by test=lane_mask_reset (BENCH FAIL)
    shadow_reset   caught by test=lane_mask_reset (BENCH FAIL)
    MUTANTS PASS: 12 of 12 caught

``room_gate`` loads the mask in force only where the ring has room for the
record. It survives every run of release 1.3's bench and is caught only by
the new epoch 4, where a marker whose record the full ring drops changes
the mask. ``late_marker`` applies the mask one marker late. Release 1.3's
``lane_mask`` already catches it, and so does the new epoch 5, in which
``LANE_MASK`` and ``FRAME_END`` come first after a core reset once the lanes
count, so that frame 0 holds the lane's words for certain. Design review rows
ECO-4 and ECO-5 describe both epochs.

Views
-----

``make views`` wrote and read back the views of each level twice, from the
same layouts, release 1.2's from the ECO's layout and the partition's, the
grade's under its own names. Each run gave ``VIEWS PASS`` at all four levels,
and the two runs' files are the same byte for byte::

    VIEWS pcc_part identical, 15 files
    VIEWS pcc_top identical, 15 files
    VIEWS pcc_part_125 identical, 15 files
    VIEWS pcc_top_125 identical, 15 files

Before this release the top's ``func`` models listed ``core_rst_n``'s checks
in an order that changed from run to run, since ``write_timing_model``
orders them by where each clock edge lies in memory, and every SPEF carried
the time of its run. The model session now sorts the clocked arcs of each
pin, and the SPEF's ``*DATE`` is left empty. The views took 9 and 8 minutes.

Release bars
------------

``signoff run --release`` passed on each configuration, each with the same
checks as in the ``make signoff`` run::

    SIGNOFF PASS pcc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_lane_mask: 32 passed; not applicable: rebuilt, faults

Our first attempt asked each of these runs to write the record too, and
sign-off refused that (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so the release bars and the
record ran apart. The views took 17 minutes and the release bars 24, so
release 1.3.1 took 178 minutes from the clone.

Unchecked
---------

* The views are the same in two runs on this machine. We did not compare
  them across machines or tool versions, nor try an empty SPEF ``*DATE`` in
  a tool other than OpenSTA.
* The partition's mutant 0 is equivalent by R22's proof and a survivor by
  R23's. Sign-off's proof decides it differently from run to run, and we did
  not find why.
* The power figures rest on the partition's own bench run ``part_hazards``
  for each copy, not on the workload (record R23 Power analysis).
