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

Whole run on the ECO'd top
==========================

``signoff run signoff/rf_cluster.toml -j 8 --record`` at commit e088a1d ran every check, drc included, on the
top of run eco_route (commit 9fe8314: ``7_fix.odb`` as the ECO left it, its final database and GDS) and the
partition of run rf_part_final, in 68 minutes. It ended ``SIGNOFF FAIL``: 26 checks pass, drc fails, and
routing and levels are open (the partition's own run is OPEN).

.. code-block:: text

    PASS  lock size structure crossings design equiv bench placement coverage grid macros rtl gatesim
          parasitics electrical slack corners power lvs exceptions clocks constrained sdc ir mutants goals
    OPEN  routing  5 of 9   corner spacing M2 57, M3 112; Rect Only M6 6, Metal Spacing M6 1 (clock ports)
    FAIL  drc      3 of 8   M2.S.6 57, M3.S.6 110, M4.W.3 4,787, M6.W.3 18, M7.W.3 3
                            (245 of the die's 1,225 windows; 471,496 markers in 18 rules that stock blocks
                            also break are not judged)
    OPEN  levels   0 of 1   rf_part OPEN

Slack: setup +103.4 ps (SS, func and mbist), hold +3.7 ps (FF, ``eng6_evt_engine[2]`` to ``_54570_/D``),
+14.1 ps (TT), +22.5 ps (SS). Electrical: no pin over, worst slew 0.3113 ns at SS. IR: 1.2177% on VDD and
1.2143% on VSS at ``u_part5``, against 2%. Power 323.1 mW. Mutants: 26 is now caught by the bench's
Test-Logic-Reset case; 99 (control) survives.

The drc rules, by cause:

- M2.S.6 and M3.S.6 (min. corner-to-corner spacing, 20 nm) are the routing check's corner spacings seen in
  the GDS (run eco_rounds).
- M6.W.3 and M7.W.3 forbid a width that is an even multiple of the layer's minimum. The trunk's rule doubles
  the width on M6 and M7, and the deck marks the ends of those wires. The rule needs an odd multiple.
- M4.W.3 lies on 216 x 96 nm M4 enclosures of the partition's power-grid vias onto its SRAMs' 96 nm M4 power
  pins (vias ``via4_5_216_96_2_1_250_58`` and ``VIA45_1_3_58_58``), inside the SRAMs' outlines. The
  partition's own run passes drc on the same GDS with the SRAMs as black boxes whose pins count as metal; the
  top's run reads the partition's GDS, in which the SRAMs are empty cells, and marks the enclosures alone. It
  stands in ``signoff/pending`` as a row of the command's own, with the partition's run standing in.

Each rule has its row in ``signoff/pending``.

Whole run after the fix round
=============================

The same command at commit 6f448e0, with the pending rows above in place, ran on the top that commit 708f4d7
builds: the ECO's database after one fix round (run eco_rounds), in which the clock ports' nets left the
trunk rule. It took 75 minutes beside the partition's reroute and ended ``SIGNOFF OPEN``: 26 checks pass, and
every failure is on the pending list.

.. code-block:: text

    OPEN  routing  5 of 8   corner spacing M2 28, M3 96, M4 1 (the M6 markers at the clock ports are gone)
    OPEN  drc      3 of 8   M2.S.6 28, M3.S.6 95, M4.W.3 4,787, M6.W.3 18, M7.W.3 3
    OPEN  levels   0 of 1   rf_part OPEN

Slack: setup +102.9 ps (SS), hold +3.6 ps (FF), +14.2 ps (TT), +22.5 ps (SS). Electrical, lvs (7 of 7),
gatesim (22 of 22), ir (1.2177% on VDD, 1.2143% on VSS) and mutants pass as before; power 323.1 mW. The
synthesized and final netlists are the same as in the run before, so the gate-level BIST and scan results of
run flat_eco stand for this top.
