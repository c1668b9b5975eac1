.. ============================================================================
.. 017_stage_margins.rst : causes of stage optimism and new margins
.. ============================================================================

==========================================
Run 017: stage margins of both levels
==========================================

The changes of this run (commits 38dd9c4 to d81505a) are kept in the history
but are not part of the flow of release 1.0: they came after the layouts of
run 019 had been built for sign-off, and merging them would have changed the
flow that those layouts were judged on. They stay for the next layout, and
the stage margin check stays open with the figures of run 019.

1 Runs
======

The analysis started from the layouts of run 013 and their sign-off timing
and extraction. Each endpoint among the 2,000 with the worst func setup
slack at SS was timed again in the layout tool on those databases, with the
sign-off SDC at SS, in four ways: ideal or propagated clocks, and placement
estimates or sign-off's SS SPEF. The ``4_place`` database was timed the same
way as ``8_finish`` with ideal clocks and estimates, so that the difference
is what the stages after placement changed. With propagated clocks and the
SPEF every endpoint came within 1.6 ps of sign-off in the median.

The changes of section 3 were then built in separate build folders, eight
times for the slice (S1 to S8) and seven times for the top (T1 to T7). T1 to
T5 were built on the slice views of run 013, with ``make THREADS=2 -o
build/rae_slice/views/rae_slice.lef -o build/rae_slice/views/rae_slice_SS.lib
gds LEVEL=rae SLICE_VIEWS=views``. Each layout was judged by ``signoff run
... --only slack,electrical -j 2`` into its own output folder, and ``make
check-margins`` was pointed at that folder with ``SIGNOFF_RUN``. T6 was
built the same way as T5 on the views of S7, and T7 on those of S8.

2 Causes
========

The optimism of the placement stage at margin 0 splits into the parts below,
on the run 013 layouts. "After placement" is the slack of ``4_place`` less
that of ``8_finish``, both with ideal clocks and estimates. "Wires" is the
estimate less the SPEF on ``8_finish`` with ideal clocks, and "clocks" is
ideal less propagated clocks with the SPEF. Medians add up to about the total,
95th percentiles do not.

=======================  ======  ===================  ==================  ==================  ===================
Endpoints                Count   After placement      Wires               Clocks              Total
                                 (median, 95th pct.)  (median, 95th)      (median, 95th)      (median, 95th)
=======================  ======  ===================  ==================  ==================  ===================
slice, from registers    1,975   +121.9, +164.0 ps    -0.5, +27.5 ps      +25.6, +35.7 ps     +148.1, +207.8 ps
top, from input ports    1,357   +231.9, +255.1 ps    -2.7, +0.8 ps       +65.6, +74.7 ps     +291.2, +315.5 ps
top, from registers      482     -5.4, +148.7 ps      +38.5, +100.6 ps    +48.2, +69.1 ps     +96.4, +229.0 ps
top, from slice outputs  146     -33.6, +26.2 ps      +32.2, +93.1 ps     +56.0, +60.6 ps     +58.4, +128.8 ps
=======================  ======  ===================  ==================  ==================  ===================

In the slice most of the optimism was spent on purpose. Placement repaired
to its margin of 195 ps, and the setup repair of the clock tree stage then
sized the whole design for area down to its own margin. It resized 25,614
cells, 19,480 of them to another threshold voltage, and the slice's SLVT
cells fell from 5,354 to 1,823. The repair after global routing did the same
to 1,721 cells. The clocks cost the 5 % derates on the part of the tree that
launch and capture do not share. The pre-route wire estimate is close in the
median and about 28 ps optimistic at the 95th percentile. Once the recovery
was stopped (S1 to S4), the tail of the placement margin was the data SRAMs'
inputs, 90 to 160 ps optimistic, because each input fed straight from a flop
gets a hold delay cell for the SRAM's 50 ps hold time (an ``HB4xp67`` of
170 ps at SS on ``u_data_2.u_macro/wd_in[42]``).

At the top the input paths dominate. Every input carries a median 214 ps of
hold delay cells at SS (95th percentile 240 ps), and the clocks cost another
66 ps there. The derates put the reference pin 5 % late and the capture flop
5 % early, with no credit for the tree that they share (51 ps), and the
capture flops of the inputs sit about 15 ps earlier in the tree than the
reference pin in the median (34 ps on ``u_axi.r_data_q[136]``). The hold
cells are more than hold needs. At sign-off the input endpoints among the
2,000 keep a median hold slack of 38.3 ps at FF (worst 15.2 ps) and
100.0 ps at SS. The register paths of the top lose about as much to the
clocks as to the wire estimate of the spine's long nets, which reaches
100 ps at the 95th percentile.

3 Changes
=========

* The margin check times each stage under the flow SDC, with scan_en held
  low, instead of the functional SDC. The stage repairs to the flow SDC, so
  an allowance made there before the tree was invisible to the check. After
  the tree both SDCs give the same slack at every endpoint of both levels.
* Before the tree the flow SDC of each level raises the setup uncertainty by
  10 % of the tree's insertion delay at SS (229 ps in the slice, 512 ps at the
  top), which stands for the derates on the unshared part of the tree.
* At the top each input's setup budget also carries the hold delay that
  every input gets: 10 % of the 307 ps insertion delay at FF, the 8 ps
  uncertainty and the 5 ps that hold repair keeps make 44 ps at FF, which the
  hold cells take about 2.5 times as long to pass at SS (109 ps).
* In the slice the SRAMs' clock pins get 95 ps more setup uncertainty before
  the tree: 2.5 times the 55 ps derated hold time, the 8 ps uncertainty and
  the 5 ps kept, less a flop's clock to output of about 30 ps at FF.
* Setup repair after the tree and after global routing swaps no threshold
  voltage and removes no buffer, and in the slice it also sizes no cell down
  (setting ``post_place_repair``). The top keeps size-down, because without
  it the loads that placement had made larger on the far row's output nets
  broke the slew limit (T1 and T2 below).
* After the tree the SRAMs' pin uncertainty is taken off again, because it
  outlives the clock when the constraints are read again, and the clock
  tree stage's repair of S7 still saw 145 ps on the SRAM inputs.
* The margins were set from the builds with the final flow. The slice's
  come from S7 and were checked by S8, and the top's come from T3 and were
  checked by T5 and T6.

4 Builds
========

Each build's margins, its margin check and its sign-off figures are listed
below. A share is that of the 2,000 worst endpoints within 15 ps, followed
by the 95th percentile of the optimism less the margin. The setup slack is
that of the worst flop, since lockup latches give the top a slack of 0 at
sign-off. Hold is the worst over SS, TT and FF.

=====  =================  ===================  ===================  ===================  =========  =======  ==============
Build  Margins (ps)       Placement            Clock tree           Global route         Setup      Hold     Electrical
=====  =================  ===================  ===================  ===================  =========  =======  ==============
S1     60, 40, 0          96.5 %, +2.5 ps      99.8 %, -8.7 ps      99.7 %, -0.2 ps      +84.0 ps   +5.8 ps  13 of 13
S2     50, 20, 0          96.6 %, +10.3 ps     88.7 %, +21.1 ps     99.2 %, +5.8 ps      +98.2 ps   +6.8 ps  13 of 13
S3     50, 40, 0          86.5 %, +24.8 ps     91.6 %, +20.6 ps     99.7 %, -1.0 ps      +98.1 ps   +6.9 ps  13 of 13
S4     60, 46, 0          94.4 %, +23.7 ps     99.9 %, -13.7 ps     99.8 %, +0.2 ps      +92.8 ps   +6.4 ps  13 of 13
S5     60, 46, 0 (a)      97.0 %, +7.3 ps      84.7 %, +29.1 ps     99.7 %, -2.4 ps      +72.8 ps   +5.8 ps  13 of 13
S6     70, 46, 0          93.4 %, +28.4 ps     99.5 %, -7.1 ps      99.5 %, +1.9 ps      +53.5 ps   +6.1 ps  13 of 13
S7     60, 46, 0 (b)      97.5 %, -33.6 ps     99.8 %, -28.6 ps     99.7 %, -6.4 ps      +85.0 ps   +7.5 ps  13 of 13
S8     60, 46, 0 (c)      97.8 %, -25.3 ps     99.8 %, -17.3 ps     99.7 %, -1.1 ps      +55.5 ps   +7.6 ps  13 of 13
T1     150, 60, 0         93.3 %, +22.7 ps     77.1 %, +130.3 ps    90.3 %, +71.3 ps     +28.7 ps   +8.1 ps  1 pin over
T2     158, 176, 57       94.2 %, +27.1 ps     96.5 %, -17.3 ps     95.7 %, +4.4 ps      +44.5 ps   +5.8 ps  11 pins over
T3     170, 144, 47 (a)   94.3 %, +18.6 ps     95.5 %, +8.6 ps      94.1 %, +25.6 ps     +38.9 ps   +8.7 ps  13 of 13
T4     174, 144, 58 (a)   not routed
T5     170, 144, 58 (a)   95.5 %, +14.1 ps     96.8 %, -4.9 ps      97.9 %, -3.0 ps      +36.9 ps   +7.3 ps  13 of 13
T6     170, 144, 58 (d)   92.7 %, +27.7 ps     94.5 %, +19.5 ps     96.4 %, +4.9 ps      +28.2 ps   +3.1 ps  13 of 13
T7     183, 149, 58 (e)   not routed
=====  =================  ===================  ===================  ===================  =========  =======  ==============

(a) Size-down allowed after placement. (b) With the SRAM allowance.
(c) The committed flow. (d) On the views of S7. (e) On the views of S8.

The slice's shares move by up to 10 points between builds of one flow whose
margins differ by 10 ps, because the window of the 2,000 worst endpoints is
only 90 to 110 ps wide and the SRAM inputs, the reset fan-out and the output
ports move in and out of it. S5 shows that size-down after placement gives
back 20 ps of setup in the slice and fails the clock tree margin. S6 lost
39 ps of setup against S4 with no change but the placement margin, which
placement repair hardly used (36 cells resized). The SRAM allowance of S7
removed the data SRAMs from the tail: 18 of them remain among the 2,000,
against 122 in S6.

The top's slew failures were at the first cell below a far-row slice output
on the spine, in sign-off's report of T2:

.. code-block:: text

   remap21089/A                            0.320000    0.388458   -0.068458 (VIOLATED)
   u_slice_3/req_data[250]                 0.320000    0.387086   -0.067086 (VIOLATED)
   u_slice_3/req_data[255]                 0.320000    0.377889   -0.057889 (VIOLATED)

``remap21089`` is an ``INVx6`` behind ``u_slice_3/wr_addr[16]``. In T1 the
one pin was ``remap16824/A`` (359.9 ps), an ``INVx5`` behind
``u_slice_4/wr_data[34]``. T4 was stopped after seven rounds of detailed
routing, each of which left about 7,500 violations, where T3 had routed
clean.

5 Before and after
==================

The margin check gave the figures below before (run 013) and after (S8 and
T5). Shares are of the 2,000 worst endpoints within 15 ps, with the 95th
percentile of the optimism less the margin. Timed under the flow SDC, the
run 013 layouts give 97.8 % (-10.6 ps) after placement in the slice and
28.4 % (+159.6 ps) at the top.

==========  ============  ===============================  ===============================
Level       Stage         Before                           After
==========  ============  ===============================  ===============================
slice       placement     195 ps: 95.3 %, +12.3 ps         60 ps: 97.8 %, -25.3 ps
slice       clock tree    62 ps: 99.9 %, -19.1 ps          46 ps: 99.8 %, -17.3 ps
slice       global route  0 ps: 98.7 %, 0.0 ps             0 ps: 99.7 %, -1.1 ps
top         placement     0 ps: 8.4 %, +309.4 ps           170 ps: 95.5 %, +14.1 ps
top         clock tree    0 ps: 79.3 %, +88.5 ps           144 ps: 96.8 %, -4.9 ps
top         global route  0 ps: 95.3 %, +14.8 ps           58 ps: 97.9 %, -3.0 ps
==========  ============  ===============================  ===============================

The slice's sign-off setup slack fell from +74.9 to +55.5 ps, at
``u_tag.u_macro/addr_in[4]``, and its hold slack is +7.6 ps (was +7.7 ps).
S7 read +85.0 ps only because its clock tree stage still repaired the SRAM
inputs against 145 ps of uncertainty. S8 has 60,918 cells against 59,674,
18,048 um2 of cell area against 17,976 um2, and 6.0 % SLVT cells against
3.2 %. The top's T5 has a worst flop slack of +36.9 ps against +10.6 ps and
hold of +7.3 ps against +5.8 ps.

T6 shows that the top's margins hold with little to spare. On the views of
S7, with the same top flow as T5, placement fell to 92.7 % and the clock
tree to 94.5 %. T7 raised them by what T6 lacked, to 183 and 149 ps, and
like T4 it was stopped after five rounds of detailed routing that each left
about 8,000 violations. Above a placement margin of 170 ps the top has not
routed, so its margins stay at 170, 144 and 58 ps.

6 Open and not checked
======================

These runs judged slack and electrical only. The other sign-off checks,
the project's other own checks and flat timing were not run on these
layouts, and the slice views that the top was built on are those of run 013,
not of S7. Paths that touch the SRAMs rest on their typical-only views and
are estimates.

The top's margins carry causes that its own files can't remove:

* Hold repair puts nearly twice the hold delay on the inputs that the FF
  corner needs (median hold slack 38.3 ps at FF at sign-off), which costs
  about 100 ps of setup at SS on each input. Its margin is set in the clock
  tree stage's hold repair.
* The routed repair mends slew on the extracted wires of the fill data
  fan-out along the spine with small buffers, which took 270 ps of setup from
  ``u_axi.gen_fill[5].fill_data[506]`` in T1 (393.2 ps at the clock tree
  stage, 122.5 ps at sign-off). The clock tree and global route margins of
  144 and 58 ps are mostly this.
* The pre-route wire estimate of the spine's long nets is up to 100 ps
  optimistic at the 95th percentile.

The router's first run on S8 stopped with exit status 1 in its fourth
round (41 violations left, its log cut off), and a second run from the same
global routes finished clean. Nothing was changed in between.

In the slice, 24 to 73 output ports stay 60 to 120 ps optimistic after
placement, because their port buffers are put in by the clock tree stage.
The description of the margin check in the layout flow datasheet (section
5) still names the functional constraints and the margins of run 012.
