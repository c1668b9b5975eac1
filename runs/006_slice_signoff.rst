.. ============================================================================
.. 006_slice_signoff.rst : sign-off of the routed slice
.. ============================================================================

================================
Run 006: sign-off of the slice
================================

1 Runs
======

Sign-off was run on the finished slice of run 005 in both modes (func and
shift) at SS, TT and FF, from its DEF and GDS, with a copy of
``signoff/rae_slice.toml`` that names the build's files. Four runs decided
something:

=====  ==========================  ==============================================
Run    Layout                      Checks
=====  ==========================  ==============================================
A      flow of commit 86419c0      all, first pass (the fill fix alone)
B      flow of commit cada8c1      all but the constraint audit, which was cut
C      as B, output load 32 fF     all, with ``--record``
D      as C, rebuilt for 32 fF     timing, electrical, layout and both decks
=====  ==========================  ==============================================

Between B and C the slice's constraints raised the load on every output from
4 to 32 fF. Run C timed the layout of B against them, and the layout was then
built again for run D.

2 Cause and fix
===============

Run A failed on hold at FF and TT, on 183 unbuffered ports and on the
structure check:

::

    fail hold/func/FF: -0.015246 ns (at least 0), u_pipe.w_qpn[11]$_DFF_P_/QN to u_replay.u_macro/wd_in[11]; 286 of 31012 endpoints miss
    fail port_buffers: 183 ports meet logic with no buffer or pad between: cfg_flush, cfg_replay_enable, fill_data[102], ...
    fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": req_data[0], req_data[10], ...

The flow fixes are in run 005 (both corners in every repair stage, port
buffers, the routed repair stage). The 17 unread request bits and the 8
reserved response bits are listed under ``[[allow]]`` with their reason.

The constraint audit (sdc, exceptions, clocks, constrained) walks every port
twice and ran past its 60-minute time-out in run A. The configuration now sets
``patience = 6``.

Run C showed three output buffers over their slew and capacitance limits
under the new 32 fF load:

::

    fail slew/func/SS: 3 pins over; worst output9353/Y 0.5879 ns (at most 0.32)
    fail capacitance/func/SS: 3 pins over; worst output9353/Y 32.17 fF (at most 23.04)

The rebuilt layout of run D repairs them, and its electrical check passes.

3 Results
=========

The sign-off figures of both layouts are below (timing in ps, worst of both
modes).

==========================  ================  ================
Figure                      Run B (4 fF)      Run D (32 fF)
==========================  ================  ================
Setup slack, SS             +55.7             +51.4
Hold slack, SS              +9.7              +5.7
Hold slack, TT              +7.0              +6.0
Hold slack, FF              +6.4              +1.5
Electrical                  pass              pass
Placement, grid, routing    pass              pass
DRC, LVS                    pass              pass
Router violations           0                 0
Placed cells                59,532            57,503
Cell area                   9,246 um2         9,127 um2
Utilization                 65.7%             65.3%
Wire length                 465,071 um        464,616 um
Power at SS                 36.3 mW           not run
IR drop                     0.43% (2.7 mV)    not run
==========================  ================  ================

Power and drop are read over the slice's own M6 pins, with each SRAM at
1.5 mW, so they are estimates. The SRAM paths rest on typical-only views,
derated by 10%.

4 Not checked
=============

No run gave a verdict on every check of one layout. The constraint audit
(sdc, exceptions, clocks, constrained) was never judged: run A passed its
time-out, run B was cut to free the machine, and in run C the machine's
out-of-memory killer ended the sign-off process at 20:58 UTC, after the audit
had written its tables but before they were read. The same end left mutants
and record unjudged in run C. Run D left out the function, logic, power and
audit groups, which do not depend on the rebuild beyond the port buffers.

Run B's mutants check failed only on the pending row ``rae*:mutants:all``,
under which nothing fails at the slice (28 of 30 caught, 93.3%). That row
covers the top as well.

In run D the routed repair found hold met by its own extraction (+3.6 ps at
FF) and changed nothing, and sign-off reads +1.5 ps there. The SRAM clock
buffers were pushed by legalization to the row above the macros, so the SRAM
clock pins are 6 to 36 ps later than the register mean at SS (63.5 ps of
slew at ``u_data_1.u_macro/clk``). Both leave little margin and are the
first things to improve.

A short excerpt of the reports is kept in ``runs/reports/rae_slice_signoff.txt``.
