Pin comparison, first runs
==========================

``make check-pins`` runs the floorplan check (``flow/checks/check_floorplan.py``)
on the final DEF of each revision, the reduced one against the base
revision's pin order file. It judges only the check's pin item, which holds
the zero-difference comparison of west, south and east pins, no west or
east pin in the north strip, and the north pin order. The other items of the
floorplan check are printed and left to ``make check-floorplan``. A missing
DEF or pin file, or a report without its verdict line, fails the target.

Results
-------

On the final DEFs of a build of the flow under its own ``BUILD_ROOT``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Pin item
     - Whole floorplan check
   * - base
     - ``PASS pins: 210 ports``
     - pass
   * - reduced
     - ``PASS pins: 210 ports``
     - pass

Failing inputs
--------------

- sym_valid moved from y = 886.56 um to 880.00 um in the reduced DEF
  (``tests/cases/move_pin.py``) fails with ``pin order file and layout
  disagree on sym_valid``. ``make checks-selftest`` repeats this run.
- sym_valid moved by one track (0.48 um) in both the reduced DEF and its
  pin order file fails with ``sym_valid moved from the base revision``.

A weakness
----------

The check compares each layout pin with its pin order file within 1.0 um,
and the pin order files of the two revisions exactly. A pin moved by one
track (0.48 um) in the reduced DEF alone, with the pin file left as it was,
passes. The comparison between the two layouts is therefore zero only to
within 1 um. A direct comparison of the two final DEFs would close this.

Not checked
-----------

- The DEFs under ``build/base`` and ``build/reduced``, which did not exist
  yet.

Exact comparison of the layouts
-------------------------------

The pin order files hold each pin's place to the track, and the check held
the layout to its file within 1 um, so a pin moved by one track (0.48 um) in
the reduced DEF alone still passed. The check now also reads the base
revision's final DEF and requires every west, south and east pin of the
reduced DEF to have exactly the same place, layer and shape.

On the layouts of the RTL freeze (runs/signoff_freeze.rst) both revisions
pass. A copy of the reduced DEF with sym_valid moved from y = 886.56 um to
887.04 um fails::

   FAIL pins (1): 210 ports
     sym_valid differs from the base revision's layout
   FLOORPLAN CHECK FAIL

The same copy passed the check without the base DEF.
