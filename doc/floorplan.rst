.. ===========================================================================
.. floorplan.rst : outlines, macros, pins and supply grids
.. ===========================================================================

====================
Putney-RAE Floorplan
====================

The unit is laid out at two levels. The slice ``rae_slice`` is hardened once
and placed six times in the top ``rae``, in two rows above a spine that holds
the interface registers, the dispatcher, the merger and the AXI arbiter. Every
port of both levels is on its south edge. The scripts in ``flow/`` build both
levels from the synthesized netlists, find every macro, slice and port by
query, and derive the outlines below from the netlists and the settings.

Figures in this document come from the run of the flow through placement on
the RTL with ``IOT_DEPTH`` 6 (``make ci-flow``). The top was placed against an
early abstract of the slice, written from the placed slice (section 5), so its
timing figures are estimates.

1 Slice outline
===============

The slice core follows from a starting utilization of 62%, counted as the
standard cells after scan insertion plus the SRAMs, over the core. The cell
area is taken from the synthesized netlist. Every ``DFFHQN`` flop is later
swapped for the ``SDFH`` flop of the same drive, which is 0.27 um wider, so
the increase is added before the outline is sized:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + N_\mathrm{flops}\,\Delta A_\mathrm{scan} + A_\mathrm{SRAM}}{0.62},
   \qquad H = \sqrt{A_\mathrm{core} / 1.57}, \qquad W = A_\mathrm{core} / H

The aspect ratio of 1.57 lets three slices and two channels make up the top's
width at close to 2 to 1. The die adds a margin of 1.08 um (four rows) on each
side and is rounded up to 0.432 um in x (sites, M3 and M5 tracks) and 2.16 um
in y (rows and M4 tracks), so that macros and the top can snap without losing
track alignment. Rounding up can only lower the utilization, by at most about
1.7% of its value.

The computation is printed in ``build/rae_slice/reports/floorplan_area.rpt``.
The table below gives the figures of the run.

=============================  ==============================
Item                           Value
=============================  ==============================
Standard cells (synthesis)     7,189.7 um2
Scan swap (15,039 flops)       1,096.3 um2
SRAMs (6, LEF outlines)        8,578.5 um2
Core needed at 62%             27,200.9 um2
Core                           206.928 x 131.760 um
Die                            209.088 x 133.920 um
Starting utilization           61.85%
=============================  ==============================

This outline was frozen with the limits at RTL freeze (die area at most
28,002 um2), and ``die_outline`` in ``flow/settings_rae_slice.tcl`` holds it.
The netlist of release 1.1 gives the same outline from the formula. Release
1.4 triples the write tracker's line table, so its slice keeps the frozen
outline at a higher starting utilization, and the top keeps its size. The
figures of its build (``build/r14``, run 027) are given below.

=============================  ==============================
Item                           Release 1.4
=============================  ==============================
Standard cells (synthesis)     10,667.7 um2
Scan swap (19,745 flops)       1,439.4 um2
SRAMs (6, LEF outlines)        8,578.5 um2
Core needed at 62%             33,363.8 um2 (die 231.120 x
                               149.040 um)
Core                           206.928 x 131.760 um
Starting utilization           75.87% (78.74% placed)
=============================  ==============================

The requirement of a 62% starting utilization is therefore not met by
release 1.4, and ``signoff/pending`` lists it. At 62% the slice would need a
die of 34,446 um2 and the top one of 713.232 x 367.200 um, above the limits
of both levels.

2 Slice SRAMs and ports
=======================

The six SRAMs stand along the north edge, flush with the core, with their
tops on the M4 track grid (0.048 um) so that their pins meet M4 tracks. Their
pins are all on one side edge on M4: west when placed R0, east when placed MY.
Each MY macro is followed by an R0 macro, so every pair faces one datapath
channel, and the width left after the macros and two back-to-back gaps of
2.16 um is shared equally by the three channels (28.6 um each in the run).

The following table gives the order from west to east.

=================  ===================  =============  ===========
Instance           Macro                Orientation    Pins face
=================  ===================  =============  ===========
``u_tag``          ``fakeram7_64x256``  MY             channel 1
``u_data_0``       ``fakeram_256x128``  R0             channel 1
``u_data_1``       ``fakeram_256x128``  MY             channel 2
``u_data_2``       ``fakeram_256x128``  R0             channel 2
``u_data_3``       ``fakeram_256x128``  MY             channel 3
``u_replay``       ``fakeram_256x128``  R0             channel 3
=================  ===================  =============  ===========

The data banks 1 and 2 share the middle channel, above the word select and
the ALU. The IOT, line buffers and write path fill the rows between the SRAMs
and the port edge. Each SRAM has a row keep-out and a hard placement blockage
of 2.16 um on every side.

The ports are grouped by interface near the middle of the south edge, each
bus from bit 0 westwards. Consecutive pins alternate between M5 and M3, with a
step of 0.108 um, so each layer carries a pin every 0.216 um, and a gap of
1.728 um separates the groups. The order from west to east is: fill, line
read, request, clock, reset, test and configuration, response, invalidation,
write-through and write response.

3 Top outline
=============

The top is sized from the slice's abstract. The spine is at least 54 um high,
the two slice rows are 8.64 um apart and the columns 6.48 um apart. All
slices are placed R0 on the 0.432 um by 2.16 um grid, with ``u_slice_0`` to
``u_slice_2`` in the near row from west to east and ``u_slice_3`` to
``u_slice_5`` in the far row.

Standard cell rows exist only in the spine. The channels between and around
the slices carry wires only, so every register of the far row's interfaces
stands at the top of the spine, below its slice's column, and its net
crosses the near row on M7. With rows in the channels, the placer had put
these registers next to the far row's pins, where they did not fit: some
were pushed to the die's north edge, and their inputs then ran round the
slices through a column channel (-206 ps, runs/007).

The following table gives the top outline of the run.

=============================  ==============================
Item                           Value
=============================  ==============================
Die                            647.136 x 336.960 um (1.92 to 1)
Spine height                   55.08 um
Row channel                    8.64 um
Column channels                6.48 um
Slice origins, near row        (3.456, 56.16), (219.024, 56.16), (434.592, 56.16)
Slice origins, far row         (3.456, 198.72), (219.024, 198.72), (434.592, 198.72)
=============================  ==============================

The pins follow the written order in ``flow/pins_rae.tcl``. Each group runs
in bit order and stands in front of the spine logic that serves it: AXI read
address and data at the west end, the invalidation, request, clock and test
inputs, and response groups at the centre, and the scan outputs and AXI write
address, response and data at the east end. The scan outputs sit below
``u_slice_5``, whose chains end there. Pins alternate between M5 and M3 with a
step of 0.216 um.

4 Supply grids
==============

The slice carries its supply on M1 and M2 rails, M5 straps (0.12 um every
5.4 um) and horizontal M6 straps (0.288 um every 5.4 um), which are also its
supply pins. The M5 straps cross the SRAMs and join their M4 supply bars. The
slice uses nothing above M6, so the top keeps M7 over the slices.

The top repeats the slice grid in its own rows and adds the levels below.

=========  ===========  ==========  ============================  ==============================
Layer      Direction    Width       Pitch (each rail)             Connection
=========  ===========  ==========  ============================  ==============================
M7         vertical     0.544 um    19.596 um                     V6 to the slices' M6 straps
M8         horizontal   2.0 um      10 um (6 um in release 1.4)   V7 to M7
M9         vertical     2.0 um      groups of three 5 um apart,   V8 to M8, bumps
                                    a group every 50 um
=========  ===========  ==========  ============================  ==============================

4.1 Currents
------------

The grid is sized from the sign-off power of run 013. Each slice draws
36.53 mW, or 58.0 mA at 0.63 V, over its 209.1 by 133.9 um outline, which
is 2.07 uA per um2 on average. Each SRAM draws 4.6 mW (7.3 mA) over its
16.7 by 84 um outline, 5.2 uA per um2. The whole top draws 234.3 mW, or
372 mA on each rail. Each rail's bumps stand 50 um apart in both
directions, so a bump over a slice feeds 2,500 um2, which is 5.2 mA.

4.2 Drop by layer
-----------------

A strap that collects a current j per um from the area beside it and is
fed at both ends of a length L drops j R L\ :sup:`2` / 8 at its middle, and
j R L\ :sup:`2` / 2 at the far end when it is fed from one end only. R is
the sheet resistance over the width, with 0.401 ohm per square for M7 to
M9 and 0.380 for M6. The table below applies this to each layer at the
slices' average current, with the first grid (run 013) for comparison.

=====  ==========================  ==========  =========  ======  =======  =======================
Layer  Straps                      R (ohm/um)  j (uA/um)  L (um)  Drop     First grid
=====  ==========================  ==========  =========  ======  =======  =======================
M9     3 x 2.0 um in each group    0.067       104        50      0.34%    1 x 1.6 um: 1.29%
M8     2.0 um every 10 um          0.201       21         50      0.21%    1.6 um every 20 um: 0.51%
M7     0.544 um every 19.6 um      0.737       41         10      0.06%    L = 20 um: 0.24%
M6     0.288 um every 5.4 um       1.319       11         19.6    0.11%    L = 20 um: 0.12%
=====  ==========================  ==========  =========  ======  =======  =======================

The sum, 0.7%, leaves room for the places where the current is denser or
is fed from one side. The first of them is the die edge. With the bump
array set 10 um in from the west edge, no M8 strap runs more than 36 um
beyond the last group of its rail, which drops 0.43% (2.1% with the first
grid's 51 um and 20 um pairs). The second is the ends of the slice straps.
The M7 pitch is one eleventh of the slice pitch (215.568 um), so every
slice sees the same V6 columns, and the first and last VDD columns stand
5.5 um from the ends of its M6 straps. Over an SRAM, where a strap carries
28 uA per um, a 20 um end fed from one side drops 7.4 mV (1.2%), and
5.5 um drops 0.35 mV.

Each bump lands on all three straps of its rail's group, so the flow puts
a source on each strap at every bump point. The V8 arrays have 17 by 18
cuts and carry at most 1.0 mA each (run 014). The die holds 33 M7 pairs against 32 in
the first grid, so the far row's nets keep nearly all of their M7 tracks
over the near row. The V6
and V8 arrays are given a cut pitch of 0.078 um and 0.114 um, because the
default arrays break the cut spacing rules. The flow writes the bump
points as sources for static drop analysis in
``build/rae/reports/power_sources.toml``, and ``make power-sources`` copies
them to ``signoff/rae_power.toml``.

4.3 Static drop
---------------

The sign-off loads each slice's whole current at one node in its centre,
which puts a third of the drop on the slice's own M6 pins near that node
(run 014). The project's ``check-ir`` therefore also runs the analysis
with each slice replaced by tiles on its M6 supply straps, each with the
power of the slice's cells and SRAMs under it, and judges that figure
against the top's 2.0% and, with the slice's own figure added, against 3%.

The figures of both grids are listed below. The first grid is that of run
013, the present one that of run 014.

=====  =====================  =====================  =====================
Rail   Grid                   Sign-off (one load)    Spread (with slice)
=====  =====================  =====================  =====================
VDD    first                  6.60%                  7.02% (7.58%)
VDD    present                1.85%                  1.04% (1.60%)
VSS    first                  5.63%                  3.68% (4.20%)
VSS    present                1.80%                  1.12% (1.64%)
=====  =====================  =====================  =====================

In the present grid a VDD M7 column runs 0.016 um from each slice's centre
line, so the sign-off's single load enters the M7 straps through V6 at
once. The spread figure does not depend on that.

4.4 Release 1.4
---------------

The slice of release 1.4 draws 45.08 mW at SS, 21% more than release 1.2's,
and on the grid above the sign-off's single load gave 2.28% (VDD) and 2.22%
(VSS) at the top (run 027). From the load at a slice's centre the current
runs along M8 to the nearest M9 group of its rail, up to 25 um away, and M8
was already at the kit's largest width of 2 um. Release 1.4 therefore sets
the top's M8 pitch to 6 um (``flow/settings_r14.tcl``), which leaves 1 um
between the rails and keeps M7, M9 and the bumps as they are. M8 carries no
signal at the top. The figures of run 028 are listed below.

=====  =====================  =====================
Rail   Sign-off (one load)    Spread (with slice)
=====  =====================  =====================
VDD    1.47%                  0.78% (1.34%)
VSS    1.84%                  1.06% (1.67%)
=====  =====================  =====================

5 Scan
======

Every ``DFFHQN`` flop is swapped for the ``SDFH`` flop of the same drive
after the grid is built, with ``SE`` on ``scan_en``. These flops have only a
``QN`` output, so every chain inverts at each stage. The chains are stitched
by location after global placement. The flops of a level are cut into eight
strips of equal count from west to east. Each chain climbs the west half of
its strip and comes down the east half, and the stage nearest to what follows
the segment is moved to its end. No chain ends on the first stage of
``rae_sync``. In the slice, once the clock tree is built, each chain is
ordered again by clock-tree leaf (``flow/scan_order.tcl``): its flops are
grouped by leaf net and the leaves by clock gate, in their location order,
with the chain's ends, length, lockup latches and inversion kept. Neighbours
on one leaf need no hold delay on their shift path (runs/016). The top keeps
its location order.

The chain structure is given in the following table.

=========  ====================================================================
Level      Chain k
=========  ====================================================================
slice      ``scan_in[k]``, about 1,880 flops, buffer, ``scan_out[k]``
top        ``scan_in[k]``, then for each of ``u_slice_0`` to ``u_slice_5`` a
           ``DLLx1`` lockup latch and the slice's chain k, then a lockup latch,
           top segment k (about 1,760 flops) and ``scan_out[k]``
=========  ====================================================================

A lockup latch is placed next to the scan input that it feeds, so a long hop
between slices is timed from the rising edge through a latch that is already
open. The top's own segment comes last, so that in functional mode each scan
output is driven by a top register near the port and not by a slice across
the near row. The slice drives each scan output through a ``BUFx6f`` beside
the pin, because a far-row slice's scan outputs cross the near row on wire
that no buffer can break.

``scan_en`` is held at 0 and left unbuffered during global placement, and
afterwards gets a tree of its own: the loads are split in halves along x and
y in turn down to groups of 24 at most, each served by a ``BUFx6f`` at its
centre, with ``BUFx12f`` above.

6 Placement results
===================

Placement is timing driven, followed by the scan stitch, electrical repair,
setup repair and legalization. Slack is read at SS with ideal clocks, 5% OCV
and the setup uncertainty, against the flow constraints (``scan_en`` free)
and with ``scan_en`` held at 0 as in the functional mode.

The following table gives the figures of the run.

================  ===========  ===========  ===========  ==============
Level             WNS flow     TNS flow     WNS func     Utilization
================  ===========  ===========  ===========  ==============
``rae_slice``     -9.6 ps      -2.7 ns      +22.3 ps     63.5%
``rae``           0.0 ps       0 ps         0.0 ps       82% (slices in)
================  ===========  ===========  ===========  ==============

The top's figures are those of run 007. Its worst flop endpoint has +21.5 ps,
and the lockup latches close at 0 ps by time borrowing. These figures rest on
the slice's early abstract, whose Liberty view is written from the placed
slice with ideal clocks.

7 Checks
========

``scripts/check_floorplan.py`` holds the placed layouts and the settings to
the targets. It prints a figure and PASS or FAIL for every item and exits
non-zero on any failure or missing input.

The items are listed in the following table.

=====================  =====================================================
Item                   Rule
=====================  =====================================================
Start utilization      slice, 61.0% to 62.1% after the scan swap
Aspect ratio           top, 1.8 to 2.2
Channels               top, 10 um at most between adjacent slices
Spine height           top, at least 54 um
Halos                  a blockage of the settings' halo round every macro,
                       and no cell inside it
Pin side               every signal pin on the south edge
Macro orientation      slices R0, SRAMs as the settings give
Routing layers         slice M6 and top M7 at most, for settings, pins and
                       any routed wire
Scan chains            eight complete chains holding every scan flop, one
                       lockup latch ahead of each slice and of the top's
                       segment, none ending on a synchronizer's first stage
=====================  =====================================================

8 Outlines at RTL freeze
========================

The RTL is frozen at commit 24123aa. The outlines that the 62% starting
utilization of the slice and the 2 to 1 top give for it are listed below,
from the floorplan reports of the build of that commit.

=========  =========================  ==============
Level      Die                        Die area
=========  =========================  ==============
slice      209.088 x 133.920 um       28,001.1 um2
top        647.136 x 336.960 um       218,058.9 um2
=========  =========================  ==============

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

9 Top routing headroom
======================

The top's signals use M2 to M7, and M8 and M9 carry only the grid. Averaged
over the die, global routing fills less than half of every layer, so the
limit lies in a few places and not in the layer totals. The crowded place
is the near row's south edge (y = 57 um), where the pin escapes of the near
slices meet the far row's M7 nets on their way down to the spine. Global
routing reports each gcell against what detailed routing can fill there. In
build T6 of run 020 (stage margins 170, 144 and 75 ps) 12% of the die was
above that, at worst 130% at (597.4, 57.0) um below ``u_slice_2``.

The following table gives the global-route demand and capacity of each
layer in build T6, in tracks over the die.

=====  ==========  ==========  ==========  =====  ========
Layer  Direction   Capacity    Demand      Usage  Headroom
=====  ==========  ==========  ==========  =====  ========
M2     horizontal  1,869,760     555,684   29.7%  70.3%
M3     vertical    2,302,700     367,797   16.0%  84.0%
M4     horizontal  1,764,042     709,233   40.2%  59.8%
M5     vertical    1,665,807     237,466   14.3%  85.7%
M6     horizontal  1,194,825     450,133   37.7%  62.3%
M7     vertical    5,536,564     994,574   18.0%  82.0%
Total              14,333,698  3,314,887   23.1%  76.9%
=====  ==========  ==========  ==========  =====  ========

A larger placement margin crowds the same edge further. At a placement
margin of 80 ps (builds T3 and T5) 9.2 to 9.8% of the die was above what
detailed routing fills, and at 170 ps (T2 and T6) 12 to 15%. At 170 ps on
the slice views of release 1.0 (build B019) it was 18%, at worst 169% at
(145.9, 57.0) um below ``u_slice_0``, and detailed routing stalled after
five iterations at about 930 violations, 807 of them shorts on M7. Run 017
saw the same at placement margins above 170 ps.
