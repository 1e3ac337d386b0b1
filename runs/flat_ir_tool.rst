=====================================================================
Run flat_ir_tool: psm's figures beside the own solve in flat IR
=====================================================================

``make flat-ir`` solves each level's grid twice. OpenROAD's ``analyze_power_grid`` (psm) solves the network
that it builds, and the same network, written by ``write_pg_spice``, is solved again with ngspice with each
partition's current spread evenly over its pin straps. Until this run only the own solve was judged. In
release 1.2 psm read 10.4 mV on VSS at the top cell ``_33760_``, where the own solve read 8.3 mV. This run
finds where the two part, makes psm draw the same loads, and judges the flat limit on the worse of the two.
Both runs used the databases of release 1.2 (commit 15d5958, ``build/rf_part/8_final.odb`` and
``build/rf_cluster/8_final.odb``) with 3 threads.

Cause
=====

psm adds OpenSTA's power of every instance to the power given to it by ``set_pdnsim_inst_power``. The sinks of
psm's own netlist show it, written by ``write_pg_spice`` in sessions on the partition's database that load it
as ``scripts/flat_ir.tcl`` does. The partition's cell ``hold5098`` has 0.0682 nW from OpenSTA and was set to
0.1705 nW (twice OpenSTA's figure, times 1.25), yet psm drew 0.3411 nA from it, which is (0.1705 + 0.0682) nW
/ 0.7 V. With every set power at zero and 1 mW on ``clkbuf_sram_u_gpr_a_u_ram_wclk``, psm drew 1.455 mA there,
and every other cell kept its OpenSTA current.

.. code-block:: text

    sta power clkbuf_sram_u_gpr_a_u_ram_wclk ... 1.845517363108229e-5
    * Sink for clkbuf_sram_u_gpr_a_u_ram_wclk/VDD
    I1611 ITermNode_M1_13284_35910 0 DC 1.455e-03

Every cell therefore drew 3.5 times its OpenSTA power instead of 2.5 times, and every partition cell with more
than 1 mV read 1.399 to 1.401 times the own solve's drop. Each SRAM drew its OpenSTA power as well (5.52 mW
for ``fakeregfile_64x64``, 2.83 mW for ``fakeram7_256x32``), so psm read 3.2 times the own solve's drop at the
SRAMs. The partition's Liberty view has no power, so each copy at the top drew its set figure alone.

The rest of the difference at the top comes from the partitions' current. psm ties the pins of a partition to
one terminal at the centre of its outline, through 1 mOhm to one node of each M6 pin strap, all in the column
of the centre (x = 405.297 um for ``u_part3``, 35 straps on VSS). The whole 62.2 mA of a copy enters its
straps there. The own solve spreads it over every node of the straps inside the outline, as the cells draw it.
psm's figure at a copy is its terminal, 9.69 mV at ``u_part3`` on VSS against 5.72 mV at the own solve's worst
strap node. At the top's cells the two solves differ by up to 2.8 mV on VDD and 2.0 mV on VSS, either way.

The network itself is the same in both solves. ngspice, run on psm's complete top VSS netlist with psm's own
sources and sinks, gave psm's voltage at all 549,553 instance terminals within 0.76 uV, so psm's figure is an
exact resistive drop of that network. Both take M8 and M9 from the flow's settings (8.4 and 8.9 Ohm/um at the
minimum width, scaled by width like every other layer) and the vias from the kit's figures per cut. Both hold
the same source nodes (5,530 M6 nodes on the partition's VDD, 4,740 M9 nodes on the top's VSS).

Fix
===

Each instance is now set to its load less OpenSTA's power of it, which is negative for an SRAM, and the own
solve reads psm's sinks from its netlist and fails when any differs from the loads by more than 0.1%. The flat
table gives both solves for every copy and for the top's cells, each as the top's drop plus the partition's
worst, and a row fails when the worse of the two exceeds 3%. psm's figure is an exact resistive drop of the
grid at the same loads, with each copy's current drawn at one column, so it is kept as a second bound and the
limit is judged on the worse figure. The table is now printed line by line, because OpenROAD repeated 12 bytes
of the single 4.4 kB write of the report to stdout, while the file ``build/ir/flat_ir.txt`` was right.

``make --no-print-directory flat-ir flat-ir-bad``, as ``make signoff`` runs it, passed in 18 min with 3
threads. The partition's two solves agree at every cell, and the top's differ by the partitions' model:

.. code-block:: text

    level     rf_part
    sinks     VDD  psm draws 6.220676e-02 A, every sink within 0.1% of the loads
    cells     VDD  psm and own solve differ by at most 0.0005 mV, at FILLER_153_843
    sinks     VSS  psm draws 6.220676e-02 A, every sink within 0.1% of the loads
    cells     VSS  psm and own solve differ by at most 0.0005 mV, at clkbuf_leaf_56_bus_clk
    level     rf_cluster
    sinks     VDD  psm draws 5.568210e-01 A, every sink within 0.1% of the loads
    cells     VDD  psm and own solve differ by at most 2.7599 mV, at FILLER_847_7480
    sinks     VSS  psm draws 5.568210e-01 A, every sink within 0.1% of the loads
    cells     VSS  psm and own solve differ by at most 2.0493 mV, at FILLER_3_2452

    VSS at 1.25 x peak power, limit 3.00% of 0.700 V (21.00 mV), judged on the worse solve

                 own solve                      analyze_power_grid             worse of the two
                       top partition      flat        top partition      flat       flat   flat
                      (mV)      (mV)      (mV)       (mV)      (mV)      (mV)       (mV)    (%)  result
    u_part3           5.72      3.69      9.41       9.69      3.69     13.39      13.39   1.91  pass
    u_part7           5.51      3.69      9.20       9.70      3.69     13.39      13.39   1.91  pass
    top cells         8.32         -      8.32       7.88         -      7.88       8.32   1.19  pass
    FLAT IR PASS

Figures
=======

The worst drops of each level and rail at 1.25 x peak power (rf_part 34.836 mW, rf_cluster 311.807 mW) are
given in the following table, before (release 1.2's ``make flat-ir``) and after the fix.

.. list-table:: Own solve and psm, worst drop in mV
   :header-rows: 1

   * - Level and place
     - Rail
     - Own, before
     - psm, before
     - Own, after
     - psm, after
   * - rf_part, cells
     - VDD
     - 3.82
     - 5.35
     - 3.82
     - 3.82
   * - rf_part, cells
     - VSS
     - 3.69
     - 5.17
     - 3.69
     - 3.69
   * - rf_part, SRAMs
     - VDD
     - 0.47
     - 1.50
     - 0.47
     - 0.47
   * - rf_part, SRAMs
     - VSS
     - 0.48
     - 1.55
     - 0.48
     - 0.48
   * - rf_cluster, partitions
     - VDD
     - 4.75 (``u_part3``)
     - 7.92 (``u_part3``)
     - 4.75 (``u_part3``)
     - 7.90 (``u_part3``)
   * - rf_cluster, partitions
     - VSS
     - 5.72 (``u_part3``)
     - 9.72 (``u_part7``)
     - 5.72 (``u_part3``)
     - 9.70 (``u_part7``)
   * - rf_cluster, top cells
     - VDD
     - 6.80
     - 8.89
     - 6.80
     - 7.18
   * - rf_cluster, top cells
     - VSS
     - 8.32
     - 10.43 (``_33760_``)
     - 8.32
     - 7.88 (``_33760_``)
   * - flat
     - VDD
     - 8.57 (1.22%)
     - 13.27 (1.90%)
     - 8.57 (1.22%)
     - 11.72 (1.67%)
   * - flat
     - VSS
     - 9.41 (1.34%)
     - 14.88 (2.13%)
     - 9.41 (1.34%)
     - 13.39 (1.91%)

At ``_33760_`` on VSS the fix of the loads takes 2.54 mV off psm's 10.43 mV, and the partitions' current model
accounts for the remaining 0.43 mV against the own solve. Before the fix psm's flat figures were not judged.
After it the flat check passes on the worse figure, 11.72 mV (1.67%) on VDD and 13.39 mV (1.91%) on VSS, both
at the copies, against 21.0 mV.

Run grid_drop took psm's figures at the top's cells as not a resistive drop, because they hardly moved when
the set powers were split. The set powers there were added to OpenSTA's, which stayed, so that test did not
scale psm's whole load. It was not repeated.

Bad cases
=========

``make flat-ir-bad`` runs seven partition summaries against a fixed top summary and one network for the solve.
``part_psm_over_limit`` holds the own drops at 2 mV and psm's VSS drop at 12 mV, and fails with ``over the
limit: VSS u_part1 21.50 mV (analyze_power_grid)``. ``part_psm_missing`` has no psm figures and fails with
``no VDD analyze_power_grid drops from rf_part``. The network in ``tests/cases/flat_ir/sinks`` draws 2 mA
where its load gives 1 mA, and the solve stops with ``psm draws 2.0000e-03 A at place1``. The five earlier
cases carry psm's figures too and fail with their own messages.

Not checked
===========

The partition and the top are summed as two levels, not solved as one flat network. Which of the two partition
models is nearer the cells' real distribution was not measured, and dynamic drop is not covered. The early top
analysis (``make rf_cluster-ir``) sets its estimated powers in the same way and still adds OpenSTA's power to
them.
