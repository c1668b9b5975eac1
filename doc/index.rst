.. ===========================================================================
.. index.rst : Putney-RAE documents
.. ===========================================================================

=====================
Putney-RAE Documents
=====================

The documents of Putney-RAE are listed below. The specification is the plan
of the design, and the interface specification is the reference for
verification.

=========================  ========================  ===================================================
Document                   File                      Content
=========================  ========================  ===================================================
Specification              ``specification.rst``     design, performance, memories, clocking, floorplan
                                                     and budgets, derived
Interface specification    ``interface.rst``         ports, records, registers, ordering outcomes,
                                                     reset, pin order
Pipeline                   ``pipeline.rst``          slice pipeline stage by stage
Protocol models            ``protocol_models.rst``   message and pipeline models, what they check and
                                                     leave out
Floorplan                  ``floorplan.rst``         outlines, macro and pin placement, power grid
Constraints                ``constraints.rst``       clocks, port budgets and exceptions by mode
Verification plan          ``verification.rst``      testbench, runs, own checks, flat timing, scan
                                                     shift and results
Layout flow                ``flow.rst``              technology set-up, cell lists, layer tables, stage
                                                     margins and settings for the next blocks
Integration notes          ``integration.rst``       views, pins, port timing, clocks, reset, scan,
                                                     power and host port for the chip
Correlation                ``correlation.rst``       layer R and C against extraction, pre-route
                                                     capacitance and stage margins of both levels
Design review              ``design_review.rst``     review findings, fixes and covering runs
Functional ECO 1.2         ``eco.rst``               the ECO of release 1.2: change, timing, scan,
                                                     procedure, frozen layout and goals
Release notes              ``release.rst``           releases 1.0 to 1.2: commits, verdicts, hand-off
                                                     contents and known limits
=========================  ========================  ===================================================
