r05: Global route: crowded gcells at the M5 straps
==================================================

The first global route after the tree left 20 gcell edges one track over the
derated capacity (adjustment 0.25), all on the horizontal layers (M2, M4,
M6) and all on gcells that an M5 strap crosses, in the lane 1 multiplier
around (142 to 154, 83 to 97) um. The strap's via stacks down to the M2
rails take horizontal tracks there, and the multiplier stands at 76% density
once the clock and hold buffers are in (68% over the core).

::

  [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (134.5, 91.2) (136.8, 93.5) um: 103% of what detailed routing can fill

Fixes, in order:

1. Placement runs routability driven with a swelling target of 0.85, so that
   the densest areas keep room for the buffers that come after placement.
   A target of 1.0 did nothing (the estimate stood at 0.993 of it).
2. After the repair on global routes, the cells within 1 um of each crowded
   edge are padded by a site on each side for one legalization and their
   nets routed again, reaching 1 um further each round, three rounds at
   most. An incremental route that finds nothing crowded keeps the old
   markers (GRT-1279), so the markers are cleared before each route.

==============================  =====  ===========  ==========  ==========
crowded gcell edges             first  target 0.9   target      with M5
                                                    0.85        guards
==============================  =====  ===========  ==========  ==========
first global route              20     11           7           6
after repair and incremental    20     --           1           1 to 4
after spreading                 --     --           0           1
==============================  =====  ===========  ==========  ==========

Tried and dropped: 100 congestion iterations (stops at the same 20), a
lower adjustment on M2, M4 and M6 (6 edges, tightest area up to 106%), no
timing weight on nets (4), a hold margin of 2 ps (5 after repair), and
spreading rounds of 2 um steps (1,143 cells moved, still 1 edge).

Open: the routed run keeps one edge one track over at (142.5, 90.6) um,
which only passing nets use. The stage reports it and goes on, and the
detailed route closes with no signal marker. On the trial grid with all M7
straps in place (see the record on M7 straps) the first route leaves 3
edges and one spreading round clears them.
