R21 Top of the 125 MHz grade
============================

``pcc_top_125`` is the top of the 125 MHz speed grade, built with release
1.2's rules by ``make GRADE=125`` from the lane mask's copy of the RTL at
8.0 ns, with the grade's partition views. Release 1.2's top outline, macro
places, pins and grid came out unchanged (``FLOORPLAN top die 4219.68 x
1772.82 um (2.38:1)``). Two runs on the development build decided its flow.
The first read the views of the partition's first run (R20), the second
those of its second run.

Release 1.2's layout at 8.0 ns
------------------------------

Timed at 8.0 ns with its own extraction, release 1.2's top reads
``wns_slow -0.412`` on 34 command queue endpoints::

     1    0.004    0.062    0.595    9.506 ^ hold10329/X (sg13g2_dlygate4sd3_1)
     4    0.022    0.470    0.483   10.385 ^ _12552_/Y (sg13g2_nor3_1)
                                    -0.412   slack (VIOLATED)

The 0.60 ns delay cell sits at ``cmd_valid``, where every load pays for it,
and the queue's enable reaches its 34 flops through three ``sg13g2_buf_1``
in series. The ring's beat counter, buffer addresses and write data follow
at -0.36 to -0.14 ns.

First run
---------

The grade's setup repair targets 8.0 ns from placement on, and its hold cells
go at the load pins (R20). The command path then carries no port delay cell,
and after routing it read +0.508 ns. The reset paths from ``core_rst_n`` to
the partitions' ``rst_n`` pins, under their 6.0 ns bound, read -0.644 ns after
the tree and +0.403 ns once extracted, as in release 1.2 (-0.481 and +0.324).

The SRAM subtrees (R20) worked at the top too, with one more level, since a
result buffer's 64 read registers fill eight leaves, one parent's share. With
the partition's buffer sizes, though, the capture side came 0.28 ns after
the macro and held the top's latest sinks::

    u_ring.g_buffer[0].u_buffer.u_macro slow sram 4.559 capture min 4.837 max 4.851 n 64

The flow's skew estimate after routing rose to 0.761 ns, against 0.599 ns
for release 1.2. The top now drives its capture subtrees with a
``sg13g2_buf_16`` parent and ``sg13g2_buf_8`` leaves.

Second run
----------

The tree stage ended at ``wns_slow -0.376`` on the reset paths and a skew
estimate of 0.483 ns. After routing it read ``wns_slow 0.416``, and the
final stage ``wns_slow 0.276`` and ``hold_fast 0.097``, with the command path
the worst::

    0.276 core_clk cmd_valid u_decoder.queue_word[1][4]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - figure, flow's own extraction
     - release 1.2's top (8.51 ns)
     - second run (8.0 ns)
   * - setup WNS, slow
     - +0.075 ns
     - +0.276 ns
   * - hold WNS, fast
     - +0.100 ns
     - +0.097 ns
   * - own flops and SRAMs, insertion at slow
     - 4.426 to 4.721 ns
     - 4.412 to 4.664 ns
   * - result buffer clocks at slow
     - 4.681 and 4.651 ns
     - 4.489 and 4.490 ns
   * - skew estimate, slow and fast
     - 0.597 and 0.240 ns
     - 0.555 and 0.228 ns
   * - instances
     - 104,979
     - 105,496
   * - cell area
     - 365,233 um2
     - 369,200 um2
   * - delay cells
     - 291
     - 286

Unchecked here
--------------

* The second run read the views of the partition's second run, before the
  capacitance split of its third. The release 1.3 run (R22) builds the top
  on the third run's views and gives the sign-off figures.
