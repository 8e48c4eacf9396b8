r04: Clock tree: macro clock pins on the register tree
======================================================

The ten memories were taken off ``clk`` before the tree was built and hung on
it afterwards, each through a buffer of its own (``clkbuf_macro_*``). The
first attempt fed that buffer from the input net of the nearest leaf, found
by distance alone. Leaves sit among their registers, 20 to 40 um from the pin
edges, so the memories came out late and far apart.

The stage now ranks every net of the ungated tree within 40 um of the pins by
the arrival of its driver plus the buffer and the wire, times the best twelve
with the buffer connected and keeps the one that lands nearest the target.
The target is the mean register arrival less 25 ps, which the 50 ps hold of
the memory inputs prefers over setup, since their read and write paths have
slack to spare.

================================  =====================  ====================
slow corner (SS)                  nearest leaf           ranked and timed
================================  =====================  ====================
mean register arrival             247 ps                 247 ps
memory clock pins against mean    -56 to +73 ps          -32 to -10 ps
================================  =====================  ====================

After routing, at SS the memories lie between -26.5 and +7.9 ps of the mean
(232.7 ps), and at FF between -18.8 and +8.3 ps (mean 141.0 ps). Two
(``u_slide.u_sum_re``, ``g_lane[1].u_solver.u_copy_b``) ended above the
mean, because no tree net in reach was early enough.

Hold margin
-----------

A trial with a hold margin of 10 ps after the tree inserted 9,022 hold
buffers. Most ends were scan shift paths (``SI`` pins) with 0 to 10 ps of
slack at FF. With a margin of 5 ps the stage inserts about 4,900, and the
routed repair keeps the same margin on extracted wires. A margin of 2 ps
saved 700 buffers but left -3.5 ps of hold at FF on the global routes and
one more crowded gcell, so 5 ps stays.

Unchecked: the memory arrivals are judged at SS only when the feed is chosen.
