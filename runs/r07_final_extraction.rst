r07: Final timing: extraction not handed to the timer
=====================================================

The first final stage reported hold at FF of -28.7 ps (TNS -1,296 ps) and
setup at SS of +62.5 ps, where the routed stage had shown +7.4 ps and
+18.8 ps on the same wires. The worst paths ran into the memory address pins
with no wire delay at all. ``extract_parasitics`` keeps its result for
``write_spef`` and does not annotate the timer, and the routed stage had only
looked right because the repair had left its own parasitics in the session.
The first hand-off Liberty files were written on the same bare wires.

Each stage that times extracted wires (route, final, handoff) now writes the
SPEF and reads it back.

=============================  ============  ============
final stage                    before        after
=============================  ============  ============
SS setup WNS                   +62.5 ps      +18.8 ps
SS hold WNS                    -12.0 ps      +19.9 ps
FF setup WNS                   +251.8 ps     +225.9 ps
FF hold WNS                    -28.7 ps      +7.4 ps
=============================  ============  ============
