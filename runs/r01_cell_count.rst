r01: cell count and the choice of LANES
=======================================

The whole RTL was synthesized at the SS corner with LVT and SLVT cells, as
the flow's synthesis step does, at each accepted value of ``LANES``. The
logic cells are counted as the sign-off command counts them, buffers and
ties aside.

=====  =======  ===========  ======  ======  ==========  ================
LANES  cells    logic cells  flops   macros  area (um2)  worst slack (ps)
=====  =======  ===========  ======  ======  ==========  ================
1      52,434   52,323       12,508  8       11,069      -89
2      83,198   82,940       17,776  10      16,048      -58
3      112,956  112,648      23,211  12      21,035      -99
=====  =======  ===========  ======  ======  ==========  ================

``LANES = 2`` comes nearest to the estimate of 85,000 cells (2.4% under it)
and is the build value. ``LANES = 3`` would also exceed the 110,000 cells
that one sign-off run fits on this machine. The slacks are the synthesis
tool's own figures with ideal clocks and fan-out wires, before any repair,
and its layout estimate called the clock met at ``LANES = 2``.

The LANES 1 and 3 runs were made with ``LANES=1 make synth`` and
``LANES=3 make synth`` into separate build folders, on the RTL of commit
a889ccf. The first synthesis at ``LANES = 2``, on an earlier snapshot of the
same RTL, gave 83,036 cells (82,675 logic cells).

The locked limits plan 170,000 cells, twice the estimate of 85,000 in the
statement of work. That figure is listed as a misstated limit in
signoff/pending.
