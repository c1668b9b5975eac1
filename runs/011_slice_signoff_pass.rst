.. ============================================================================
.. 011_slice_signoff_pass.rst : full sign-off run of the slice
.. ============================================================================

=====================================
Run 011: slice full sign-off, passed
=====================================

1 Run
=====

The slice was built to GDS and views in the project's own build folder with
the flow and constraints of commit 5f5441e (outputs loaded with 32 fF), and
``signoff run signoff/rae_slice.toml -j 4 --record`` ran every check on that
one layout in 97 minutes.

.. code-block:: text

   SIGNOFF PASS rae_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

2 Results
=========

The main figures of the run are listed below.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
setup slack, func          +77.9 ps SS, +247.0 ps TT, +316.5 ps FF
hold slack, func           +14.3 ps SS, +11.2 ps TT, +1.7 ps FF
clock latency, skew        227 ps, 26.8 ps
static IR drop             0.59%
power                      36.2 mW (27.6 mW of it the six SRAMs at 1.5 mW
                           each and their views)
synthesized cells          48,346
bench                      1,099.6 M requests a second, hit latency 11
=========================  ==============================================

The figures were recorded in ``runs/signoff.csv``.

3 Not checked
=============

Commit 04e4226 later held the slice's outputs to a 150 ps transition for the
top's sake. A layout built from it has not had a full sign-off run; CI routed
it with no router violation and positive slack. Paths that touch the SRAMs
rest on their typical-only views and are estimates.
