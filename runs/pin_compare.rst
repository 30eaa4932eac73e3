Pin comparison of the two revisions
===================================

The specification asks that revision B keep every north, south and west pin at its base coordinates and keep the
east pins in their order on its new east edge. ``make pin-compare`` checks this on the hand-off pin lists
(``flow/pin_compare.py``, plain Python). It takes each revision's die size from its LEF, sorts every pin to the
edge it stands on, and then wants the north, south and west pins at the same coordinates on the same layer, and
each east pin on revision B's east edge at the same height and the same distance from the edge. The east pins must
also come in the same order from south to north. Any difference, a pin in one list only, or a line it cannot read
exits 1.

It ran on run C's views (commit 5ed75ee, built from an empty ``build/`` at commit 5a256b4) with the script of this
record, with the same result as on run A's and run B's:

.. code-block:: text

   revision B build/kangri_mud_revb/views/kangri_mud_revb_pins.csv (2686.56 x 2420.52 um), east edge 218.40 um in
   north  121 pins compared, largest move 0.000 um (same coordinates and layer)
   south   30 pins compared, largest move 0.000 um (same coordinates and layer)
   west    36 pins compared, largest move 0.000 um (same coordinates and layer)
   east   291 pins compared, largest move 0.000 um (height and order on the new edge)
   PASS pin comparison: 478 pins, none moved

All 478 signal pins were compared. The east pins moved 218.40 um west with the edge, as they should, and none moved
otherwise.

Seen to fail
------------

A copy of revision B's pin list was made in a folder of its own, with ``scan_in[3]`` 0.48 um further east (one
site) and the heights of ``llr_tdata[0]`` and ``llr_tdata[1]`` exchanged, and given to the target as
``VIEWS_kangri_mud_revb``:

.. code-block:: text

   south   30 pins compared, largest move 0.480 um (same coordinates and layer)
   east   291 pins compared, largest move 1.260 um (height and order on the new edge)
     llr_tdata[0] (east) moved from (2904.600, 1778.700) to (2686.200, 1779.960), 1.260 um off its place
     llr_tdata[1] (east) moved from (2904.600, 1779.960) to (2686.200, 1778.700), 1.260 um off its place
     scan_in[3] (south) moved from (1295.040, 0.360) to (1295.520, 0.360), 0.480 um off its place
     east pin 145 from the south is llr_tdata[0] in the base, llr_tdata[1] in revision B
     east pin 146 from the south is llr_tdata[1] in the base, llr_tdata[0] in revision B
   FAIL pin comparison: 5 differences in 478 pins

``make`` stopped with ``Error 1``. A missing pin list and a list with an unreadable line each gave a ``FAIL`` line
and exit 1 as well.

Not checked
-----------

The comparison reads the pin lists, which the views stage writes from the routed database. That each list matches
its LEF is checked by ``make views-check`` (record views_readback), and the GDS pins are not compared. The supply
straps are not compared, since revision B has 35 of each net where the base has 38, and the shape of a pin is taken
as its centre only.
