The monitor site, open in the top's LEF and checked on the routed top
=====================================================================

Release 1.0's top LEF obstructed every routing layer over the whole block, the
300 x 300 um monitor keep-out included, and the integration notes told the chip
team to cut the square out by hand. The floorplan check judged the keep-out on
the placed DEF only, because the flow's final DEF leaves out the routing
obstructions, and the square's position was written as numbers in three layout
scripts.

Changes
-------

- The square is set once, as ``MONITOR_KEEPOUT = 1479.44 0 1779.44 300`` (um)
  in ``flow/msf_top/keepout.mk``, which the top's flow configuration and the
  Makefile include. ``floorplan.tcl``, ``rows.tcl`` and ``strip_region.tcl``,
  the floorplan check, the LEF writer and the checks below all read it from
  there. With the change the placed top was the same, byte for byte, as r22's.
- ``scripts/open_monitor_site.py`` rewrites the top's abstract after the
  abstract step: every obstruction on Metal1 to TopMetal1 and the vias up to
  TopVia2 is clipped out of the square, and on TopMetal2 only the parts of the
  supply straps that cross the square (read from the routed DEF's special
  wiring) stay obstructed. It fails on a pin inside the square.
- ``scripts/check_lef.py --keepout`` reads the routed shapes of the DEF and
  fails on an obstruction inside the square below TopMetal2, on a TopMetal2
  obstruction there that is not a strap, on a strap left unobstructed, and on
  routed metal outside the square that no obstruction covers. The hand-off
  read-back runs it on the top's LEF.
- ``make keepout-top`` (``scripts/check_keepout.tcl``) reads the routed top's
  database and fails on any instance, row, regular wire, special wire other
  than TopMetal2 supply, fill or pin inside the square.

All of these and their failing cases run in ``make signoff``.

Results of the clean clone of record r26 (commit 590d4ca)
---------------------------------------------------------

The writer found 12 supply shapes on TopMetal2 in the square and wrote 3
rectangles for each of Metal1 to TopMetal1 (one as generated) and 15 on
TopMetal2 (the straps: ``VSS`` at y = 13.78 to 17.78 um and every 50 um above,
``VDD`` at y = 38.78 to 42.78 um and every 50 um above, each across the whole
die). The LEF check passed against 737,543 routed shapes on 7 layers.
``make keepout-top`` passed: no instances, rows, regular wires, fill or pins in
the square, 12 supply shapes on TopMetal2 and nothing else, and the database's
placement blockage and routing obstructions on Metal1 to TopMetal1 in place.

Failing cases, each seen to fail for its reason in that run:

=====================================  =================================================================
bad input                              the check's finding
=====================================  =================================================================
Metal3 obstruction over the site       obstruction on Metal3 covers 22500.0 um2 of the monitor site
(``--cover-keepout Metal3``)
opening 20 um wider than the site      routed metal on Metal1 to Metal4 outside the monitor site is not
                                       obstructed (411 shapes of 77 nets on Metal1, first at
                                       1779.84, 294.62)
straps' obstructions dropped           routed metal on TopMetal2 inside the monitor site is not
                                       obstructed: 12 shapes of 2 nets
a Metal3 wire of net ``_0292_`` drawn  keepout: FAIL wires of 1 net on Metal3 (_0292_)
into the square of a copy of the
routed database
=====================================  =================================================================
