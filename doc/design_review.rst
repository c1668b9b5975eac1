.. ===========================================================================
.. design_review.rst : Putney-RAE design review findings
.. ===========================================================================

=========================
Putney-RAE Design Review
=========================

1 Findings
==========

The architecture was reviewed before any design work by reviewers who had only
the requirements and the architecture. They worked concrete cases through it
and recomputed its budgets, and they reported only faults that they could
show, each with its failing case (R1 to R13). A second reading of the
architecture against the requirements gave six more cases (S1 to S6). A review
of the frozen RTL gave R14, on the reset of the AXI master. Every fix below is
now part of the specification or the interface specification.

Each entry names the testbench run (by its plusarg), protocol model or flow
run that covers it. Results are recorded in runs/.

The findings and their fixes are listed below.

====  ========================================  ========  ========================================  ==============================
ID    Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
R1    Two misses in one set install from stale  high      An install passes through the tag stage,  pipeline model, +test=misses
      copies of the tag row, because the tag              reads the row again, chooses its victim   (several misses per set, fills
      macro has no write mask. X and Y both               and writes the whole row. Only one        returned in reverse order)
      read {P,Q,R,S} of set 9, X writes                   install per set is in the pipeline, and
      {X,Q,R,S} and Y then writes {P,Y,R,S},              a lookup behind it takes the new row by
      so way 0 shows tag P over X's data.                 bypass or waits one cycle.

R2    A fill chooses as victim the way that a   high      Ways held by an active chain or by a      pipeline model, +test=misses
      lookup in flight is about to use. Head B            lookup in the tag or hit stage are left   (fills onto sets under hits)
      reads tag Z in way 2 at edge 3, and a               out of the victim choice. A fill whose
      fill for the same set takes way 2 before            set has every way held stays in its line
      B learns its way at edge 4.                         buffer.

R3    A duplicate heading a chain on an         high      A duplicate passes its predecessor's      message model, +test=replay
      uncached line leaves its successor                  line on unchanged and never issues a      (retransmitted PSN runs after
      without a line. After a go-back-N                   line read. If it holds no line, its       eviction)
      retransmission, duplicate PSN 0x1000 and            successor becomes a chain head and looks
      new PSN 0x1001 meet on an evicted                   up the tag itself.
      counter, and the new operation runs on a
      stale buffer or waits forever. A
      duplicate inside a chain also passed its
      replay value on as the line (101 fell to
      51).

R4    A duplicate directly behind its original  medium    Every operation makes its one replay      pipeline model, +test=replay
      reads the replay table before the                   access in the write-back stage, so the    (duplicate right behind its
      original's write and gets REPLAY_MISS.              original's write lands first. A bypass    original, hit and miss)
                                                          keyed on QPN and PSN was rejected, since
                                                          the pipeline model showed it answering
                                                          REPLAYED for an overwritten entry.

R5    A reset in mid-traffic leaves AXI         high      rst_n is also the interconnect's          +test=reset (memory model
      transactions open. A stale R beat for a             ARESETn, so no transaction outlives a     reset with the unit, at the
      reused ARID is taken as a new fill, an              reset. No port accepts a transfer while   minimum length, in mid-
      orphaned AW misaligns later W beats, and            the logic behind it is in reset.          traffic, access in the first
      a stale B pops the write tracker.                                                             cycle after)

R6    An invalidation that lands between a      high      An invalidation cancels the install of    message model,
      fill's arrival and its install is lost,             an arrived fill and discards the fill of  +test=invalidate
      and the install makes a stale line                  an outstanding read. Every later          (invalidations raced against
      valid.                                              operation on the line reads it again.     fills, installs and chains)

R7    The configuration barrier waited only     medium    The barrier waits until every slice is    +test=config (AWREADY held
      for responses. Write-throughs queued                idle, with its IOT, pending installs,     low, flush during a miss)
      behind a low AWREADY left with the new              write-through queue and tracker empty.
      AxPROT, and a pending install survived a
      flush.

R8    A linked successor and a hit on another   medium    A hit whose data read is issued owns the  pipeline model, +test=chains
      line claimed the same execute cycle.                next execute slot. The successor waits    (hot line mixed with hits on
                                                          and takes its line from the chain's line  other lines)
                                                          register, which every execution writes.

R9    A line read overtook a write-through      medium    The tracker covers each write from its    message model,
      still in the queue. After an eviction               entry into the queue until its B          +test=backpressure (eviction
      under AWREADY back-pressure, two fetch-             response, and a line read waits while     under AWREADY back-pressure)
      adds on one counter both returned 100.              the tracker holds a write to its line.

R10   The top grid could not reach the slices'  high      Vertical M7 strap pairs over each slice   sign-off grid, routing and ir
      M6 straps. M6 and M8 are both                       join the slice's M6 straps to the top's   checks of the top, and
      horizontal, so stacked vias would need              M8 mesh, taking about 210 of the 3,280    check-ir (runs/014, run 019)
      walls across M7 that cut the far-row                M7 tracks over a slice.
      nets.

R11   The slice cell area was below its own     medium    Slice cells about 8,900 um2 and core      make check-floorplan (start
      floor. 19,000 scan flip-flops take 6,926            about 28,200 um2 (210 by 134 um). Top     utilization, aspect ratio,
      um2, so 8,500 um2 of cells in a 27,500              about 660 by 340 um with a spine of at    spine), run 019
      um2 core is 63.5%, not 62%.                         least 54 um.

R12   The size target counts placed cells.      medium    IOT_DEPTH is set from the measured        first synthesis (runs/001):
      Hold buffers and the clock tree add                 count. Even at 6 the unit synthesizes     6 entries; placed cells of
      about 9,000 to 11,000 cells a slice, so             to 321,000 cells, so 6 is used and the    both levels in the sign-off
      IOT_DEPTH 16 lands near 340,000.                    planned size is corrected.                placement check, run 019

R13   The data-read-to-ALU cycle is about 940   medium    SLVT on the word select and adder, or a   sign-off slack of the slice
      ps in LVT against 882 ps.                           register after the word select that uses  at SS, and make check-slvt,
                                                          one spare latency cycle.                  run 019

S1    A request accepted one cycle before a     high      Each slice drives a registered idle       +test=config (request in
      configuration write is still in the                 output that covers its input register     transit at the barrier)
      spine or the slice input register when              and queue, and the top counts the
      the barrier looks at the slice. The                 requests sent to each slice until they
      write is applied and answered first, and            are answered. The barrier waits for
      the request then writes host memory                 both.
      under the new settings.

S2    An accepted invalidation had no defined   high      The top asserts inv_ready only after the  message model,
      order against later requests. A fetch-              target slice has applied the              +test=invalidate (request in
      add accepted five cycles after the                  invalidation, so every request accepted   the cycle after the handshake)
      handshake could reach the tags first,               after the handshake sees it.
      return 5 and write 6 over the host's
      100.

S3    Replay reads and writes collide on the    high      Every operation makes exactly one replay  pipeline model, +test=replay
      single-port replay SRAM when two                    access in one fixed stage, and every      (two operations and a
      operations and a duplicate execute in               response leaves the slice one cycle       duplicate back to back),
      consecutive cycles. The duplicate reads             later. Hit latency becomes 10 of the 12   +test=latency
      a wrong value, or a replay entry is                 cycles allowed.
      lost.

S4    The write tracker was not sized against   high      Host write latency up to 128 cycles, and  +test=workload (128-cycle
      host write latency. A 16-entry tracker              a tracker of 144 writes per slice, 128    write latency), +test=chains
      would hold the unit near 240 M/s with a             of which cover one write per cycle on a   (hot line), first synthesis
      400 ns write response, and a bench with             hot line. The throughput bench uses that  for the tracker's area
      a fast memory model would not show it.              latency.

S5    A flush that cleared the replay valid     medium    A flush clears the cache valid bits       +test=config (flush, then a
      bits would answer a later duplicate of              only. Replay valid bits are cleared only  duplicate of an earlier
      an executed operation with REPLAY_MISS,             by reset.                                 operation), +test=replay
      although host memory already holds its
      result.

S6    The top's IR analysis had no source for   medium    Each slice's own signed-off power, SRAMs  the slice's power report in
      the slices' current, so it could pass               and logic, is its load in the top's IR    the top's ir check, and the
      with only the top's own cells loading               analysis. Sign-off takes a hardened
      the mesh.                                           block's power from its own run by         slice's per-instance power in
                                                          default, and the top fails without that   check-ir, run 019
                                                          run.

R14   rst_n is also the interconnect's          high      The five AXI valid and ready outputs are  +test=reset (the five AXI
      ARESETn, but the valid and ready outputs            the AND of rst_n and their registers, so  outputs checked low while
      followed the synchronized core reset.               they fall with the pin. req_ready,        rst_n is low, after each clock
      After rst_n fell, ARVALID, AWVALID and              rsp_valid and inv_ready face blocks that  edge and after a fall in
      WVALID could stay high for 2 to 3                   rst_n does not reset, so each is the AND  mid-cycle, and req_ready,
      cycles, and req_ready and inv_ready                 of the synchronized reset and its         rsp_valid and inv_ready
      could take a transfer that the reset                register. It changes only after clk       checked low from the cycle in
      then dropped.                                       edges and is low while the logic behind   which the logic enters reset).
                                                          it is in reset. The registers still       The RTL before the fix fails
                                                          reset synchronously through the           it.
                                                          synchronizer, the pin's only register.
                                                          This changed the RTL after freeze.
====  ========================================  ========  ========================================  ==============================

2 Points left to the design
===========================

Two faults were shown only in part and were left to the design. The read and
write schedule of the data banks for hits on other lines, at one every two
cycles, belongs to the slice pipeline description. The request and response
pins on each slice's south edge follow the slice floorplan of the
specification, section 7.2, and the pin order of the interface specification,
section 12.

Later work that changes the architecture is reviewed in the same way, and its
findings are added to this table.

3 Findings from verification
============================

Coverage and the mutant check of sign-off showed the weaknesses below in the
testbench. Each mutant stands for a fault that the runs would not have seen.
None of them needed a change of the RTL, because the victim choice that no
run reached turned out to be reachable. The severity is that of the fault
that the mutant models. The cases are described in the Putney-RAE
Verification Plan, section 3.1.

The findings and the cases that now cover them are listed below.

====  ========================================  ========  ========================================  ==============================
ID    Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
V1    No run reached the last victim choice,    medium    Reachable: three hits with successors     +test=chains (install into a
      where the two least recent ways and the             and one install hold all four ways when   set with every way held), 4
      next choice are all held. An install                a second install of the set picks its     installs that find no way
      that finds every way held must wait in              victim. A directed case now does this,    free
      its line buffer.                                    so the logic stays.

V2    The tag slot arbiter's pointer bit 2      low       The table must serve waiting lookups and  +test=chains (stream turns,
      inverted, or its pointer never moving,              installs in turn. A stream of hits on 24  limit 40 cycles)
      lets later lookups pass a waiting one.              lines of one slice now bounds every wait
      A lookup waited 73 and 164 cycles                   by the slice's backlog.
      behind a stream of hits, against 29.

V3    The execute slot arbiter's pointer bit    low       None. The arbiter still serves every      open survivor (verification
      2 kept out of its update in slice 1                 ready operation within two turns, and     plan, section 8.2)
      gives entry 2 an extra turn after                   the order of operations on different
      entries 3 to 5.                                     lines is free. The longest wait in the
                                                          stream case rose from 29 to 30 cycles.

V4    The clock select stuck at the             high      The config run stops ``clk``, sets        +test=config (scan-mode
      functional clock leaves every register              ``scan_mode`` and resets the unit on      reset)
      without a clock in scan mode. No run                ``scan_clk`` at 5 ns; the top's design
      entered scan mode.                                  description states that period. Since
                                                          rst_n gates ``req_ready``, the case
                                                          wants it low just after the release.

V5    The write arbiter's last column kept      low       A freshly reset arbiter starts from       +test=config (write turn
      through reset changes which slice                   column 0. The config run makes the first  after reset)
      writes first when two columns meet right            two writes after a reset meet, with the
      after a reset.                                      last write before it from column 0.

V6    The pseudo-LRU bits of set 2 of slice 1   none      None. No output can show it, because the  open survivor (verification
      keep their value through reset.                     victim choice reads the pseudo-LRU bits   plan, section 8.2)
                                                          only when every way is valid, and the
                                                          four installs that fill a set after a
                                                          reset write all three bits first.

V7    The merger's far-row turn of column 0     medium    While every slice has answers queued,     +test=backpressure (merge
      frozen lets one slice of the column                 each must send one response in every      turns)
      drain its whole queue before the other.             six. The backpressure run now holds and
                                                          releases 48 answers of six slices.

V8    The set of chain record 4 in slice 3      high      The held-ways case puts a successor on    +test=chains (install into a
      cleared outside reset lets an install               record 4 whose row is written after the   set with every way held)
      take a way that a busy chain still                  other install's line, and reads every
      writes, and the chain's next write                  word back.
      corrupts the new line.
====  ========================================  ========  ========================================  ==============================

4 Findings from closure
=======================

The closure work on the layouts of run 013 showed the faults below in the
flow, the constraints and the project's own checks. Each was fixed at its
cause where the flow allows, and the layouts of run 019 carry the fixes.

The findings and the runs that cover them are listed below.

====  ========================================  ========  ========================================  ==============================
ID    Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
C1    The top's drop analysis loads each        high      The grid above M6 was derived from the    runs/014; sign-off ir of the
      slice's whole current at its centre,                currents (three 2.0 um M9 straps a rail   top and check-ir (slices
      and the grid above M6 was too thin for              under each bump, 2.0 um M8 every 10 um,   spread over their straps),
      58 mA a slice (6.6% against 2.0%).                  M7 at one eleventh of the slice pitch).   run 019

C2    The per-layer C fit over nets traded M2   medium    Each layer's C comes from its extracted   runs/015; make check-rc, run
      against M3 by up to 8% between layouts.             segments; placement prices wires by       019 (pre-route share open)
                                                          direction.

C3    Hold repair picked any buffer, 1,386      low       Hold repair takes only the hold list,     runs/018; the hold repair
      BUFx3 and BUFx4 and nine SLVT cells in              with every other buffer barred while it   lines of the stage logs, run
      the slice.                                          runs; the delay cells are barred          019
                                                          elsewhere.

C4    3,411 of the slice's 4,515 hold buffers   medium    The slice's chains are ordered again by   runs/016; make scan-check,
      sat on shift paths between flops of                 clock-tree leaf after the tree.           run 019
      different clock-tree branches.

C5    The routed repair's own extraction reads  high      The top's slew margin is 25%, its far     runs/018; sign-off slack and
      long far-row wires faster than sign-off             row's input nets keep to M4 to M7, and    electrical of the top, run
      (281 against 344 ps of slew, 36.6                   its routed repair keeps 40 ps of setup    019
      against -8.4 ps of setup).                          in hand.

C6    The stage estimates are optimistic by     medium    None in the release flow. Run 017 found   runs/017; make check-margins,
      up to 309 ps at the top's inputs (hold              the causes and margins that passed on     run 019 (open)
      cells and derates that placement cannot             trial builds, after the layouts of run
      see).                                               019 were fixed.

C7    A rebuilt GDS differed from the judged    low       The GDS is written without time stamps.   two merges of one layout gave
      one in its header time stamps.                                                                identical files (commit
                                                                                                    4082466)

C8    The floorplan check stopped at the        low       The chain walk follows the kit's clock    make check-floorplan, run 019
      kit's clock inverters, which repair had             inverters too.
      put on three scan_out paths.

C9    The model check compared the reset's      low       Paths from an input port to an output     make check-model, run 019
      unclocked port-to-port paths with a                 port are compared apart, without
      clock reference offset.                             offsets.
====  ========================================  ========  ========================================  ==============================

5 Findings of release 1.1
=========================

The work on the layouts of release 1.0 and on those of run 023 showed the
faults below. Each was fixed at its cause where the flow allows: the layouts
of run 023 carry the fixes of D1 to D10, and those of run 024 carry all of
them.

The findings and the runs that cover them are listed below.

====  ========================================  ========  ========================================  ==============================
ID    Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
D1    The README and release notes called       low       The status follows the specification:     README and release notes, run
      release 1.0 signed off while two own                signed off only when sign-off passes at   023
      checks failed on its layouts.                       every level and every own check passes.

D2    Hold repair left the top's inputs 34.6    medium    The clock tree stage trims hold cells     runs/020; sign-off hold of
      ps above their 5 ps margin at FF in the             after repair: each is removed where the   both levels, run 023
      median, because it picks cells for SS               margin holds without it, else given the
      and keeps its own wire allowance.                   smallest hold-list master that keeps it.

D3    The stage margins that passed on trial    medium    The pre-tree allowances, repair moves     runs/020; make check-margins,
      builds were not in the release flow.                and margins (top 170, 144, 58 ps; slice   run 023
                                                          60, 46, 0 ps) are in the flow, measured
                                                          on builds of it.

D4    The routed repair's extraction spreads a  high      No extraction option closes the gap. The  runs/021; sign-off slack and
      wire's coupling along it, and sign-off's            margins (37 ps setup, 37% slew) come      electrical of the top, run 023
      hangs it on the far node, so long far-              from the measured difference, and the
      row wires read up to 48% faster in the              eco stage reads its extraction back
      repair. The eco stage's reports were                before reporting.
      timed with no wires.

D5    The layer table came from layouts of an   medium    Both tables were refitted on layouts of   runs/022; make check-rc, run
      earlier flow (slice M6 C -5.6%).                    the release flow. Successive fits still   023 (fit-to-fit spread open)
                                                          move 2 to 4.6% on some layers with each
                                                          layout's packing.

D6    The top's global-route estimate scaled    medium    A hook sets the factor to one after       runs/022; make check-rc, run
      the fitted coupling again by gcell                  global routing, for the estimate only;    023
      crowding (+24% in the median).                      the router's own route is unchanged.

D7    Clock nets read 22 to 29% high after      low       None. The estimates price the tree's      runs/022 (open in the pre-
      global routing.                                     nets by layer and ignore a clock wire     route share)
                                                          value, and the tree's wider spacing
                                                          lowers real capacitance.

D8    The hand-off SDC sourced the sign-off     medium    make handoff writes an SDC per mode and   make handoff, run 023
      command's helper for its reference pins.            corner with the reference register
                                                          written out, and check-handoff-sdc times
                                                          the layout with both SDCs.

D9    The model check compared paths of least   low       Each group's layout path is the one with  make check-model, run 023
      raw slack, so the model (without                    the least slack once the credit is taken
      reconvergence credit) met another                   off.
      endpoint than the layout.

D10   The execute slot arbiter's pointer-bit    low       An own check binds a grant-order checker  make arbiter-order and
      mutant survives the sign-off draw,                  into every arbiter and fails on that      arbiter-order-bad in CI
      because the bench cannot look inside the            mutant.
      design.

D11   The layer tables of run 023 came from     medium    Both tables were refitted on the          runs/024; make check-rc, run
      the layouts of run 022, built without               layouts of run 023. The next two builds   024
      the stage margins and hold trimming, so             read every layer within 1.2% of the new
      the top's M5 C read 7.8% low on the                 fit.
      signing layouts.

D12   The top's stages after the floorplan      medium    Every stage of the top holds the slice's  runs/024 (build T1 reran every
      kept their databases when only the                  abstract and its three timing views       stage on the new views)
      slice's timing views changed, since the             among its inputs.
      floorplan alone held them among its
      inputs and its database came out the
      same.

D13   On the refitted tables the slice's        medium    The slice's placement margin rose from    runs/024; make check-margins,
      placement margin and the top's global-              60 to 80 ps and the top's global-route    run 024
      route margin held 94.95% of the                     margin from 58 to 66 ps, from the
      endpoints within 15 ps, against 95%.                measured 95th percentiles.
====  ========================================  ========  ========================================  ==============================

6 Findings of release 1.2
=========================

The plan of the functional ECO (the ECO document and revision 1.2 of the
interface specification) was reviewed before the RTL patch by a reviewer who
had no part in it and had only the requirements, the plan and the released
RTL. The reviewer worked the barrier, clear against count, saturation, reset
in mid-count, the response port's budget and scan and clock gating through
it (E1 to E9). The testbench, written from the specification, and the first
ECO layouts gave V1 to V4.

The findings and the runs that cover them are listed below.

====  ========================================  ========  ========================================  ==============================
ID    Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
E1    Four released clock gates (dispatcher     medium    The patched netlist keeps every released  sign-off equiv and frozen
      head and skid, merger own stream) read              gate's name and cell, so the gates pair   clock_tree of the ECO, run 025
      the access in their enables. A count                by name and only their enable cones
      pending at T+1 holds the access in 1.2              change. The plan lists them.
      but not in 1.1, so 120 own-stream bits
      load differently.

E2    The plan stopped at a slack comparison:   medium    eco-release runs sign-off of the slice    run 025
      no sign-off run, own checks, proof of               and the ECO top, every own check on the
      the patched netlist, hand-off or RC                 ECO layout, and the release run; the
      check on the ECO layout.                            hand-off gains the ECO top.

E3    No test plan for the register;            medium    The testbench's error_count run covers    +test=error_count, run 025
      saturation needs 65,535 counted                     each count, saturation of each field,
      responses a field inside the bench's                clears, back-pressure, reset in mid-
      40 s.                                               count and the first access after reset
                                                          (verification plan).

E4    The ECO stage's slack comparison had no   medium    The ECO layout is timed on the ECO        make eco-timing, run 025
      bound, and with run 024's SPEF the                  sign-off's own SPEF of each corner, and
      changed nets had no parasitics.                     held to the margin check's bound with a
                                                          margin of zero.

E5    All new flops on chain 0 make it the      low       None: the ECO's brief asks for one        scan shift of the ECO, run 025
      longest chain (13,074 against 13,041).              chain. A scan load takes 33 more cycles.

E6    A count and a clear can never meet at     low       Section 5.1 says so and marks the RTL's   sign-off mutants of the ECO,
      the ports, yet the specification gave               outcome as informative; mutants there     run 025
      an outcome as if they could.                        are counted against the bar's allowance.

E7    The plan named the pin rsp_valid, which   low       The count reads the merger's registered   sign-off crossings of the ECO,
      carries rst_n into a register without a             valid; section 5.1 says what a reset      run 025; +test=error_count
      synchronizer.                                       clears.                                   (reset in mid-count)

E8    The goals' bounds came from different     low       Both bounds are derived from one count    sign-off goals of the ECO, run
      cell counts.                                        of new cells.                             025

E9    From 1.2 every earlier response must be   low       Section 5 states that the transport must  integration notes
      taken before an access, so a transport              take responses without waiting for
      whose rsp_ready waits for req_ready                 req_ready.
      deadlocks.

V1    A CONFIG_WRITE to 0x18 was answered with  high      The read gives zero for a write to 0x18   +test=error_count
      the counts before the clear, where the              and while a registered clear is pending.
      specification gives the value after it.

V2    The access path gained the merger's       medium    The idle state and the clear are          ECO stage and sign-off timing,
      empty detect and the clear fanned out               registered; the barrier waits one cycle   run 025
      to 36 counter flops (-272 to -820 ps at             more.
      SS on the first ECO layouts).

V3    A 16-bit increment with its saturation    medium    Each counter is two bytes with            ECO stage and sign-off timing,
      detect took about 20 gates (-605 ps at              registered all-ones flags, and the        run 025
      SS with the new gate's clock at 481 ps              count registers cut the path from the
      slew on an ICGx1).                                  port.

V4    The counters' new clock gate, sized       medium    The new flops run ungated on the leaf     sign-off clocks of the ECO,
      ICGx4, drove 36 flops with no tree:                 nets beside them, with enables in their   run 025
      115.7 ps of clock slew at TT against 60             data paths (ECO document, section 4).
      ps, and 72 ps of port register skew at
      SS against 45 ps.
====  ========================================  ========  ========================================  ==============================
