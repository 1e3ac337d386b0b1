=====================================================================
Run eco_rounds: fix rounds judged by a check of the whole block
=====================================================================

The ECO route holds every net it does not reopen as a special net (run eco_route), and sign-off then found
corner spacings between rerouted and held nets that the router had not reported: 257 on the partition and 169
on the top. This run adds a check of the whole database to the ECO's fix rounds, measures how many markers a
round leaves, and tries two other ways of routing the partition's ECO.

The check of the whole block
============================

``flow/scripts/eco_check.tcl`` runs the router's own checker (``drt::check_drc``) on a database in which every
net is an ordinary net again. On the routing's gcell grid of 0.57 um it reported markers that neither the
router nor sign-off had found. The grid was then set to 5 um, on which the check agrees with sign-off's
routing check on all three databases that sign-off had read (8 threads, commit 708f4d7):

.. list-table:: Check against sign-off
   :header-rows: 1

   * - Database
     - Grid 0.57 um
     - Grid 2 um
     - Grid 5 um
     - Sign-off routing
   * - partition, routed (``7_route.odb``)
     - 298
     - 94
     - 3 (2 M3 spacing to VSS, 1 V3 cut spacing), 107 s
     - 3
   * - partition, first ECO (``7_fix.odb`` of run eco_route)
     - 559
     - not run
     - 257 Corner Spacing, 111 s
     - 257 Corner Spacing
   * - top, ECO (``7_eco.odb`` of run eco_route)
     - 564
     - not run
     - 169 Corner Spacing, about 5 min, 18 GB
     - 169 Corner Spacing and 7 M6 markers at the clock ports

The check does not see the 7 M6 markers (Rect Only and spacing) where the top's ``bus_clk`` and ``core_clk``
leave their corner pins on the trunk's wide rule. Those two nets now leave the rule and are routed again in
the first round (``eco_fix_default_rule``), whether the check names them or not.

The rounds (``eco_fix_rounds.tcl``) start from the check of ``7_eco.odb`` and check each round's result; the
database with the fewest markers becomes ``7_fix.odb``.

Partition ECO with the IR and skew changes
==========================================

The partition's ECO (commit 25b7e49) now also gives the register files' read clock pins a buffer of their own
and moves the SRAM clock buffer beside ``u_wtf`` 1.5 um toward its M5 strap (the 0.445% drop of run
rf_part_final). It added or resized 5 cells, swapped the pair and reopened 411 nets. The route left 11
violations in its own report, and the check found 304 markers, 298 of them corner spacings, spread over 416
nets (no net in more than 8). Hold at FF went from +5.5 to +7.2 ps with the new buffers, setup stayed at
+7.7 ps (SS), and the ECO took 32 minutes.

The first fix round would have reopened those 416 nets, about the number that had just left 298 markers, so
the rounds were stopped, and the partition's final stage still reads ``7_route.odb``.

The router can also route the reopened nets with every other net left as an ordinary routed net, in its
single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr`` with rip-up mode 3, which routes
only nets without wires). On the ECO database with the 416 marked nets opened, its first pass took 18 minutes
and ended with 5,696 violations; the run was stopped in the pass after. A step in rip-up mode 0 (violations
only) on a database without open nets did nothing, since the router keeps no markers from before.

The next step is ``7_reroute`` (``flow/scripts/eco_reroute.tcl``): the ECO's placement and guides, with every
net routed again as an ordinary net, as the first detailed route did in 105 minutes with 3 violations left.

Flat timing with the ECO'd partition
------------------------------------

The ECO'd partition (routing markers aside) was written out as a netlist and SPEF and timed flat with the
top of run eco_route (``make flat-timing FLAT_CORNERS="SS FF" FLAT_MODES=func``):

.. code-block:: text

    corner mode   setup fails   hold fails   late   early   skew
    SS     func     3.7     0   20.1     0   585.3   458.5   98.6   pass
    FF     func   345.9     0   -1.5     6   374.0   280.6   76.3   FAIL  hold slack -1.5 ps

The skew passes (98.6 ps against 100, was 102.4): the earliest pins, in ``u_part3``'s fill entries, arrive
4.2 ps later, while ``u_part5``'s ``u_gpr_a`` read clock stays the latest. Hold at FF misses by 1.5 ps on six
paths from a partition's ``pull_data`` flip-flops into the top, which the top's ECO repaired against the
partition's global-route views. Once the partition's final database changes, the top's hold repair must read
the partition's final views.

Top rounds
==========

``make rf_cluster-eco RFC_PART_ODB=build/rf_part/6_grt.odb RFC_LATE_THREADS=6`` at commit 708f4d7 ran the
rounds on the top's ``7_eco.odb`` of run eco_route (74 minutes in all):

.. list-table:: Top rounds
   :header-rows: 1

   * - Database
     - Nets reopened
     - Router's report
     - Check
   * - ``7_eco.odb``
     - 2,515 (the ECO)
     - 9
     - 169 Corner Spacing
   * - round 1
     - 515 (263 named at 169 markers, the cells under them, ``bus_clk`` and ``core_clk``)
     - 9
     - 125 Corner Spacing, none of them a pair from before
   * - round 2
     - 435 (214 named at 125 markers)
     - 11
     - 137 (135 Corner Spacing, 1 Metal Spacing, 1 Short)

Every marker after a round pairs a net that the round rerouted with one that it held, and no pair repeats:
the round clears what it reroutes and leaves about one new marker for every four nets. A first attempt that
also reopened the nets of the cells within 1 um of each marker took 4,305 nets into round 1 and was stopped.
``7_fix.odb`` is round 1's database, with 125 markers, and the clock ports' nets on the default rule.

Both levels show the same limit: a route beside held special nets cannot be made clean by rounds, at about
0.24 new markers for each net rerouted at the top and 0.7 in the denser partition. The partition's next run
routes every net of its ECO database again (``make reroute``); the top's own full route took four hours, so
for the top the trunk's width (see run rf_cluster_signoff) and a full reroute are weighed together.
