==============================================================================
Run eco1_first: functional ECO 1 on release 1.3's final top, first pass
==============================================================================

The run applies revision 1 of the top to the final top database of release 1.3 (commit 561618e) on the
build folder of run release_repeat, on a machine of 15 cores at 2.0 GHz. It is the first pass of the ECO and
is not signed off.

1. Comparison of the two syntheses
==================================

Both syntheses were run again by the release's synthesis script with their generic designs kept, and each
gave the netlist that it names byte for byte. ``make eco1-compare`` (``compare/summary.txt``):

.. code-block:: text

    registers compared     6579
    registers unchanged    6561
    registers changed      18
    registers new          16
    cone cells to add      174
    release nets reused    138
    release cells freed    88

The changed registers are the pull reply storage bits 7:0 of both entries, the pull output register's bit 28
and the TAP's data register bit 28. Simulation proposed the reused nets, and three proof passes dropped the
34 that were not equal. ``make eco1-compare-bad`` fails on a renamed register and on a shared name.

2. ECO stage and route
======================

The change stage added 190 cells, removed 32 start cells left without a load (30 cone cells and two hold
buffers of split scan links), moved none, and routed 410 nets again. The 16 new flip-flops joined chain 17
(6,337 links before, 6,353 after) on four bus_clk leaves, reaching a fanout of 28, the largest of the chain
at the start. Hold repair on the new nets found no miss. The first detailed route went from 1,613 to 0
violations in seven passes (1,314 s). The final stage's report read setup +82.7 ps core_clk and +71.4 ps
bus_clk at SS, and hold +15.6 ps core_clk and +10.0 ps bus_clk at FF (release: +76.8, +71.3, +11.7, +10.5).
The new flip-flops' clock arrival lies within 7.6 ps of their neighbours' (``make eco1-sinks``).

3. First sign-off run
=====================

``signoff run signoff/rf_cluster_eco1.toml --record`` on the first route: equiv, rtl, slack (54 items), drc,
lvs, crossings, electrical and grid passed. It failed on bench, coverage, mutants, gatesim, power and ir,
since the bench patch did not exist yet and the release bench expects ID 0x0052_4601; on frozen, since the 32
removed cells were not yet listed; on goals; and on routing:

.. code-block:: text

    fail rules/Metal_Spacing/M6: 13 ... _06403_ and bus_clk_east_2 at 191.192 120.096 um,
         core_clk_east_2 and eco1_net_31232 at 185.084 112.672 um and 10 more

The detailed router had reported none. The change stage now routes the new and changed signal nets on M2 to
M5, below the trunks, and the second route went from 1,759 to 0 violations in seven passes. The frozen
exceptions are written from the stage's report by ``make eco1-frozen``. The second route has not been signed
off, and the ECO's own checks (flat timing, insertion, flat IR, gate runs, hand-off views) have not run on it.
