R20 Partition of the 125 MHz grade
==================================

``pcc_part_125`` is the partition of the 125 MHz speed grade, built with
release 1.2's rules by ``make GRADE=125`` from the lane mask's copy of the
RTL at 8.0 ns, on release 1.2's outline. Three runs on the development build
decided its flow. Each started from the same synthesis and placement, since
only the clock, repair and ECO stages changed between them.

Synthesis and floorplan
-----------------------

The area script ignores the delay target, so synthesis at 8.0 ns gave
release 1.2's netlist again, 19,984 cells and 342,645 um2. On release 1.2's
core of 1,012.80 x 1,379.70 um our floorplan check reads::

    FIGURE floorplan_utilization_pct 50.8
    CHECK_FLOORPLAN PASS pcc_part_125: 0 failures

Placement repair at 8.0 ns ended at ``wns_slow 0.298``, against 0.264 for
release 1.2 at 8.51 ns.

First run
---------

The tree stage ended at ``wns_slow -1.162`` on one path, from Coates to
``u_backend.corrected_value[1]``. Its setup repair had reached +0.075 ns, but
41 of the 45 ``rebuffer`` cells that it added formed two chains of
``sg13g2_buf_1`` on side paths, 18 of them in series on this one. The flow
now removes chained rebuffer cells after each setup repair of the tree and
global-route stages and repairs again by sizing, as placement already did.

Release 1.2's SRAM clocks hung on the nearest leaf with room, so the 32 read
capture flops of each macro sat on five or six leaves whose arrivals spread
over 0.35 ns, and each macro clock came up to 0.25 ns after its earliest
capture flop. Each macro now gets a subtree from the grandparent of the leaf
that clocked most of its capture flops: a ``sg13g2_buf_8`` parent, four
``sg13g2_buf_4`` leaves of eight capture flops and a ``sg13g2_buf_16`` leaf
for ``A_CLK`` and ``B_CLK``. The skew trim leaves these subtrees alone. At
the tree stage the capture flops of a macro then spread by 0.01 ns, and each
macro clock came 0.09 ns before them at slow and 0.05 ns at fast.

Hold cells now go at the load pins. At the tree stage 310 went in front of
the latest pin of each short path whose setup slack paid for them, and the
stock repair then added 137 more where the first cell fell short. The
forwarding path from ``write_bank`` to ``newest_data`` carries no delay cell
on its driver's stem any more.

With these changes the tree stage ended at ``wns_slow 0.107`` and
``hold_fast 0.046``. After routing and both ECO rounds one path was left::

    -0.123 core_clk rst_n u_backend_clock_gate.u_cell
         1    0.083    1.510    1.251    8.064 v _22328_/Y (sg13g2_nand4_1)

The backend's clock gate moves beside its branch's root buffer after the
tree, 400 um from the ``nand4_1`` that drives its enable. The placement
estimate kept that path at +0.107 ns, and the routed wire took 0.23 ns more.

Second run
----------

Each clock gate's enable now gets a ``sg13g2_buf_8`` beside its driver. The
tree stage ended at ``wns_slow 0.154``, and the final stage at
``wns_slow 0.065`` and ``hold_fast 0.095``. Sign-off passed every check but
one::

    FAIL  electrical   17 of 19 items passed
    wire11218/X    300.000000  310.152618  -10.152605 (VIOLATED)

The last ECO round had found 21 pins within 5% of the 300 fF limit, and split
none, since the release's bound is 20 nets.

Third run
---------

The grade's last ECO round may split up to 40 nets. It split 10, and the
final stage ended at ``wns_slow 0.065`` and ``hold_fast 0.092``. Sign-off
passed electrical (19 of 19) and slack (36 of 36) on this layout. The release
1.3 run (R22) rebuilt it from a clean checkout and gives the sign-off
figures.

.. list-table::
   :header-rows: 1

   * - figure, flow's own extraction
     - release 1.2 (8.51 ns)
     - first run (8.0 ns)
     - third run (8.0 ns)
   * - setup WNS, slow
     - +0.010 ns
     - -0.123 ns
     - +0.065 ns
   * - hold WNS, fast
     - +0.086 ns
     - +0.097 ns
     - +0.092 ns
   * - ``core_clk`` insertion, slow
     - 2.759 to 3.267 ns
     - 2.753 to 3.193 ns
     - 2.756 to 3.193 ns
   * - skew, slow and fast
     - 0.508 and 0.239 ns
     - 0.441 and 0.227 ns
     - 0.437 and 0.224 ns
   * - instances
     - 56,516
     - 56,832
     - 56,973
   * - cell area
     - 489,133 um2
     - 489,302 um2
     - 492,089 um2
   * - delay cells
     - 467
     - 492
     - 513

Unchecked here
--------------

* The hold cells' delays are a table of fast and slow figures for one
  flop load, not measured per pin. The stock repair mends what they miss.
* No run tried an RTL change. The forwarding and survival loops met 8.0 ns
  by physical means.
