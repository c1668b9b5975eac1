.. ============================================================================
.. 007_top_spine_placement.rst : top cells kept in the spine
.. ============================================================================

=========================================
Run 007: top placement with a plain spine
=========================================

1 Run
=====

The top was placed three times with ``make place LEVEL=rae THREADS=6`` on the
RTL of commit 86419c0, against the slice abstract written from the slice's
own placement. Each placement took 75 to 140 s including synthesis. The
slice was placed again with the new chain order and kept its slack
(+22.3 ps functional, -9.6 ps flow SDC).

2 Diagnosis
===========

The worst functional path at the start ran from the AXI read data register
``u_axi.r_data_q[139]`` in the west of the spine to the fill register of
``u_slice_4`` and took 1,026 ps against 820 ps required:

.. code-block:: text

   u_axi.r_data_q[139]$_DFF_P_/QN     52.2    3.5  (x, y in um)
   rebuffer8349/Y                    380.1   49.1
   rebuffer8360/Y                    432.0  148.0  column channel
   load_slew33855/Y                  430.7  313.2  column channel
   u_axi.gen_fill[4].fill_data[139]  266.7  335.6  north edge of the die
   -206.2   slack (VIOLATED)

The placer had pulled the far row's interface registers into the row channel
beside the far row's pins. About 2,700 such registers did not fit in its 32
rows, so legalization pushed some to the rows above the far row, and repair
then buffered their inputs round the slices through the column channels.
The scan outputs missed their 455 ps functional budget by up to 159 ps for a
similar reason: each chain ended in ``u_slice_5``, whose output crosses the
near row.

3 Fix
=====

The rows above the spine were removed, so every top cell stands in the spine
and the channels carry only wires. The chains now pass through the six slices
first and end in the top's own segment, so that each scan output is driven
by a top register next to its port. That moved the worst functional paths to
the hops of the chains between slices (lockup latch to the next slice's
``scan_in``, up to -221 ps), which carry no data in functional mode. Their
setup check was removed in the functional SDC, with the equivalence check of
the placed netlist (scan_en and scan_mode held at 0) as the proof that the
scan data pins reach no register there. Hold stays checked.

4 Results
=========

The following table gives the top's placed figures at SS with ideal clocks.

=========================  ============  ============  ===========  ===========
Step                       WNS func      TNS func      WNS flow     TNS flow
=========================  ============  ============  ===========  ===========
before (rows in channels)  -206.2 ps     -2,025 ps     -236.5 ps    -67,142 ps
spine rows, new chains     -220.7 ps     -2,024 ps     -220.7 ps    -3,239 ps
scan data setup removed    0.0 ps        0 ps          0.0 ps       0 ps
=========================  ============  ============  ===========  ===========

In the last step the worst flop endpoint has +21.5 ps
(``u_axi.inv_target_q[1]``), and the lockup latches close at 0 ps by time
borrowing. The placed netlist is equivalent to the RTL (``make equiv
LEVEL=rae``, 15 s), and the floorplan check passes with 56 lockup latches in
eight complete chains of 1,760 to 1,761 top flops.

5 Not checked
=============

The slack rests on the slice's early abstract and on placement estimates of
the wires that cross the near row, which the estimate takes at the mean
resistance of M2 to M7 (0.032 ohm/um) rather than M7's 0.013 ohm/um. No clock
tree or routing was run on the top in this run.
