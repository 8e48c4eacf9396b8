r06: Detailed route: memory pin columns under M5 tracks
=======================================================

The first detailed route ended with 688 markers and did not converge. 675 of
them lay on one column, x = 151.25 um, the pin edge of both
``g_lane[*].u_solver.u_copy_a.u_macro`` (M4 metal spacing 342, shorts 138,
end-of-line 130, and V5 cut shorts). The memory pins are 24 nm squares on
M4. At that placement an M5 track runs right over the pin column (151.26 um)
and the router dropped vias onto neighbouring pins, whose M4 enclosures
cannot be spaced.

::

  [WARNING DRT-9910] 688 violations are left after 4 rounds; this layout does not close.
  [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above

The routing stage now puts an M5 obstruction along each memory's pin column.
A guard of the pin width alone left four markers at the ``rclk`` pins of
``copy_a``, where a via on the next M5 track (151.31 um) reached into the
memory's VDD pin. A guard 60 nm wider on each side cleared them.

==========================  ============  ================  ===============
markers after detailed      no guard      guard of pin      guard of pin
route                                     width             width + 120 nm
==========================  ============  ================  ===============
signal nets                 677           4                 0
supply nets (grid)          11            11                11
==========================  ============  ================  ===============

Open: the 11 grid markers come from the power grid stage and the router does
not move them. At x = 54.63 um (y = 73.0 and 83.8 um) and x = 15.27 um
(y = 8.6 um) the M7 strap is cut into two pieces 32 nm apart where an M6
strap lies inside an M8 strap, and the two V7 arrays on either side stand
too close (V7 cut spacing, M7 end-of-line). They need a change in the grid.
