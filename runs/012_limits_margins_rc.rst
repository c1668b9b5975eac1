.. ============================================================================
.. 012_limits_margins_rc.rst : slack and electrical runs between layouts
.. ============================================================================

====================================================================
Run 012: output limits, repair margins and fitted layer tables
====================================================================

1 Runs
======

Both levels were built to GDS in a new build folder, starting from commit
4578100, and each layout was judged by ``signoff run --only
slack,electrical`` (4 jobs, about 4 minutes a run) into a folder of its own.
The project's stage margin and RC checks (``make check-margins``, ``make
check-rc``) were run against those runs' timing and extraction. Each change
below was made in the flow or constraints, both levels were built again, and
the runs were repeated: seven slice layouts and five top layouts in all. The
top was built on the slice's final views each time.

2 Findings and changes
======================

=============================================  ==========================================  ===========================
Finding                                        Change                                      After
=============================================  ==========================================  ===========================
slice: ``rsp_data[127:120]``, held constant,   the clock tree stage sizes a buffer behind  slice electrical 13 of 13
reach 204 ps against the 150 ps output limit:  a tie cell on an output to BUFx10 (BUFx4f   items pass
BUFx2 behind a tie cell, which repair passes   gave 189 ps at 56 fF)
over
slice: hold at SS -1.9 ps, ``fill_data[395]``  routed repair keeps 5 ps of hold at both    slice hold +7.7 ps,
into ``fill_data_q[395]``; top: hold at FF     levels                                      top +1.8 ps
-1.3 ps from ``axi_arready`` (3 endpoints)
top: 13 pins over the 320 ps slew limit at     slice outputs sized for 56 fF, then 64 fF   3 pins over at SS, 1 at
SS, then 40 with the fitted layer tables, up   (42 to 59 fF extracted), and the top's      TT and FF (see 3)
to 383 ps, all at the first buffer below a     repair keeps 15 % of each slew limit in
far-row slice output                           hand
kit layer table: R of M2 to M4 up to 55 %      a table per level, fitted to sign-off's     every slice layer within
over extraction                                SS extraction of that level's layout        1.7 % on the next build
slice stage slack after placement optimistic   placement, clock tree and global routing    all three stages pass on
by +123.4 ps (95th percentile), clock tree     margins of 195, 62 and 0 ps (110 and 175    the last slice layout
+76.0 ps, at margin 0                          ps for placement were too small)            (95.3, 99.9, 98.7 %)
top equiv and rtl: 48 rewired slice scan       the slices' scan inputs held at 0 in both   equiv and rtl pass, 6 of 6
inputs; ``[[inserted]]`` ports still refuses   netlists through ``[[inserted]]`` hold      items each
``u_slice_*/scan_in*`` ("matches no port of
the final netlist", signoff 1.6d)
=============================================  ==========================================  ===========================

The last layouts of both levels (slice of commit 7cb38fd, top of the same
flow) gave the figures below.

=============================  ==========================================  ==========================================
Figure                         Slice                                       Top
=============================  ==========================================  ==========================================
setup slack, SS                +74.9 ps                                    0 ps (latch borrowing; flops met)
hold slack, worst corner       +7.7 ps                                     +1.8 ps
electrical                     13 of 13 items                              3 pins over 320 ps at SS, 1 at TT and FF
placement margin               95.3 % within 15 ps (margin 195 ps)         5.1 % (margin 0; 95th pct. +309.9 ps)
clock tree margin              99.9 % (margin 62 ps)                       79.4 % (margin 0; +93.7 ps)
global route margin            98.7 % (margin 0)                           92.3 % (margin 0; +35.0 ps)
layer R against extraction     all within 0.1 %                            all within 0.1 %
layer C against extraction     M2 +8.3 %, M3 -4.4 %, others within 3.1 %   M2 +5.4 %, M5 +8.1 %, others within 3.8 %
pre-route C within 15 %        57.0 % placement, 65.5 % global route       28.4 % placement, 30.3 % global route
=============================  ==========================================  ==========================================

3 Open after these runs
=======================

* Top slew: the worst pin, ``rebuffer27688/A`` (354.6 ps at SS), is the first
  buffer below ``u_slice_3/rsp_data[97]``. The slice drives it with a 50.5 ps
  edge; the net carries 61.0 fF. Its route leaves the slice pin on M7, jogs
  about 45 um east on M6 in the channel between the rows, crosses the near row
  on M7 and comes back west on M5 and M6 at the spine's edge, about 235 um in
  all against 145 um straight down. The second worst,
  ``u_slice_4/rsp_data[24]``, jogs 51 um the same way. Across the 3,549
  far-row nets the routed length had a median of 163 um and a 95th percentile
  of 215 um; 378 nets were over 200 um. The cause of the jogs was not
  settled. The 990 nets that the far row drives were then given a routed
  length bound of 175 um through the router's hook (commit d3b1e54), and the
  top was routed again from its placed and clock-tree databases in a
  separate build folder: slack (36 of 36 items, hold +5.8 ps) and electrical
  (13 of 13) passed. The far-row nets that the top drives grew instead (95th
  percentile 252 um, longest 405 um), within the limits.
* Top stage margins: the placement estimate is 258 ps optimistic in the
  median. On the worst endpoint, ``axi_rdata[136]`` into
  ``u_axi.r_data_q[136]``, the capture flop is clocked 78 ps before the mean
  arrival from which the port budgets count, and hold repair later adds two
  HB4 delay cells (215 ps) on the input; placement, with ideal clocks, sees
  neither.
* Layer C: the per-layer fit moves by up to 8 % between layouts of the same
  flow (M2 and M3 of the slice move in opposite directions), so a table
  fitted to one layout misses the next by that much.

4 Not checked
=============

These were partial runs. The full sign-off runs of both levels follow in
run 013.
