Hand-off views of the R10 layout
================================

The views that the chip takes from the block were rebuilt from the final
layout of run R10 (``6_1_antenna``) and the parasitics of its whole sign-off
run, with two threads, in about a minute.

Cause
-----

The hand-off of R08 wrote its abstract with every layer closed over the
die, met4 included, so the chip's router could never run the
sample-distribution bus over the block on the reserved tracks. Its timing
views came from an extraction of its own instead of the sign-off's
parasitics, its constraints sourced ``constraints/block.sdc`` and the
sign-off's helper, and nothing checked any of the views. The integration
notes put the clock pins on met3, where the layout has had them on met4
since commit fd72602.

Fix
---

* The abstract reopens every reserved met4 track that passes no SRAM, 0.30 um
  to each side of the wire, and gives the strips between a design rule
  width of 0.30 um.
* The netlist leaves out fill, decap and tap cells and keeps the diodes.
* Each mode's constraints are written by the timer on the sign-off's
  slow-corner parasitics, so that they stand alone.
* Each timing view is written on the sign-off's parasitics of its corner,
  with one corner loaded, and carries the clocks' uncertainty in its port
  arcs.
* ``make handoff`` checks the parasitics' source, the abstract, the
  constraints and the views, and stops at the first that fails.

From the run::

    reserved tracks: 657 on met4, 450 in 5 SRAM x ranges, 207 open, 0 obstructed
    cover: 1356491 shapes on met1, 416816 shapes on met2, 184036 shapes on met3, 63197 shapes on met4, 0 not covered by the abstract
    clearance: 0 shapes of the block on met4 closer to an open track than their width allows
    antenna areas: 212 pins, 0 differ from the cells that their nets reach
    build/handoff/rdt_func.sdc: read cleanly
    build/handoff/rdt_shift.sdc: read cleanly
    shift: 1256 tables, 0 looser in the view

.. list-table::
   :header-rows: 1

   * - view
     - R08 hand-off
     - R10 hand-off
   * - reserved met4 tracks open in the abstract
     - 0 of 207
     - 207 of 207
   * - parasitics of the views and in the hand-off
     - own extraction
     - the sign-off's
   * - constraints
     - source a file and the sign-off's helper
     - plain SDC, read without warning
   * - clock uncertainty in the views' port arcs
     - none
     - 0.35/0.05 ns on ``clk``, 0.6 ns on ``hclk``
   * - checks in ``make handoff``
     - none
     - parasitics, abstract, constraints, views (each also read by the
       timer)

Each check was seen to fail:

* ``check_abstract.py`` on the R08-style abstract: 207 tracks obstructed.
  With every gap widened by 0.3 um on each side: 4,149 shapes not covered.
  On a copy of the DEF with a 3.2 um strap 0.35 um from the track at
  x = 5.06 um: one shape too close. ``make handoff`` with
  ``reserved_clearance`` set to 0.20 stopped at the abstract check.
* ``check_sdc.py`` on ``constraints/func.sdc``: line 17 is not plain SDC
  (``source``). On a file naming a missing port: ``Warning 366 ... port
  'nosuch' not found``.
* ``check_views.py`` on a view written without the case analysis, against
  the functional view: 41 tables looser, all early clock-to-output of
  ``ahb_hrdata``. On a view with a misspelt timing type, the timer's read
  gives ``Warning 1244 ... unknown timing_type``.
* ``check_parasitics.py`` against a report that records another digest of
  the DEF, and ``make handoff`` with the parasitics folder missing.
* ``add_uncertainty.py`` on an uncertainty between two clocks, and on a
  Liberty file without the writer's note on early times.
* ``integration_tables.py`` on a chain list with two flops swapped: chain 0
  is not stitched in that order.
* The timing-view step with a second corner's library read ahead of it:
  three libraries loaded.

Open and unchecked:

* The GDS is the layout's own; its DRC and LVS are the sign-off's of R10,
  not repeated.
* The views are written without driving cells. In that session the block's
  worst hold slack at ff reads -0.006 ns (``ahb_hwdata[18]`` with an ideal
  edge), against +0.063 ns with the specification's driver. The view's
  hold arc is a table of the input slew, so the chip sees the figure for
  its own driver.
* The hand-off SDC keeps the reference registers that the timer picks at
  ss; at ff the worst hold slack reads 0.063 ns with it, 0.071 ns with the
  source constraints.
* The audit in the hand-off still fails on 152 clock-trunk faults.
