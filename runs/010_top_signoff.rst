.. ============================================================================
.. 010_top_signoff.rst : first sign-off run of the routed top
.. ============================================================================

=========================================
Run 010: first sign-off run of the top
=========================================

1 Run
=====

The routed top of run 009, after the flow's routed repair and fill (GDS of
commit 742f314), was given to ``signoff run`` with the logic, timing, layout
and project groups (``--only logic,timing,layout,project``, 4 jobs, 33
minutes). The bench, coverage, mutants and gate simulation are run by CI, and
DRC and LVS were left out of this first run. The slice was taken from its
views in the same build, and the slice's own run was one made on the slice's
separate build, which differs in detail.

2 Results
=========

The figures of the run are listed below.

===========================  ================================================
Figure                       Value
===========================  ================================================
setup slack, func            +22.5 ps SS, +145.5 ps TT, +206.9 ps FF
hold slack, func             +15.2 ps SS, +7.9 ps TT, +0.9 ps FF
hold slack, shift            -58.9 ps SS, -50.0 ps TT, -44.3 ps FF
clock latency, skew, slew    527 ps, 26.9 ps, 36.4 ps
static IR drop               1.87% (11.8 mV), at the 84 VDD and 91 VSS bumps
power                        15.06 mW (the slices' own power not included)
wire length                  1.81 m, 0.54 m of it on M7
===========================  ================================================

Fourteen checks passed, among them clocks, grid, routing, power, ir, sdc,
constrained and exceptions. The failures and their fixes are listed below.

=============  ==========================================  ==================================================
Check          Finding                                     Fix
=============  ==========================================  ==================================================
slack          hold in shift mode from ``rst_n`` into the  ``rst_n`` held at 1 by case analysis in shift mode,
               synchronizer's first stage (-58.9 ps)       where the tester keeps it inactive
electrical     42 pins over the slew limit, one over the   slice outputs sized for 32 fF, the far row's load
               capacitance limit: ``u_slice_4/rsp_data``   across the near row
               ``[67]`` drives 29.4 fF (limit 23.0 fF)
electrical     ``axi_rvalid`` and ``scan_clk`` reach       input buffers added where missing and kept
               logic with no buffer                        against later repair
structure      56 lockup latches, 51 constant outputs and  listed with their reasons (AXI fields held fixed,
               25 unread inputs not listed                 reserved record bits, unused ID and response bits)
crossings      the shift-mode entry for ``rst_n``          entry removed, because shift mode is not searched
               matched nothing
equiv, rtl     48 slice scan inputs differ from the RTL    slice scan inputs listed among the rewired ports
levels         no run of the slice judged this GDS         open: needs the slice's own run in the same build
goals, record  no bench figures and no ``--record`` row    open: need a full run
=============  ==========================================  ==================================================

3 Second run
============

The layout was rebuilt with these fixes (commit 5f5441e, slice outputs sized
for 32 fF) and run again with the same groups. Structure, crossings, slack
(36 of 36 items, every mode and corner), clocks, grid, routing and placement
passed. Two findings remained:

* electrical: 42 pins over the slew limit at SS, the worst at
  ``load_slew38413/A`` (383 ps against 320 ps), at the end of 181 um of wire
  from ``u_slice_4/scan_out[5]``. The slice's outputs are now held to a
  150 ps transition (commit 04e4226), which was not yet run at the top;
* equiv and rtl: the slices' scan inputs cannot be listed as rewired ports
  in ``[[inserted]]``, which takes only the level's own ports. This stands in
  ``signoff/pending`` as a tool limit, with the project's equivalence check
  of the routed top in its place.

Power and IR stopped because the slice's own run of the same build had not
written its report yet.

4 Not checked
=============

DRC, LVS, the bench, coverage, mutants and gate simulation were not part of
this run. The IR drop and power leave out the slices' own power, which comes
from the slice's own run once the levels check finds it.
