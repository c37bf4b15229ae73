Utilization check, first runs
=============================

``make check-utilization`` runs ``checks/utilization.tcl`` in a session of
the router on the reduced revision's final database. It counts the plan's
figure: the area of the standard cells, without fill and decap cells, plus
the eight SRAMs, over the core area. Fill and decap cells are spacers in the
kit's LEF and are left out by class and by name. Antenna diodes, tie cells
and every buffer count. The check passes within 55% plus or minus 1 point,
and fails with fewer or more than eight macros.

Tolerance
---------

The requirement is 55% at the outline computed at RTL freeze. Two things
move the final figure away from that outline's 55%, and we allow 1 point
for them:

- Snapping. The outline script rounds margins and the row count up, then
  adds rows until the 2:1 die lands on the site grid, which happens every
  fourth row (3.78 um rows, 0.48 um sites). The reduced core can therefore
  be up to four rows (15.12 um of about 1,100 um) taller than the formula
  asks, which lowers the utilization by up to 0.75 point. The strip is
  rounded to whole rows, worth 0.09 point either way.
- Resizing and buffering of the reduced revision after the freeze. One
  point is about 27,600 um2 of cells, 4% of the final standard-cell area.

A narrower band would fail an outline frozen correctly. A wider one would
pass an outline that was never recomputed from measured area, as the
current one shows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - CELL_AREA_UM2 in the outline
     - Core (um2)
     - Cells (um2)
     - Utilization
     - Verdict
   * - reduced, final
     - 740,000 (planning estimate)
     - 2,764,521
     - 665,469
     - 52.43 %
     - fail
   * - reduced, final, outline from measured area
     - 665,469
     - 2,633,094
     - 667,086
     - 55.10 %
     - pass

The SRAMs add 783,838 um2 in both. The current outline still comes from the
planning estimate of 740,000 um2, while the final standard-cell area is
665,469 um2, so the reduced revision sits 2.6 points low. To see the
intended result we rebuilt both revisions in a separate build with
``CELL_AREA_UM2=665469`` on the make command line. The reduced die became
2,479.680 x 1,115.100 um and the check passed at 55.10%. Setting
``CELL_AREA_UM2`` in ``flow/config.mk`` to the measured figure at RTL freeze
is the fix. The miss stands until then.

Failing input
-------------

The base revision's final database is a bad input, because its core is a
tenth taller::

   core 3086418 um2, die 3226206 um2
   FAIL utilization 46.97 %, target 55.0 % within 1.0 points
   UTILIZATION CHECK FAIL

``make checks-selftest`` repeats this run. A database path that does not
exist stops make before the session starts.

Not checked
-----------

- The database under ``build/reduced``, which did not exist yet.
