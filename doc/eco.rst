.. ===========================================================================
.. eco.rst : Putney-RAE functional ECO of release 1.2
.. ===========================================================================

==============================
Putney-RAE Functional ECO 1.2
==============================

1 Change
========

Release 1.2 adds register ERROR_COUNT at offset 0x18 to the top level, as
revision 1.2 of the interface specification defines it (sections 5 and 5.1).
Its two 16-bit fields count the responses with status REPLAY_MISS and
MEMORY_ERROR that are taken on the response port, and a CONFIG_WRITE to 0x18
clears them. The slice, its layout and its views stay those of release 1.1.

The change is made as an ECO on the released top. The RTL, testbench and
scripts of release 1.1 stay as they are, so that make rebuilds its layouts
byte for byte. The changes to the RTL, the testbench and the reference model
are patches in ``eco/`` that make applies to a copy under ``build/eco/``.

2 RTL change
============

The modules that change and what changes in each are listed below.

=====================  ======================================================
Module                 Change
=====================  ======================================================
``rae_pkg``            offset ``CFG_ERROR_COUNT`` (0x18)
``rae``                decode of a taken response from the merger's registered
                       valid (``u_merge.out_valid_q``), ``rsp_ready`` and the
                       status bits of ``rsp_data``; a register of the merger's
                       and the counts' idle state to the dispatcher
``rae_merge``          output ``empty``: no response in any input, output or
                       skid register
``rae_dispatch``       0x18 is a known offset; the barrier also waits for
                       the registered idle state
``rae_config``         a register of each taken status, a register of the
                       clear, the two counters, and the read of 0x18 (zero
                       for a write and while a clear is pending)
``rae_error_counter``  new: a saturating 16-bit count as two bytes with
                       registered all-ones flags, each flag loaded from its
                       byte's next value and cleared by a clear or a reset
=====================  ======================================================

The patched top has 40 more flip-flops than the released one (14,124 in
synthesis, against 14,084) and the same 37 clock gates: two count registers,
the clear, the idle state, and 18 for each counter. The
registers whose next state changes are those of the dispatcher's head, skid
and ready (the barrier), the settle count, the configuration registers
(through the access), and the own stream of the merger (the value of 0x18
and the status of its response). Four released clock gates get new enables:
the dispatcher's head and skid gates and the merger's own-stream head and
skid gates, since each enable reads the access. They keep their cells and
places, and only their enable cones change.

3 Timing
========

``rsp_ready`` has the response port's input budget of 365 ps. The merger
already uses it in the same cycle for its output register. The new logic
takes it through one AND gate with the merger's registered valid and a decode
of four registered status bits into one flip-flop per field, so no adder sits
behind the port. Each counter is a register-to-register path through an
8-bit increment, because the upper byte steps on the registered all-ones flag
of the lower byte. A count therefore lands one edge after the response is
taken, and the barrier waits for that edge as well.

The barrier reads the merger's and the counts' idle state from a register, so
the merger's state adds no logic to the access path, and the clear reaches
the counters from a register. A response that enters the merger behind the
registered idle state can only be a REQUEST_ERROR or a configuration
response, which are not counted. A read of 0x18 in the cycle after a clear,
while the registered clear is pending, returns zero.

4 Scan and clock gating
=======================

The 40 new flops run on the ungated core clock, with enables in their data
paths, and are new sinks of the released tree on the leaf nets beside them.
A first layout put the 36 counter flops behind one new clock gate (ICGx4),
whose branch had no tree below it: the sign-off read 115.7 ps of clock slew
at TT against 60 ps, and the branch's clock arrived 72 ps after the mean of
the port registers at SS, against 45 ps. A new gate would need its own
subtree and a tap of the released tree balanced to it, which a routed tree
does not offer. Ungated, the flops take the leaf nets' balanced latency, and
they cost well under 0.1% of the unit's power.

All 40 new flops are scan flops, appended in name order to chain 0 of the top,
between the chain's last released element and the output buffer of
``scan_out[0]``. The ECO's brief asks for one chain, and chain 0 is the
shortest: its whole length grows from 13,034 to 13,074 flops against 13,041
for the longest other chain, so a scan load takes 33 more cycles. The new
flops shift on the same clock as their neighbours, so no lockup latch is
needed.

5 Procedure
===========

``make eco-release`` runs the ECO from a clean checkout in these steps:

1. Build the slice and the top from the frozen scripts and compare the final
   DEFs with the sums of release 1.1 (``eco/released_def.sha256``).
2. Apply the patches to the copy and synthesize the patched top with the
   release's synthesis script. That netlist is the ECO's synthesized netlist.
3. Write the released top's netlist and build the patched netlist in its
   terms (``scripts/eco_netlist.py``): registers, clock gates and lockup
   latches keep their released cells, scan inputs and chain ends; the new
   flops become scan flops at the end of chain 0; gates of the patched
   synthesis are renamed, so that only registers, gates of the clock and
   blocks pair by name.
4. On the released database, lock every released cell, take the fill out,
   bring in the patched netlist (the layout tool pairs registers by name,
   copies the fan-in cones whose signals change and removes the gates that
   no longer serve), keep input ports behind their released buffers,
   repair the new cones' setup on placement estimates, place the new cells
   in the free sites near their loads and drivers, route the changed nets, and
   repair timing on the extracted wires (``flow/eco_functional.tcl``).
   Every repair holds the released cells and the released nets whose pins
   the edit left alone, so it sizes and buffers only the new logic. Put
   the fill back, check antennas, write the DEF and merge the GDS.
5. Sign off the slice, then the ECO top (``signoff/rae_eco.toml``), whose
   checks include the bench on the patched RTL and netlist, mutants drawn on
   the patched copy, equivalence with the patched synthesis and RTL, timing in
   both modes at every corner, and the frozen layout.
6. Run the own checks on the ECO layout: scan shift through all eight
   chains, the four-state reset check on the patched sources, flat timing with
   the released slice, the SLVT share, per-layer RC at both levels, and the IR
   spread and split.
7. Time the ECO layout on the sign-off's own SPEF of each corner
   (``flow/eco_timing.tcl``) and hold its setup slack to the sign-off's at the
   2,000 worst endpoints with the stage margin check's bound (15 ps for 95%),
   with a margin of zero.
8. Run ``signoff run --release`` on the ECO's configuration, and build the
   hand-off views of the ECO top (``make handoff-eco``).

The slice's sign-off runs after the layouts are built and before the own
checks start, so that its CPU-limited proofs run without other jobs on the
machine.

6 Frozen layout and goals
=========================

The ECO's sign-off configuration (``signoff/rae_eco.toml``) includes the
locked limits of the top unchanged. Its ``[frozen]`` table starts at the
released top's final DEF and keeps ports, pins, pin order, outline,
placement and clock tree. The exceptions are the released gates that the
change leaves without loads, which are removed, and the new flops, which are
new sinks of the tree.

The goals are derived below from one count of new cells, before the ECO is
run. The patched synthesis brings about 240 new cells: 40 registers and about
200 gates of the changed cones.

=================  ======  ==============================================
Goal               Bound   Derivation
=================  ======  ==============================================
cells moved        0       every released cell is locked
cells added        500     240 new cells, repair of up to one cell for
                           each of them, and margin
nets rerouted      2,500   two nets with changed pins for each added cell
                           (1,000), and up to one and a half neighbours for
                           each that the router moves to make way in the
                           crowded spine
=================  ======  ==============================================

Stage margins judge the flow before routing, which the ECO does not rerun.
The margin check is therefore not run on the ECO layout, and the released
layout's figures stand for those stages. Step 7 holds the ECO stage's own
timing to the sign-off instead.

7 Results
=========

The ECO of run 025 met its goals and its frozen layout, as listed below.
Run 025 gives every other figure.

=================  ======  ===========================================
Goal               Bound   Run 025
=================  ======  ===========================================
cells moved        0       0, and no released cell resized
cells added        500     363 (40 flops, 31 buffers, 292 gates); 68
                           released gates removed
nets rerouted      2,500   1,600, of which 511 have changed pins
=================  ======  ===========================================

