.. ============================================================================
.. 002_rtl_timing.rst : long paths removed from the RTL
.. ============================================================================

==================================
Run 002: RTL timing at IOT_DEPTH 6
==================================

1 Purpose
=========

The first synthesis at ``IOT_DEPTH`` 6 missed the 909 ps clock by 165 ps in
the slice and by 219 ps at the top, by ideal clocks before repair. The long
paths were shortened in the RTL, with no change to the hit latency (11 cycles
at the top) and none to the behaviour that the interface specification
defines.

2 Causes and fixes
==================

The slice's worst paths all started at ``wr_ready``, which arrives 320 ps
into the cycle. The write queue decided a merge only after it knew whether the
last queued write left for the port register, so ``wr_ready`` reached the
tracker's line counters and index queue. A write now merges into the last
queued write of the same word also when that write leaves in the same cycle,
and the port register takes the merged value. The compare uses a register
that holds the address of the last queued write.

::

    Endpoint u_miss.u_tracker.u_index.count[7]$_SDFF_PP0_/D, slack -164.6924, from wr_ready

The remaining slice paths, and their fixes, are listed below.

==================================================  ==================================================
Path                                                Fix
==================================================  ==================================================
input queue count, bypass select (fanout 94),       the input register holds the oldest request and
line CAM, chain records                             feeds the CAM directly, the queue stands behind it
tracker index queue head (144:1), line counters     the count of the answered line drops one cycle
                                                    after the write response
tracker push, line counters                         both counts formed ahead of the late push
tracker first error line (32:1 by index)            one-hot select of the line address
chain select (fanout 128), line and word select,    line source, chain, word and forwarding selects
adder                                               registered one-hot at X entry, one copy per word
hit set decode, victim, 256 valid and 192 LRU bits  one-hot set register, update applied one cycle
                                                    later, pending LRU touch bypassed to the read
invalidation state decode, CAM input select         ``hold`` is a register of its own
==================================================  ==================================================

At the top the worst paths started at ``axi_arready`` (455 ps into the
cycle), which enabled all 71 bits of the read address register through one
gate. The register is now loaded in eight groups, each with its own copy of
the valid register. The invalidation line register follows the pins while no
invalidation is in progress, and the slice index of an invalidation is
registered before the slice is selected, which adds one cycle to the
invalidation handshake.

3 Results
=========

The figures below come from the synthesis script ``tools/synth.tcl`` with the
words ``rae_slice rtl/rae_slice.f build/rtl_timing/slice`` and
``rae rtl/rae.f build/rtl_timing/top``. Before is commit fd8eb8e, after is
fd8eb8e with the working-tree changes to ``rtl/`` listed in section 2. Slack
is by ideal clocks and fan-out wire load before repair. The layout estimate
is the synthesis figure that counts wires, the clock tree and the buffers that
layout will add.

==========  =======  ======  ======  ==========  ===============  ============  ===================
Level       Run      Cells   Flops   Cell area   Worst slack      TNS (ps)      Layout estimate
                                     (um2)       (ps)                           (ps to spare)
==========  =======  ======  ======  ==========  ===============  ============  ===================
rae_slice   before   48,607  14,728  7,138       -164.7           -116,426      +2
rae_slice   after    48,251  15,039  7,177       -46.8            -4,443        0
rae         before   35,691  14,071  5,514       -219.0           -25,154       +3
rae         after    35,752  14,084  5,519       -133.6           -44,738       +4
==========  =======  ======  ======  ==========  ===============  ============  ===================

The worst remaining endpoints are these::

    Endpoint rsp_record_q[56]$_DFF_P_/D, slack -46.7649          (slice)
    Endpoint u_axi.w_skid_q[0]$_DFFE_PP_/D, slack -133.6111      (top)

4 Open items
============

The target of +50 ps by ideal clocks was met at neither level. The layout
estimate stays near zero because synthesis sizes every path to the clock and
no further, so it does not show margin.

In the slice the response register is reached from the replay SRAM output
through the QPN and PSN compare, whose match selects 68 bits of the record
(-47 ps). A stage there would take the spare latency cycle.

At the top the write address and W skid registers are still enabled by
``axi_awready`` and ``axi_wready`` through single gates with a fanout of 67 to
90. The W skid register went from +31 ps to -134 ps between two runs with
its logic unchanged, because those nets are left to layout and sized small.
A grouped version like that of the read address was tried, gave -265 ps in
its run and was removed. The column registers of the read and write merge
(-62 ps) and the dispatcher's outstanding counters behind the slice hash
(-45 to -50 ps) are unchanged. No reset path of the top is among the worst
300 endpoints.

5 Checks
========

Verilator lint (``-Wall``) is clean on the slice. The top keeps the eight
unused-signal warnings that it had before. Both levels parse in Yosys
``read_slang``. The slice smoke bench passed four seeds in the simulator
with no error and a slice hit latency of 8 cycles, the same as before. It now
sees about 3% fewer host writes, from the wider merge. The top testbench,
built with Verilator, passed the latency (11 cycles), chains, misses,
invalidate, backpressure and workload (1,099 M requests per second) tests.
The replay, errors, config, reset and random tests fail with the same kinds
of error before and after, all of them a configuration barrier that the
testbench sees passed early. Only their counts move with timing. No placement
was run.
