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
``rae``                decode of a taken response's status from ``rsp_valid``,
                       ``rsp_ready`` and ``rsp_data[7:4]``; ``response_idle``
                       from the merger and the counts to the dispatcher
``rae_merge``          output ``empty``: no response in any input, output or
                       skid register
``rae_dispatch``       0x18 is a known offset; the barrier also waits for
                       ``response_idle``
``rae_config``         two count registers of the taken responses, the
                       clock gate of the counters, the read of 0x18 and its
                       clear
``rae_error_counter``  new: a saturating 16-bit count as two bytes with
                       registered all-ones flags
=====================  ======================================================

The patched top has 38 more flip-flops and one more clock gate than the
released one (14,122 flops and 38 gates in synthesis, against 14,084 and
37). The registers whose next state changes are those of the dispatcher's
head, skid and ready (the barrier), the settle count, the configuration
registers (through the access), and the own stream of the merger (the value
of 0x18 and the status of its response).

3 Timing at the response port
=============================

``rsp_ready`` has the response port's input budget of 365 ps. The merger
already uses it in the same cycle for its output register. The new logic
takes it through one AND gate with the registered ``rsp_valid`` and a decode
of four registered status bits into one flip-flop per field, so that no
adder sits behind the port. Each counter is a register-to-register path
through an 8-bit increment, because the upper byte steps on the registered
all-ones flag of the lower byte. A count therefore lands one edge after the
response is taken, and the barrier waits for that edge as well.

4 Scan and clock gating
=======================

The two count registers run on the ungated core clock. The 36 counter flops
sit behind one new clock gate, enabled by the reset, a clear or a count, with
``scan_en`` as its test enable like every other gate. The gate is sized
ICGx4 in SLVT, as the released tree sized its widest gates, because it
drives its 36 flops without a tree below it. Its clock pin and the two count
registers are new sinks of the released tree, on leaf nets beside them.

All 38 new flops are scan flops. They are appended to chain 0 of the top, in
name order, between the chain's last released element and the output buffer
of ``scan_out[0]``. Chain 0 is one of the four chains whose top segment holds
1,760 flops, so it grows to 1,798 and stays within one flop of 1,761 plus 38.
The new flops shift on the same clock as their neighbours in the chain, so no
lockup latch is needed.

5 Procedure
===========

The ECO runs as one make target after the base build, in these steps:

1. Rebuild the released layouts from the frozen scripts and compare their
   final DEFs with the sums of release 1.1 (``eco/released_def.sha256``).
2. Apply the patches to the copy and synthesize the patched top with the
   release's synthesis script. That netlist is the ECO's synthesized netlist.
3. Write the released top's netlist and build the patched netlist in its
   terms (``scripts/eco_netlist.py``): registers keep the released scan flop
   kinds, scan inputs, lockup latches and chain ends; the new flops become
   scan flops at the end of chain 0; gates of the patched synthesis are
   renamed, so that only registers, blocks and ports pair by name.
4. On the released database, lock every released cell, take the fill out,
   bring in the patched netlist (the layout tool pairs registers by name,
   copies the fan-in cones whose signals change and removes the gates that
   no longer serve), size the new clock gate, place the new cells in the
   free sites near their loads and drivers, route the changed nets, and
   repair timing on the new cells alone (``flow/eco_functional.tcl``).
5. Put the fill back, check antennas, write the DEF and merge the GDS.
6. Time the ECO layout on the sign-off's extraction, corner by corner, and
   compare that slack with the sign-off's at the 2,000 worst endpoints.

6 Frozen layout and goals
=========================

The ECO's sign-off configuration (``signoff/rae_eco.toml``) includes the
locked limits of the top unchanged. Its ``[frozen]`` table starts at the
released top's final DEF and keeps ports, pins, pin order, outline,
placement and clock tree. The exceptions are the released gates that the
change leaves without loads, which are removed, and the new flops and clock
gate, which are new sinks of the tree.

The goals are derived below from the patched synthesis, before the ECO is run.

=================  ======  ==============================================
Goal               Bound   Derivation
=================  ======  ==============================================
cells moved        0       every released cell is locked
cells added        600     39 registers and gates, about 200 cone gates of
                           the patched synthesis, repair of up to one cell
                           for each of them, and margin
nets rerouted      2,000   about 500 nets whose pins change (two to three
                           for each new cell), and the neighbours that the
                           router moves to make way, up to three for each
=================  ======  ==============================================

Stage margins judge the flow before routing, which the ECO does not rerun.
The margin check is therefore not run on the ECO layout, and the released
layout's figures stand for those stages.
