.. ============================================================================
.. 009_top_route.rst : first clock tree and routing of the top
.. ============================================================================

===============================
Run 009: top routed, first time
===============================

1 Run
=====

The top was taken from placement through clock tree synthesis, global and
detailed routing with ``make route LEVEL=rae THREADS=6`` on the RTL of commit
86419c0 and the flow of commit 4746a8c, against the slice's abstract written
after its clock tree. The clock tree took 62 s, global routing with repair
37 s and detailed routing 502 s.

2 Clock tree
============

The first attempt stopped in the tree builder:

.. code-block:: text

   [ERROR CTS-0900] Clock clk: the tree does not reach its root.

With the far row's clock pins taken off the net the tree was built, and the
near slices' clock pins then showed a slew of 2,354 ps. The abstract had been
written from the placed slice, before its clock tree, so its Liberty view gave
the clock pin the whole unbuffered clock net of the slice (1,567 to 2,141 fF).
The abstract is now written after the slice's clock tree. Its clock pin is a
buffer input (2.0 to 2.6 fF) with 265 ps of insertion delay
(``max_clock_tree_path``), and the top's tree balances the slices against it
without help.

3 Detailed routing
==================

Global routing ended without overflow, with M7 at 17.5% and M4 at 39.0% of
their tracks. Detailed routing in one call stopped improving at about 1,590
violations, all but five of them shorts on M7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1593.
   Viol/Layer          M2     M4     M7
   Metal Spacing        3      2      0
   Short                0      0   1588

Each short joined two nets over the whole height of the near row
(y = 56.0 to 190.3 um), where a wire to the far row can only run on M7 and
has no via to leave it. The router's later passes rip up too little of such
a wire to move it to a free track. A second call that starts from the
standing wires, with its own first passes, removed them: in a trial on the
same global routes 84 M7 shorts after three passes fell to 0 in five more.
The flow now routes in two calls, the first ending after eight passes.

4 Results
=========

The following table gives the figures of the run (SS, flow constraints).

====================  =================================================
Item                  Value
====================  =================================================
clock buffers         551, register latency 45 to 558 ps, 137 ps apart
                      by the timer at SS
largest clock slew    170.8 ps, at the far-row slices' clock pins
slack, clock tree     +8.5 ps
slack, global route   +2.7 ps (TNS 0)
overflow              0 after global routing
router violations     11 after the first call, 0 after the second
antenna               0 nets, 0 pins
wire length           1,979,091 um (global routing)
====================  =================================================

5 Not checked
=============

The slack is the flow's own, on the slice's abstract after its clock tree,
not on the views of the finished slice. The far-row clock pins' slew of
171 ps at SS is above the 60 ps at TT that sign-off allows for register clock
pins, if it counts a block's clock pin among them; this was not yet run. No
sign-off run was made on this layout.
