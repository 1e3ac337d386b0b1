=====================================================================
Run flat_checks: flat timing, flat IR, BIST and scan on gate netlists
=====================================================================

The project's own checks across the hierarchy were run on the partition's final views (run rf_part_final:
netlist, SPEF, database and GDS of commit 5bcf512) together with the top's global-route database of run
rf_cluster_route, because the top's final netlist and SPEF do not exist yet. The top's netlist and its
estimated SPEF were written from ``build/rf_cluster/6_grt.odb`` by ``make flat-placed-views``.

Flat timing
===========

``make flat-timing`` (``scripts/flat_sta.tcl``) links the top netlist with the partition netlist in all eight
copies, reads the top's SPEF and the partition's SPEF once for each copy, and times every mode and corner under
the top's SDC. In shift mode the clock gates' test enable is left unknown, because OpenSTA passes no rising
clock through the kit's gate while SE is held at 1. The reset inputs get a 0 ps input delay at their
synchronizers' clocks, so that their bounded routes count as constrained.

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC
    SS     func         4.7      0       3.2      0      0     475.0     340.6    115.6      28
    SS     mbist        4.7      0       3.2      0      0     475.0     340.6    115.6      28
    SS     shift      590.4      0       3.2      0      0     475.0     340.6    115.6      28
    FF     func       289.3      0       0.3      0      0     281.7     200.1     71.5      28
    FF     shift      797.1      0       0.3      0      0     281.7     200.1     71.5      28
    TT     func       223.7      0       7.6      0      0     350.4     250.4     86.8      28

Setup and hold are met in every session, with no open endpoint. The check fails for two reasons. The 28 drivers
of the top's clock trunk carry no parasitics in the global-route estimate, which is an artefact of these inputs.
The core_clk skew through both levels is 115.6 ps at SS against 100 ps; the insertion script, which takes the
partition's latency from its view, reads 76.6 ps on the same top. Hold at FF is +0.3 ps, where the partition
alone had +5.5 ps.

On both final netlists
----------------------

Once the top was routed (run rf_cluster_route), func mode was timed at SS and FF on the final netlists and SPEF
of both levels (``make flat-timing FLAT_CORNERS="SS FF" FLAT_MODES=func``). Every driver carries parasitics:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC
    SS     func        10.1      0     -10.6      4      0     579.4     455.2     95.8       0
    FF     func       344.3      0     -11.4     11      0     364.4     280.9     66.3       0

Insertion (579.4 ps) and skew (95.8 ps) now meet 595 ps and 100 ps. Hold misses by up to 11.4 ps on paths from
the engine event inputs (``eng2_evt_valid``) to the top's flip-flops, in line with the top's own routed hold
misses. Mbist, shift and TT were not run on the final netlists.

Flat IR
=======

``make flat-ir`` (``scripts/flat_ir.tcl``) builds each level's grid with psm, solves it exactly with ngspice,
checks the current balance at every node, and adds the top's drop at each copy's pins to the partition's own
worst. Loads are 1.25 times peak: OpenSTA's power at TT with a stated activity and a peak factor of 2.0 for the
cells, and the SRAMs at 2.0 and 1.5 mW.

.. list-table:: Flat static drop at 1.25 x peak (limit 3%, 21.0 mV)
   :header-rows: 1

   * - Rail
     - Top at the worst copy (mV)
     - Partition (mV)
     - Flat (mV)
     - Flat (%)
   * - VDD
     - 4.51 (``u_part3``)
     - 7.82
     - 12.33
     - 1.76
   * - VSS
     - 7.38 (top's own cells)
     - 2.57
     - 7.38
     - 1.05

Both rails pass. The partition's worst is at ``clkbuf_sram_u_wtf_u_ram``, the same cell at which sign-off reads
0.445% of drop. The figure is an additive bound and not one flat network, and it leaves out dynamic drop.

.. image:: img/ir_rf_cluster_VDD.png
   :width: 600

.. image:: img/ir_rf_part_VDD.png
   :width: 400

The VSS maps are ``img/ir_rf_cluster_VSS.png`` and ``img/ir_rf_part_VSS.png``.

Memory BIST and scan on gate netlists
=====================================

``make gate-bist`` drives the BIST through the TAP pins alone on the top's netlist with eight copies of the
partition's final netlist and the project's SRAM models, without delays:

.. code-block:: text

    GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles, status read 2700 core cycles (135 tck cycles) after the start
    GATE BIST FAIL  done ff fail 20, 0 errors, 40 of 40 SRAMs cleared      (gate-bist-bad, fault in u_part5.u_rtf_b)

``make gate-scan`` traces and flushes all 18 chains, the partitions' 16 and the top's 16 and 17:

.. code-block:: text

    Chain 16  core_clk    163 flip-flops,   163 inversions, _54482_ -> _54229_
    Chain 17  bus_clk    6336 flip-flops,  6336 inversions, _54484_ -> _59146_
    FLUSH PASS  chain 17: 6353 bits out after exactly 6336 shifts, true

Its first run failed its trace on the 34 flip-flops of the test access port, which the top keeps out of scan by
design; the trace now takes the excluded clocks from the level's settings.

Not checked
===========

Flat timing on the final netlists covers func at SS and FF only. Flat IR, BIST and scan ran on the top's
global-route netlist and database, not its final ones. The simulations have no delays and start from zero.
