=====================================================================
Run rf_cluster_signoff: the top's first whole sign-off run and its faults
=====================================================================

``signoff run signoff/rf_cluster.toml -j 6`` ran on the top of run rf_cluster_route (commit 0ab6aab, final
database, GDS and the partition's final views of run rf_part_final). It was stopped after 5,100 s inside
``drc``, the last check, to free memory for the ECO runs; every other check had finished.

Results
=======

.. code-block:: text

    PASS  lock size structure design crossings equiv placement grid bench rtl coverage parasitics macros
          corners power ir exceptions clocks constrained sdc mutants
    FAIL  lvs          0 of 3 items passed
    FAIL  electrical   16 of 19 items passed   (11 pins over the 0.32 ns slew limit at SS, worst 0.4012 ns)
    FAIL  slack        51 of 54 items passed   (hold at FF -6.3 ps, eng2_evt_valid to _58284_/D, 4 endpoints)
    FAIL  gatesim      0 of 22 items passed
    FAIL  routing      5 of 25 items passed    (35,670 markers)
    not finished: drc

Static drop passed at the top: in sign-off's own voltage reports the worst cell pin is at 0.6915 V on VDD
(1.22% of 0.7 V) and at 8.5 mV on VSS (1.21%), against the 2.0% limit, fed at the 300 feed points under the
bumps. Power counts each partition with the 38.85 mW of its own run.

Four faults, each traced to its cause
=====================================

Gate simulation. Every run stopped at 1 ns on the fill buffer's credit assertion inside a partition. Gate
simulation starts every flip-flop at a random or all-one value, and the top's reset synchronizer and four-stage
reset pipeline hand such values to the partitions' reset for the first cycles, so the check fired on power-up
state. With the check waiting for the first reset, the next run stopped at 4 ns on the dual-clock FIFO's
check, where a short power-up pulse had counted as a reset. Each of the eleven checks in the RTL now waits
until its reset has been held for 12 cycles (every reset is held for at least 16 bus cycles); synthesis reads
the checks as before, and both synthesized netlists are byte-identical to the frozen ones (commit de053b2).
``signoff run --only gatesim,rtl,coverage``: gatesim 22 of 22, rtl 6 of 6, coverage 3 of 3; the partition's
bench 16/16, rtl 6/6, coverage 3/3, gatesim 24/24 and mutants 2/2 pass with the change.

LVS, placement of the north row. ``gds/cells`` found the four mirrored partitions of the north row one
partition height too low in the GDS. ``gds.py`` named the partition's LEF by a relative path, which KLayout
looks up beside the DEF; not finding it, it placed the macro without its size, so the MX copies were mirrored
about their DEF origin. The LEF paths are now absolute, and a missing one stops the script (commit a4c6610).
``--only lvs,routing`` after that: lvs 6 of 7 items.

LVS, four M2 wires. ``gds/wires`` missed four M2 wires of scan-enable nets, each at a router stub such as
``( 176700 * ) ( 176697 * 0 )``: three nm long, ending with an extension of zero. The database extends the
segment before the stub by half a width past the stub's end; KLayout joined the stub into the path ("short-edged
begin or end segments") and ended the path at the stub. ``gds.py`` now draws such an end segment as a path of
its own (30 in the top's DEF); a probe of the four places in the new GDS finds them covered (commit a4c6610).

Routing. The top's final database had no patches at all (the router's RECT shapes that fill minimum areas):
the routed database held 5,213 in its first 3,000 nets, the final one none, and sign-off counted 27,636 Min Area
markers on M2 and 2,169 Corner Spacing on M3 among its 35,670. A test on the partition showed the cause:
``extract_parasitics`` reorders the wires that it extracts and drops their patches (1,306 before, 0 after, in
2,000 nets), and the top's final stage wrote its database after extracting. It now writes the database first,
and the ECO stages take their parasitics from ``flow/scripts/extract.tcl`` in a session of their own. The
partition's final stage never extracted, which is why its own run had three markers.

The remaining items, hold at FF (-6.3 ps, four endpoints at engine event inputs), the 11 slew pins and the
trunk's Rect Only markers, are the ECO's (run eco_route).
