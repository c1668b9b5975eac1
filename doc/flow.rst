.. ===========================================================================
.. flow.rst : layout flow, cell lists, layer tables and margins
.. ===========================================================================

======================
Putney-RAE Layout Flow
======================

1 Design
========

The flow builds each level of Putney-RAE from its synthesized netlist to a
routed, filled layout, a GDS and the hand-off views. Make runs it one level at
a time (``LEVEL=rae_slice`` or ``LEVEL=rae``), with one Tcl script per stage in
``flow/``. Each stage reads the checkpoint of the stage before it and writes
its own database and DEF in ``build/LEVEL``. The scripts use OpenROAD's
commands, and the tools that run them are named in ``tools/``.

The technology set-up is generated at build time from the installed ASAP7 kit
by ``tech/make_tech.py`` and is never committed. It removes cells from use and
narrows the choice of each step, but it changes no cell timing, power or
geometry of the kit. The only values that the project measures and feeds
back into the set-up are the layer tables of section 4.

A next block keeps the technology set-up, the cell lists and the stage
scripts. It writes its own settings, floorplan script and pin order, and it
measures its own layer table and stage margins on its own routed layouts
(section 7), because those of this block hold for this block only.

Every figure below names the run in ``runs/`` that gave it. The SRAM views of
the kit are typical only, so every timing figure through an SRAM is an
estimate.

2 Technology set-up
===================

2.1 Outputs
-----------

Make runs ``python3 tech/make_tech.py --out build/tech`` whenever the script
or a fitted layer table changes. It reads the kit from
``$FLOW_HOME/platforms/asap7`` and writes the files below into
``build/tech``.

================================  ==========================================  =============================
File                              Content                                     Read by
================================  ==========================================  =============================
``asap7_SS.lib``, ``_TT``,        RVT, LVT and SLVT cells of the AO, INVBUF,  synthesis (SS), every layout
``_FF``                           OA, SEQ and SIMPLE families in one library  stage, the timing views
                                  per corner, with ``dont_use`` set on the
                                  don't-use list
``fakeram_256x128_SS.lib`` and    the kit's typical SRAM view, renamed for    as above
the other five SRAM views         each corner
``dont_use.txt``                  don't-use list (section 3.1)                every layout stage
``dont_use_synth.txt``            don't-use list, scan flops and delay cells  synthesis
``clock_cells.txt``               clock tree buffers, root first              clock tree stage
``hold_cells.txt``                hold repair cells                           hold repair
``delay_cells.txt``               delay cells of every flavour                every layout stage
``layer_rc.tcl``                  the kit's layer table                       a level that the set-up does
                                                                              not list
``layer_rc_rae_slice.tcl``,       each level's layer table (section 4)        layout stages of that level,
``layer_rc_rae.tcl``                                                          its own checks
``tech.mk``                       make variables ``TECH_*`` naming the kit's  Makefile
                                  LEF, GDS and extraction rules and the
                                  files above
================================  ==========================================  =============================

2.2 Changes to the kit
----------------------

The set-up makes the changes listed below. Everything else is the kit's.

* Every cell of the don't-use list carries ``dont_use`` in the merged
  libraries, so no tool that reads them can pick it.
* Synthesis is also barred from the scan flops, which the scan swap puts in
  after the floorplan, and from the delay cells, which only hold repair uses.
* The clock tree is limited to five LVT buffers, and hold repair to seven
  RVT cells (section 3).
* The layer table of each level takes the fitted R and C of section 4 for
  the layers that the level routes.
* The SRAMs get their typical view at every corner. The constraints derate
  it by 10%.

One value is added that the kit's layer table lacks. M8 and M9 get a
resistance from the kit's extraction rules (``RESOVER``), because the top's
grid analysis needs it for its M8 and M9 mesh. Without a fitted table the
clock wire estimate uses M5, because the kit's clock figure (51 ohm/um) is
for M2 and M3 and the tree is routed from M4 up.

2.3 Stops
---------

The set-up stops with an error, and make with it, in the cases below.

* A kit file is missing, or a library group is not closed.
* A unit attribute differs between the merged files, or a library group
  other than a table template differs between them. Templates that two
  families define with other indexes are renamed for the second family.
* A cell is defined twice, or the three corners hold different cells or
  different barred cells.
* A cell of the clock tree or hold list is missing or barred.
* A fit gives a non-positive value, or more than 1% of the routed nets are
  missing from the extraction (section 4.3).

The stops are tested by ``make tech-stops-bad``, which is part of
``ci-checks``. It runs the set-up once on each bad input in
``tests/cases/tech_setup_bad`` and passes only when every run exits with status
1 and prints the message of its stop. A library case runs on a copy of the
installed kit that is linked under ``build/tech_stops``, with one family left
out or replaced by a small Liberty file of the case. A fit case runs ``--fit``
on a hand-written DEF, SPEF and segment table. The bad inputs are listed
below.

==============================  ======================  =============================================
Stop                            Case                    Bad input
==============================  ======================  =============================================
kit file missing                ``kit_file_missing``    the RVT INVBUF library left out at every
                                                        corner
library group not closed        ``library_open``        an RVT INVBUF library whose cell group is
                                                        left open
unit attribute differs          ``unit_differs``        an RVT INVBUF library with a ``time_unit``
                                                        of 1 ns
other group differs             ``group_differs``       an RVT INVBUF library whose ``input_voltage``
                                                        group has a 0.9 V high level
cell defined twice              ``cell_twice``          an RVT INVBUF library that defines
                                                        ``A2O1A1Ixp33_ASAP7_75t_R`` of the AO family
corners hold different cells    ``corner_cells``        no SLVT INVBUF cells at TT
corners bar different cells     ``corner_barred``       the SLVT SEQ family cut to
                                                        ``DFFHQNx1_ASAP7_75t_SL``, which has a reset
                                                        pin at TT and so no scan twin there
clock tree cell missing         ``clock_cell_missing``  no LVT INVBUF cells, so ``BUFx12f`` is
                                                        missing
fit value not positive          ``fit_non_positive``    a net on M2 and M3 with less resistance than
                                                        its M2 part alone, which gives M3 a negative
                                                        resistance
nets missing from extraction    ``fit_unextracted``     one of four routed nets left out of the SPEF
==============================  ======================  =============================================

The two corner cases print the same message. A cell of the clock tree or hold
list cannot be barred by the rules of section 3.1, so only a missing cell has a
bad input. The script also stops on malformed input that the list above leaves
out, such as an unparsed Liberty statement or a SPEF without units, and these
stops have no bad input.

3 Cell lists
============

3.1 Don't-use list
------------------

The set-up derives the don't-use list from the libraries by the two rules
below, in all three flavours. The list is the same at every corner.

========================================  ======================================  =======================================
Rule                                      Cells in the installed kit              Reason
========================================  ======================================  =======================================
drive of 0.33 or less (``xp33``,          ``A2O1A1Ixp33``, ``AOI21xp33``,         slow at SS, and they crowd their pins
``xp25`` and ``xp2`` in the name)         ``INVxp33``, ``NAND2xp33``,
                                          ``NOR5xp2`` and the other 30 cells
                                          of those drives
flip-flop with no scan twin of the same   ``DFFASRHQNx1``, ``DFFHQx4``,           the scan swap replaces each flop one
clock edge and outputs                    ``DFFLQx4``                             for one, so a flop without a twin
                                                                                  would stay out of the chains
========================================  ======================================  =======================================

Synthesis reads ``dont_use_synth.txt``, which adds the cells below to the
list.

==============================  ===============================================================
Cells                           Reason
==============================  ===============================================================
every flop with an ``SI`` pin   scan is inserted in the layout, after the floorplan is sized
(``SDFH*``, ``SDFL*``)          from the plain flops
``HB1xp67`` to ``HB4xp67``,     delay cells are put in by hold repair in the layout
all flavours
==============================  ===============================================================

3.2 Clock tree and hold lists
-----------------------------

The lists below are written by ``tech/make_tech.py`` from the constants
``CLOCK_CELLS``, ``HOLD_CELLS`` and ``DELAY_CELLS`` at the head of the
script. It checks that each cell exists and is not barred.

================  ===================================================  ======================================
List              Cells                                                Use
================  ===================================================  ======================================
clock tree        ``BUFx12f``, ``BUFx16f``, ``BUFx8``, ``BUFx6f``,     the tree builder's buffers, with the
                  ``BUFx4``, all ``_ASAP7_75t_L``                      first as root buffer, in LVT, which
                                                                       the specification leaves
                                                                       unrestricted
hold repair       ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``,  the only cells that hold repair may
                  ``BUFx2``, ``BUFx3``, ``BUFx4``, all                 add, in RVT, the slowest flavour; the
                  ``_ASAP7_75t_R``                                     buffers drive the larger loads
delay cells       ``HB1xp67`` to ``HB4xp67`` in RVT, LVT and SLVT      barred outside hold repair
================  ===================================================  ======================================

Every layout stage reads the delay cells as don't-use, so placement, setup
repair and design repair never add them, and setup repair cannot swap a delay
cell to a faster flavour. Hold repair, after the tree (5 ps in hand at SS and
FF) and on the routed database (``eco_hold_margin``), runs with every buffer
outside the hold list barred (``begin_hold_repair`` in ``flow/common.tcl``).
After each hold repair the log lists the cells added or resized by master,
and the count of cells added outside the list.

3.3 Cells named in the scripts
------------------------------

Some cell choices are made in the settings or in a stage script and not by
the set-up. They are listed below.

=====================================  ============================================  ===================================
Cells                                  Where                                         Use
=====================================  ============================================  ===================================
``TAPCELL_ASAP7_75t_R``                ``tap_cell`` in the settings                  taps every 25 um and end caps
``DFFHQNx1`` to ``x3`` as ``SDFHx1``   ``scan_flop_map`` in the settings             scan swap, same drive and polarity
to ``x3``
``DFFASRHQN*``, ``DFFHQx4*``           ``flow/scan_swap.tcl``                        refused: the stage stops, because
                                                                                     neither has a scan twin
``DLLx1_ASAP7_75t_R``                  ``lockup_cell`` in the settings               lockup latches of the chains
``BUFx6f_ASAP7_75t_R``,                ``scan_enable_buffer`` and                    ``scan_en`` tree, leaves and trunk
``BUFx12f_ASAP7_75t_R``                ``scan_enable_trunk`` in the settings
``BUFx6f_ASAP7_75t_R``                 ``scan_out_buffer`` in the settings           the slice's scan outputs
``BUFx2_ASAP7_75t_L``                  ``port_buffer_cell``, ``flow/common.tcl``     input and output port buffers
``BUFx10_ASAP7_75t_L``                 ``constant_output_buffer_cell``,              buffer of an output that the RTL
                                       ``flow/common.tcl``                           holds constant
``DECAPx10`` to ``x1``, ``FILLER``,    ``flow/finish.tcl``                           fill, in each flavour, because a gap
``FILLERxp5``, in R, L and SL                                                        takes the implant of its neighbours
=====================================  ============================================  ===================================

The constant output buffer was sized in run 012. With ``BUFx2`` the slice's
``rsp_data[127:120]`` reached 204 ps at 32 fF, and ``BUFx4f`` 189 ps at
56 fF, against the 150 ps output transition of the slice's constraints.

4 Layer tables
==============

4.1 Values
----------

Placement and global routing estimate wire delay from a per-layer unit
resistance and capacitance. The kit's table (``setRC.tcl``) is a fit to other
designs. Run 012 found its R on M2 to M4 up to 55% above OpenRCX extraction
of this block, and the top's denser M2, M4 and M6 extract more capacitance
than the slice's. Each level therefore has its own table,
``tech/layer_rc_fitted_LEVEL.csv``, fitted to sign-off's SS extraction of
that level's routed layout in run 012. The set-up turns it into
``build/tech/layer_rc_LEVEL.tcl``, and make hands each level its own file.

The values are listed below, in ohm/um and fF/um. A layer that a level does
not route keeps the kit's value. The signal and clock rows are the estimates
for wires before routing, averaged over the routed length of the signal or
clock nets.

=======  ======  =======  =========  ==========  =======  ========
Layer    Kit R   Kit C    Slice R    Slice C     Top R    Top C
=======  ======  =======  =========  ==========  =======  ========
M2       46.2    0.1845   29.7       0.1895      29.7     0.2123
M3       36.3    0.1540   31.3       0.1271      31.3     0.1145
M4       20.3    0.1894   18.0       0.1766      18.0     0.2070
M5       19.3    0.1716   19.0       0.1543      19.0     0.1536
M6       11.9    0.1761   11.9       0.1747      11.9     0.2488
M7       12.5    0.1470   kit        kit         12.5     0.1248
signal   32.3    0.1733   19.8       0.1615      17.0     0.1800
clock    51.4    0.1445   21.3       0.1605      20.1     0.1829
=======  ======  =======  =========  ==========  =======  ========

M1 carries no signal wire and keeps the kit's R with a capacitance of
1e-10 fF/um. Vias keep the kit's resistance. The clock tree stage builds the
tree with the M5 values for its wire estimate (``set_wire_rc -clock -layer
M5``), and the later stages read the clock row.

4.2 Agreement
-------------

The specification asks for each layer's unit R and C within 5% of
extraction, and for pre-route capacitance within 15% of extraction for 95%
of the nets longer than 20 um. ``make check-rc`` judges both on the final
layout of a level against sign-off's SS extraction (Putney-RAE Verification
Plan, section 11). The figures of run 013 are listed below.

=============================  ==========================  ==========================
Item                           Slice                       Top
=============================  ==========================  ==========================
layer R                        every layer within 0.1%     every layer within 0.1%
layer C                        within 4.4%, but M2 +8.3%   M2 +5.4%, M5 +7.5%
pre-route C within 15%         57.0% placement,            28.7% placement,
                               65.5% global route          28.1% global route
                               (6,012 nets)                (19,430 nets)
=============================  ==========================  ==========================

Both targets are missed and stand open in ``signoff/pending``. Run 012 found
that the per-layer fit moves by up to 8% between layouts of the same flow (M2
and M3 of the slice in opposite directions), so a table fitted to one layout
misses the next by that much.

4.3 Fit
-------

``tech/make_tech.py --fit DEF SPEF --level LEVEL`` rewrites
``tech/layer_rc_fitted_LEVEL.csv`` and then runs the whole set-up. The DEF is
a routed layout and the SPEF its OpenRCX extraction at SS. ``--fit`` may be
given more than once, and the fit then runs over the nets of every pair.

The fit reads each net's routed length on each layer and its via count on
each cut layer from the DEF, and its total capacitance and summed resistance
from the SPEF. Over the nets of at least 20 um (``--fit-min-length``) it makes
two least-squares fits, weighted by the inverse of each net's own value so
that short and long nets count alike. Capacitance is fitted against routed
length per layer, and resistance against routed length per layer and via
count per cut layer.

Each layer's coefficients give its row, with the number of nets and the
length of wire behind it. The signal and clock rows are the layer values
weighted by the share of each layer in the routed length of the signal and
clock nets. The fit stops when more than 1% of the routed nets are missing
from the SPEF, and when a value comes out zero or negative, which means that
too little wire lies on that layer. The CSV is a generated file and says so
in its first line, with the files that it was fitted to.

For this block the inputs were the final DEF of each level and sign-off's
``parasitics/SS.spef`` of the slack and electrical runs of run 012. For
example:

.. code-block:: text

   python3 tech/make_tech.py --out build/tech --level rae_slice \
       --fit build/rae_slice/final/rae_slice.def \
             build/signoff-run/rae_slice/parasitics/SS.spef

A new table changes the estimates of every stage. The set-up runs again, the
content stamps of every stage that reads the table change, and the level is
built again from the floorplan. ``make check-rc`` must then be run on the new
layout, because the table is judged against the layout that it produced.

5 Stage margins
===============

5.1 Definition
--------------

Setup repair after placement, after the clock tree and after global routing
aims at a positive slack at SS, the stage margin. There is no margin at
sign-off. The values are ``place_margin_ps``, ``cts_margin_ps`` and
``groute_margin_ps`` in ``flow/settings_LEVEL.tcl``, and ``flow/common.tcl``
sets each to 0 unless the level's settings set it.

A margin holds when the stage's slack less its margin is optimistic by no
more than 15 ps for 95% of the 2,000 endpoints with the worst sign-off setup
slack. It is measured by two scripts, which ``make check-margins LEVEL=...``
runs once a level has been built and judged by sign-off:

* ``scripts/stage_slacks.tcl`` times each endpoint in the ``4_place``,
  ``5_cts`` and ``6_groute`` databases with the stage's own flow constraints
  at SS, scan_en held low as in the functional mode, and the stage's own
  parasitics (placement estimates with ideal clocks,
  placement estimates with the built tree, and new global routes), and writes
  the worst slack of each endpoint.
* ``scripts/check_margins.py`` takes the 2,000 worst endpoints of sign-off's
  SS timing (``timing/func/SS/sta.tsv``), computes for each stage the stage
  slack less the margin less the sign-off slack, and passes a stage when 95%
  of them are 15 ps or less. An endpoint that a stage does not time counts as
  outside, and a stage with no margin setting fails.

5.2 Values
----------

Before the tree the flow constraints of each level raise the setup
uncertainty by 10% of the tree's insertion delay at SS (229 ps in the slice,
512 ps at the top), which stands for the derates on the part of the tree
that launch and capture do not share. At the top each input's setup budget
also carries the hold delay that every input gets (109 ps at SS), and in the
slice the SRAMs' clock pins carry 95 ps more for the hold cells at their
inputs. After placement setup repair keeps every threshold voltage and
buffer, and the slice also sizes no cell down (``post_place_repair``).

Each margin is then the optimism of its stage, at the 95th percentile of the
2,000 endpoints, less the 15 ps allowed, with room for the spread between
builds of one flow. The values and the builds that set them are listed
below.

=============  ============  ===========  =============  ==============================================
Level          Placement     Clock tree   Global route   Basis
=============  ============  ===========  =============  ==============================================
``rae_slice``  80 ps         46 ps        0 ps           run 017 (S7, S8) and run 020 (S1 to S3): 95th
                                                         percentiles 35, 29 and -1 ps, builds moving
                                                         up to 30 ps; placement raised from 60 ps in
                                                         run 024, where build T1 read 76.4 ps
``rae``        170 ps        144 ps       66 ps          run 017 (T3, T5) and run 020 (T2, T5, T6); at
                                                         80 and 60 ps the spine's register paths and
                                                         the slices' outputs held only 82% and 85%,
                                                         and above 170 ps the top did not route;
                                                         global route raised from 58 ps in run 024,
                                                         where build T1 read 74.0 ps
=============  ============  ===========  =============  ==============================================

The top's global-route margin has little room: 75 ps passed the check but
left 14 pins over the slew limit at sign-off (run 020, build T6). The
slice's optimistic ends at placement are clock-gate enables and output
ports, timed against an ideal clock that reaches the gates earlier once the
tree is built; the top's at global routing are the AXI block's wide head,
skid and fill registers, fed over long wires from the slices (run 024).

5.3 Results
-----------

The margin check of run 024 (release 1.1) gave the figures below, as the
share of the 2,000 worst endpoints within 15 ps.

============  =================================  =================================
Stage         Slice                              Top
============  =================================  =================================
placement     98.2% (margin 80 ps), pass         98.3% (margin 170 ps), pass
clock tree    98.8% (margin 46 ps), pass         98.8% (margin 144 ps), pass
global route  97.3% (margin 0), pass             95.5% (margin 66 ps), pass
============  =================================  =================================

6 Stages and settings
=====================

6.1 Stages
----------

The stages, their scripts and checkpoints are listed below. A stage runs
again only when the content of one of its inputs changes (a hash stamp in
``build/LEVEL/stamps``), never on a new date alone.

================  ======================================  =====================================================
Checkpoint        Scripts                                 Steps
================  ======================================  =====================================================
``1_floorplan``   ``floorplan.tcl``,                      outline from the netlist, SRAMs or slices, rows,
                  ``floorplan_LEVEL.tcl``, ``pins.tcl``,  taps and end caps, ports in the written order,
                  ``pins_rae.tcl`` (top)                  supply connections
``2_pdn``         ``pdn.tcl``, ``pdn_LEVEL.tcl``,         M1 and M2 rails, M5 and M6 straps, the level's grid
                  ``bumps.tcl`` (top)                     above M6 or round the SRAMs, bump sources
``3_scan_swap``   ``scan_swap.tcl``                       every plain flop swapped for its scan twin, ``SE``
                                                          on ``scan_en``
``4_place``       ``place.tcl``, ``scan_stitch.tcl``      timing-driven global placement with ``scan_en`` held
                                                          at 0, chains and ``scan_en`` tree by location,
                                                          electrical and setup repair, legalization
``5_cts``         ``cts.tcl``, ``scan_order.tcl``         port buffers, clock tree, SRAM clock pins at leaf
                                                          level, slice chains ordered by leaf, constraints
                                                          read again, electrical, setup and hold repair at
                                                          SS and FF
``6_groute``      ``groute.tcl``                          global route, setup repair on its parasitics
``7_droute``      ``droute.tcl``                          detailed route in two calls, antenna check
``7_eco``         ``eco.tcl``                             extraction with the kit's rules, repair of setup,
                                                          hold and slew on the extracted wires
``8_finish``      ``finish.tcl``                          fill, final DEF, extraction report
``final/``        ``merge_gds.py``                        GDS merge, the SRAMs as empty cells
``views/``        ``views.tcl``                           LEF, netlist, SPEF, then Liberty at SS, TT and FF,
                                                          each corner in a session of its own
================  ======================================  =====================================================

Three steps differ from a stock flow and carry over to a next block
unchanged:

* The SRAM clock pins are taken off the clock net before the tree is built,
  because the tree builder would give them a tree of their own, clocked well
  ahead of the registers. Each is then driven by a buffer of its own next to
  the pin, fed from the same net as the nearest leaf buffer.
* After the tree is built the flow sets ``::clock_tree_built`` and reads the
  constraints again, so that the port budgets count from the built tree.
* Detailed routing runs in two calls. A wire across a slice can only run on
  M7, and the router's later passes rip up too little of it, so the second
  call starts again from the standing wires with wide passes.

6.2 Settings
------------

Each level's settings file is sourced by ``flow/common.tcl`` after the
defaults. The settings are listed below by stage. The last column says where
each value comes from: the kit, the flow, the specification, this block's
floorplan or ports (design), or a measurement on this block's layouts. A next
block keeps the kit and flow values, takes the specification values from its
own specification, and derives the floorplan, design and measured values
again.

=============================  =========================  =========================  =============
Setting                        Slice                      Top                        From
=============================  =========================  =========================  =============
**Floorplan**
``start_utilization``          0.62                       n/a                        specification
``aspect_ratio``               1.57                       n/a                        floorplan
``core_margin``                1.08 um                    1.08 um                    kit (4 rows)
die grid (``floorplan.tcl``)   0.432 um x 2.16 um         0.432 um x 2.16 um         kit tracks
``macro_layout``               six SRAMs, MY and R0       n/a                        floorplan
``macro_halo``,                2.16 um                    2.16 um                    floorplan
``macro_row_halo``
``macro_back_gap``             2.16 um                    n/a                        floorplan
``spine_height``               n/a                        54 um                      specification
``column_channel``,            n/a                        6.48 um, 8.64 um           floorplan
``row_channel``
``slice_edge_gap``             n/a                        2.16 um                    floorplan
``slice_layout``               n/a                        two rows of three, R0      floorplan
``pin_groups``, pin order      seven groups               ``pins_rae.tcl``           floorplan
``pin_layers``                 M5, M3                     M5, M3                     kit tracks
``pin_step``                   0.108 um                   0.216 um                   floorplan
``pin_group_gap``              1.728 um                   2.16 um                    floorplan
``pin_end_margin``             n/a                        20 um                      floorplan
``tap_distance``               25 um                      25 um                      kit
**Routing layers**
``signal_layers``              M2 to M6                   M2 to M7                   specification
``clock_layers``               M4 to M6                   M4 to M7                   flow
**Power grid**
M5 straps                      0.12 um, 5.4 um pitch      0.12 um, 5.4 um pitch      flow
M6 straps                      0.288 um, 5.4 um pitch     0.288 um, 5.4 um pitch     flow
M7 strap pairs                 n/a                        0.544 um, 20 um pitch      floorplan
M8 mesh                        n/a                        1.6 um, 20 um pitch        flow
M9 mesh                        n/a                        1.6 um                     flow
``bump_pitch``                 n/a                        50 um                      specification
``pdn_pin_layer``              M6                         M9                         specification
**Scan**
``scan_chains``                8                          8                          specification
``scan_enable_fanout``         24                         24                         flow
**Placement**
``place_density``              0.66                       0.5                        flow
``place_margin_ps``            80                         170                        measured
**Clock tree**
``clock_max_skew``             30 ps                      30 ps                      flow
``repair_corners``             SS, FF                     SS, FF                     specification
``extra_port_buffers``         none                       ``scan_clk``               design
``cts_margin_ps``              46                         144                        measured
hold margin (``cts.tcl``)      5 ps                       5 ps                       flow
**Global routing**
``groute_margin_ps``           0                          66                         measured
``far_row_max_length_um``      n/a                        175 um                     floorplan
**Repair of slew**
``slew_margin_pct``            0                          25%                        measured
``eco_slew_margin_pct``        0                          37%                        measured
**Routed repair**
``eco_setup_margin``           0                          37 ps                      measured
``eco_hold_margin``            5 ps                       5 ps                       measured
=============================  =========================  =========================  =============

The measured values other than the stage margins come from runs 012, 018
and 021, as the settings files record:

* ``slew_margin_pct``: sign-off read 13 top pins up to 383 ps against the
  320 ps limit at SS, where the routed repair saw 4 (run 012); 25% since
  run 018.
* ``eco_setup_margin`` and ``eco_slew_margin_pct``: the routed repair's
  extraction spreads a long wire's coupling along it, while sign-off's hangs
  it on the wire's far end. On the layout of run 019 the repair read setup up
  to 36.9 ps better over the 2,000 worst endpoints and the slew of the far
  row's slow nets 37% lower at the 95th percentile (run 021).
* ``eco_hold_margin``: sign-off read a slice input 1.9 ps short at SS and
  three top inputs up to 1.3 ps short at FF, where the routed repair saw them
  met.
* ``far_row_max_length_um``: far-row output routes that jogged 45 to 51 um
  aside reached 235 um and a 355 ps edge at SS against 320 ps. The bound is
  handed to the router through a hook in ``tools/hooks``.

6.3 Make variables
------------------

The make variables that steer the flow are listed below.

====================  ==============================  ===================================================
Variable              Default                         Use
====================  ==============================  ===================================================
``LEVEL``             ``rae_slice``                   level to build
``THREADS``           8                               threads of every tool call
``SLICE_VIEWS``       ``abstract``                    slice views that the top reads: the early abstract,
                                                      or ``views`` of the finished slice
``ABSTRACT_FROM``     ``5_cts``                       checkpoint of the early abstract
``GDS_ALLOW_EMPTY``   ``fakeram.*``                   cells that may stay empty in the GDS, because the
                                                      kit has no SRAM layout
``PLATFORM_DIR``      ``$FLOW_HOME/platforms/asap7``  kit
``BUILD_DIR``         ``build``                       build tree of the levels
``RTL_DIR``           ``rtl``                         RTL and file lists that synthesis and equivalence
                                                      read
``SDC_DIR``           ``constraints``                 constraints of the flow, sign-off steps and views
``RELEASE_SETTINGS``  empty                           settings file read after each level's own
====================  ==============================  ===================================================

Release 1.4 is built from a patched copy. ``make r14-source`` copies
``rtl/``, ``tb/``, ``model/`` and ``constraints/`` to ``build/r14-source`` and
applies the patches of ``eco/`` and then those of ``r14/``, and the targets
of ``r14.mk`` run the flow, the sign-off steps and the own checks on it with
``BUILD_DIR=build/r14``, ``RTL_DIR`` and ``SDC_DIR`` in the copy,
``RELEASE_SETTINGS=flow/settings_r14.tcl`` and the configurations
``signoff/rae_slice_r14.toml`` and ``signoff/rae_r14.toml``. The release
settings give the slice ``port_buffer_max_um`` of 20: the clock tree stage
puts a buffer at the pin of every input whose nearest load lies further away,
and locks it once legal. In the slice of release 1.4, repair at placement had
left 285 of the 853 input nets with their first load up to 120 um inside,
which tightened those pins' slew limits in the timing view to as little as
242 ps, below what the top's nets to the far row give (run 027). The slice's
routed repair keeps 10% of slew in hand (``eco_slew_margin_pct``).

The release settings give the top three more:

* ``far_row_exit_um`` of 80: the clock tree stage puts a buffer
  (``far_row_exit_buffer_cell``, BUFx6f) below the pin of each far-row output
  whose nearest load lies 80 um or more from the point where its net leaves
  the near row, and locks it once legal. The wire over the near row can hold
  no buffer, and in run 027 a load placed 130 um aside stretched two nets
  from ``u_slice_3/wr_addr`` to 277 um, which read 336 and 322 ps against
  the 320 ps limit. The build of run 028 has 24 of these buffers. At 50 um,
  in a trial build before it, 134 buffers stood along the near row's lower
  edge, where its own pins leave, and the global route crowded there to
  157%.
* ``pdn_m8_pitch`` of 6 um in place of 10 um (Putney-RAE Floorplan, section
  4).
* The top's flow constraints of the copy give the clock pins of the
  dispatcher's entry gates and the merger's gates 30 ps more setup
  uncertainty (Putney-RAE Timing Constraints, section 7).

``make r14 TARGET=...`` runs any other target on it. The stages and settings
are those of releases 1.1 to 1.3, which still build from the released
sources, and the settings above default to off there.

7 Starting a new block
======================

A next block starts from a copy of this repository's ``tech/``, ``flow/``,
``scripts/``, ``tools/`` and make files and takes these steps.

1. Add the level's name to ``LEVELS`` in the Makefile and in
   ``tech/make_tech.py``, so that it gets a layer table of its own, and to
   the synthesis rule in ``tools/``. Write its RTL file list and its
   constraints by mode, with a flow file. The few places that name this
   design's hierarchy (the slice's views in ``flow/common.tcl``, the slice
   master in ``flow/scan_stitch.tcl``) are adapted to the new one.
2. Write ``flow/settings_LEVEL.tcl`` with every specification and floorplan
   value of section 6.2 and all margins at 0, and ``flow/floorplan_LEVEL.tcl``
   and ``flow/pdn_LEVEL.tcl`` for its outline, macros, pins and grid. The
   level starts on the kit's layer table.
3. Build the level to a routed, finished layout (``make gds LEVEL=...``) and
   run ``signoff run --only slack,electrical`` on it, which gives the SS
   extraction and the timer's endpoint slacks.
4. Fit the level's layer table (section 4.3), commit the CSV, and build the
   level again.
5. Judge the new layout with sign-off and ``make check-rc``, then read each
   stage's optimism from ``make check-margins`` at margin 0 and set the
   margins as in section 5.2. A placement margin must be checked on a new
   build, because setup repair only acts where the estimate falls below the
   margin.
6. Repeat steps 3 to 5 until both checks pass on the same layout.

8 Power recovery
================

The flow closes timing with margins before routing and lets synthesis pick
from all three flavours, so both routed levels carry slack that buys no
function. The recovery stage (``flow/recover.tcl``, ``make recover-gds``)
spends that slack on power after routing, on a level's finished database,
without moving a cell or a wire. It was first run for release 1.3 on the
slice of release 1.1 and the top of release 1.2. The plan below was set
before that run, from the figures of run 025.

8.1 Measured power
------------------

The figures of this section come from ``make power-report`` on the sign-off
run of run 025 (release 1.2), which times and prices the layouts as sign-off's
power check does: the bench's workload at SS, with each SRAM counted at
1.5 mW on top of its Liberty power and each slice at its own sign-off power.
The table below splits each level's power by group, in mW.

===================================  ===========  ===========
Group                                Slice        Top (own)
===================================  ===========  ===========
SRAMs (slice) or slices (top)        27.624       222.887
Register clock pins                  5.017        6.210
Clock tree buffers and inverters     2.394        4.095
Combinational logic                  1.332        3.909
Registers, apart from clock pins     0.637        1.220
Port buffers                         0.034        0.153
Hold repair cells                    0.035        0.087
Clock gates                          0.073        0.082
Scan lockup latches and enable tree  0.003        0.050
Total, equal to sign-off's figure    37.148       238.691
===================================  ===========  ===========

By type, the slice's own cells and SRAM tables draw 24.18 mW internal,
2.51 mW switching and 1.46 mW leakage (0.77 mW of it in the SRAMs), and the
top's own cells 9.62, 5.34 and 0.85 mW. The table below gives the cells,
area and leakage of each flavour.

=======  =======  =========  ==========  ==========  ==========  =============
Level    Flavour  Cells      Area, um2   Leakage SS  Leakage TT  Leakage FF
=======  =======  =========  ==========  ==========  ==========  =============
Slice    SLVT     6,931      741         0.464 mW    0.079 mW    0.051 mW
Slice    LVT      11,144     1,612       0.145 mW    0.015 mW    0.008 mW
Slice    RVT      39,246     6,835       0.079 mW    0.006 mW    0.004 mW
Top      SLVT     5,117      563         0.576 mW    0.093 mW    0.059 mW
Top      LVT      12,629     1,750       0.177 mW    0.018 mW    0.010 mW
Top      RVT      42,075     6,844       0.094 mW    0.007 mW    0.004 mW
=======  =======  =========  ==========  ==========  ==========  =============

Every flavour has cells on the worst paths: the worst setup slack at SS at
a cell output is 95.3 ps in the slice and 23.0 ps at the top in all three
flavours, and the worst hold slack at FF is 3.1 ps (slice, LVT) and 0.1 ps
(top). In the slice no cell output has less than 95 ps of setup slack, and at
the top 32 cells have less than 25 ps.

8.2 Classes of change
---------------------

The plan takes one class of change, and leaves downsizing out.

* **Flavour swaps in place.** A combinational cell goes from SLVT to LVT or
  from LVT to RVT, and may take both steps. The flavours of a cell share its
  footprint and pin shapes, so a swap moves no cell and changes no wire.
  Every input pin of a slower flavour has less capacitance in the kit, which
  lowers switching power a little. The swaps may touch combinational cells,
  hold repair cells among them. They leave alone every driver of a clock net
  (the clock tree, its gates and muxes), the registers and latches, SRAMs and
  slices, fill and tap cells, every cell on a port's net (the port buffers),
  and every cell on a path from or to a port. Held port paths keep the
  slice's timing views, and with them the top's budgets, as signed off, and
  at the top they keep the integrator's port timing. Registers are held
  because a register of another flavour loads its clock leaf with another
  capacitance (6% less at RVT than at SLVT), which moves the tree's arrivals
  and with them the register that the port budgets count from: in a first
  call of run 026 that let 120 of the slice's registers change, sign-off
  read 680 of its port paths 0.31 ps shorter in hold at FF, under their
  floors, while the stage, which reads both corners in one session, saw no
  change. The registers' own leakage within reach was about 3 uW.
* **Downsizing in place** is not taken in this release. No cell that the
  stage may touch has a smaller drive with the same pins in the kit (only the
  clock inverters, the clock gates and the barred ``INVxp33`` share them), so
  each downsized cell moves its pins and its nets must be routed again. The
  most it could save is a part of the combinational logic's internal power
  and the switching of its input nets: 0.90 mW in a slice and 3.25 mW at the
  top, 8.6 mW for the unit, of which a one-step downsize of the cells with
  slack would take about a third (about 1.2% of the unit). The ECO of release
  1.2 showed that the router moves wires of untouched neighbours (1,089 nets),
  which the recovery's frozen table forbids, so the gain is not worth its
  reroute until the router can hold the other nets.

The leakage within reach of the swaps is that of the SLVT and LVT cells with
more than 25 ps of setup slack, less what the same cells draw as RVT: 0.576 mW
in the slice (0.464 to 0.011 mW for SLVT, 0.144 to 0.021 mW for LVT) and
0.684 mW at the top. The held classes and the floors of section 8.3 keep part
of it, so the plan expects 40% of it: 0.23 mW a slice and 0.27 mW of the top's
own, 1.65 mW for the unit (0.7%).

8.3 Floors
----------

The stage times each level on sign-off's own parasitics of the released
layout (``signoff run --only parasitics,slack``), with setup at SS and hold at
FF in the functional mode, and checks the shift mode after its swaps. Its
slack still differs a little from sign-off's, because sign-off reads the kit's
libraries and the stage the technology set-up's merged ones. Each endpoint's
floor is therefore the stage's optimism against sign-off at that endpoint,
measured on the released layout before any swap, plus a guard.

=================  =====================  =====================  ====================
Level              Largest optimism,      Guard, setup / hold    Basis of the guard
                   setup / hold
=================  =====================  =====================  ====================
Slice              0.9 / 8.1 ps           10 / 10 ps             flat timing reads
                                                                 the slice's edge up
                                                                 to 5.0 ps worse
                                                                 than its view
Top                6.3 / 1.2 ps           25 / 10 ps             flat timing reads
                                                                 the top's worst path
                                                                 12.5 ps worse than
                                                                 its sign-off
=================  =====================  =====================  ====================

The optimism is that of run 025's layouts; the top is timed with the
recovered slice's views in both the stage and the sign-off run that sets its
floors. The top's output ports read up to 93.6 ps optimistic, because sign-off
takes the budgets from another reference register, but their paths are held.
A swap is kept only where every path through the cell clears the largest
floor of the level, and where it does not move an endpoint under its floor:
the rules that keep it so are in section 8.5. The sign-off slack of every
endpoint then stays at or above the guard, less the stage's own scatter, with
no later pass. The top's worst setup path (23.0 ps at sign-off, 10.5 ps flat)
and its thinnest hold path (0.1 ps at FF, a dispatcher scan path) lie under
their floors, so no cell on them or on a net that they share may change.

8.4 Expected savings and goals
------------------------------

The goals of the recovered levels' sign-off configurations follow from the
plan. The power goal is the level's power less the plan's saving, the top's
with six slices at their own goal.

===================  ================  ===================  =================
Goal                 Slice             Top                  Basis
===================  ================  ===================  =================
``power_mw``         at most 36.90     at most 237.00       37.15 less 0.23;
                                                            238.69 less 6 x
                                                            0.23 and 0.27
``cells_moved``      0                 0                    swaps in place
``nets_rerouted``    0                 0                    no downsizing
``cells_resized``    at most 18,075    at most 17,746       every SLVT and LVT
                                                            cell of the level
===================  ================  ===================  =================

8.5 Where the rest goes
-----------------------

The swaps reach only the leakage of the logic, 4.97 mW of the unit's
238.69 mW (2.1%), and the plan expects well under 5% of the unit. The table
below shows where the unit's power is drawn, from the figures of section 8.1,
and what would take it.

===========================  =========  =======  ===========================================
Group                        mW         Share    What could take it
===========================  =========  =======  ===========================================
36 SRAMs                     165.7      69.4%    RTL: fewer reads per operation (the tag
                                                 and four data banks are read together on
                                                 every hit), or a lower-power memory
Register clock pins          36.3       15.2%    RTL: clock gating of the registers that
                                                 load every cycle (most of the 15,039 of
                                                 a slice)
Clock trees                  18.5       7.7%     another clock tree: gates nearer the root
                                                 and fewer, weaker leaf buffers
Combinational logic          11.9       5.0%     another placement with shorter wires, and
                                                 downsizing (section 8.2)
Registers, other             5.0        2.1%     RTL, as for the clock pins
Leakage of the logic         (5.0)      (2.1%)   the swaps of this stage, counted in the
                                                 rows above
===========================  =========  =======  ===========================================

8.6 The stage
-------------

The stage reads the level's finished database and sign-off's parasitics of
each corner, and writes ``1_recover.odb``, its DEF and the final DEF in
``build/recovered/LEVEL``. It finds the cells that may change by query, as
section 8.2 gives them, and ranks them by the worst slack through their pins
(the clock pin aside). It then swaps them one flavour slower, those with most
slack first, a thousand at a time. After each group the timing is brought up
to date, and swaps whose paths fall under the largest floor, or whose hold
slack falls under the hold floor, go back, the worst half first. Three passes
let a cell take both steps. Two rules keep swaps off paths that do not pass
through the swapped cell:

* A swap lowers the load on the cell's input nets, which speeds up their
  drivers, so every driver of those nets must clear both floors.
* A slower cell gives a slower edge to the cells that it drives, and the
  worst edge at their outputs reaches their other paths. Where an endpoint
  still falls under its floor and is slower than before, every swap in its
  fan-in goes back.

A check (``flow/recover_check.tcl``) replays the swaps on the released
database in each mode and fails where an endpoint under its floor got slower
at SS or FF. The stage runs at the pinned thread count and gives the same
database on every run. The recovered slice's timing views are written from
sign-off's extraction of the released wires, because the flow's own reads
some of the slice's paths up to 41 ps slower and would give the model a
minimum period above the clock's. The hand-off of release 1.3 carries
sign-off's extraction for both levels for the same reason.

8.7 Results
-----------

Run 026 recovered both levels of release 1.2 and signed them off. The slice
fell from 37.15 to 36.80 mW and the unit from 238.69 to 235.93 mW (1.16%),
both within the goals. The stage swapped 11,668 cells of the slice and 10,825
of the top, moved none and rerouted no net; the SLVT share fell from 12.09%
to 2.89% in the slice and from 8.55% to 0.95% at the top. Sign-off's timing
of both levels, compared endpoint by endpoint with the released layouts, made
no endpoint under its floor slower, and the stage was within 15 ps of
sign-off at every one of the 2,000 worst endpoints.
