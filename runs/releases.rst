Releases
========

Each release is one commit that a single ``make -j4 signoff`` from a clean
checkout with an empty build folder signs off. Its record gives the verdicts,
our own checks and the figures.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - record
     - content
   * - 1.1
     - 3caf4a6
     - R17
     - ``pcc_part`` and ``pcc_top`` at 117.5 MHz
   * - 1.2
     - c44dfbe
     - R19
     - release 1.1 with the lane mask ECO on the top's routed database
       (``pcc_top_lane_mask``, runs in R18)
   * - 1.3
     - 350bab4
     - R22
     - release 1.2 and its 125 MHz grade ``pcc_part_125`` and ``pcc_top_125``
       (runs in R20 and R21)
   * - 1.3.1
     - 6b7decc
     - R23
     - release 1.3's layouts, with the lane mask's dropped record and frame 0
       cases, reproducible views and the views' bad inputs

Release 1.1
-----------

Release 1.1 is the design as frozen (Heliodor-PCC plan, section RTL freeze):
the partition, placed four times, and the top with the lane receivers, the
command decoder, the result merger and ring. The picture is its top's final
layout.

.. image:: pcc_top_final.png
   :width: 600

Release 1.2
-----------

Release 1.2 is release 1.1 with the lane mask ECO, which adds the command
``LANE_MASK`` (opcode 0x7, an opcode error in release 1.1), by which firmware
drops a lane's words from the next frame on. The ECO is a script on release
1.1's routed top. It adds 52 cells and moves none, and leaves the partition,
the ports, the pins and the outline as they are. The RTL stays frozen, and
the lane mask's RTL, model and bench changes are patches in ``eco/lane_mask``
that ``make`` applies to a copy. The picture shows the ECO's cells and the
wires of their nets in red (R18).

.. image:: pcc_top_lane_mask_final.png
   :width: 600

Release 1.3
-----------

Release 1.3 adds a 125 MHz speed grade of release 1.2, ``pcc_part_125`` and
``pcc_top_125``, with ``core_clk`` at 8.0 ns. The grade has release 1.2's
function, outline, pins, macro places and grid, and is a new implementation
of both levels from the lane mask's copy of the frozen RTL. Its review
findings SG-1 to SG-6 have their rows in the design review.

.. image:: pcc_top_125_final.png
   :width: 600

Release 1.3.1
-------------

Release 1.3.1 changes no RTL and no layout. Its final DEFs are byte for byte
those of release 1.3. It adds two epochs to the lane mask's bench run
``lane_mask_reset`` and two hand mutants that they catch, writes the views
the same in every run, and runs the views' read-back failures and the power
breakdown among the checks' bad inputs. The power analysis of both grades is
in record R23 Power analysis.

Tops laid out again
-------------------

Record R27 lays out release 1.1's top, the lane mask ECO on it and the
grade's top again, with the partitions a whole number of sites apart, so
that every channel between partitions is 29.76 um. Release 1.3.1's tops have
one channel of 30.24 um, over the 30 um limit. The RTL, the partitions'
layouts and the outline do not change. R27 is not a release, since its views
and the release bars have not been run.

Antennas and the low-power top
------------------------------

Record R28 lays out every top again with an antenna diode beside each input
of a partition or SRAM and beside each gate that one of their outputs drives,
since a strict copy of the kit's antenna deck found a result macro's address
input at a ratio of 227 against 200 in a clean build of commit 24508ae. It
also mends the low-power top's clock tree, whose sign-off failed on fanout
and clock-pin slew there, and signs that top off. The RTL, the partitions'
layouts and the outline do not change. The three pictures above are R28's
layouts. R28 is not a release, since its views and the release bars have not
been run.

How a release is run
--------------------

``make -j4 signoff`` runs three makes side by side. Release 1.2's
(``make signoff-1.2``) builds both levels, makes the lane mask ECO on the
top's final database and runs the whole sign-off on each of the three. The
grade's (``make signoff-125``) builds and signs off ``pcc_part_125`` and
``pcc_top_125`` with ``GRADE=125`` in folders of their own, and the
low-power revision's (``make signoff-lp``) does the same for ``pcc_part_lp``
and ``pcc_top_lp`` with ``GRADE=lp``. Each partition's sign-off runs beside
its top's flow. Our own checks then run on release 1.2's ECO layout, on the
grade's layout and on the revision's, each a target of its own, so that
``make -k own-checks`` runs all of them (``GRADE=125`` or ``GRADE=lp``,
``CHECK_LAYOUT=release`` for release 1.1's top). The checks' bad inputs run
once, with release 1.2's make.

After it, ``make views`` and ``make GRADE=125 views`` build the hand-off
views of each level, and ``signoff run signoff/NAME.toml --release`` applies
the release bars to each configuration. The figures in ``signoff.csv`` are
written by ``signoff run signoff/NAME.toml --record``, or by ``make signoff
SIGNOFF_ARGS=--record`` for every configuration, and sign-off's record check
compares each run with them.
