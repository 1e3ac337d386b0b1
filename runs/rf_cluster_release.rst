=====================================================================
Run rf_cluster_release: the top rebuilt with the slew and hold fixes
=====================================================================

The top was rebuilt from synthesis in an empty build folder, against views of the partition's global-route
database from run rf_part_release (``make rf_cluster-route``, then ``rf_cluster-eco``, ``rf_cluster-final``
and ``rf_cluster-handoff``, 7 threads). It carries three changes to the global route stage, each against a
miss of run rf_cluster_outline or flat_outline:

* Long nets are buffered at 120 um (``repair_design -max_wire_length``). The outline's second rebuild had
  three pins up to 333 ps of slew on the nets of ``tdo`` and ``scan_in[11]``, about 160 um long, whose
  estimate read under the 20% margin. The tool warns that 178 um would be its own choice (RSZ-0065).
* The bus inputs' minimum input delay is lowered by 12 ps for the hold repair only. Flat timing had read
  the pull request input ``pull_req_thread[2]`` 3.1 ps short of hold at FF where the top alone read
  +2.5 ps: the ports' budgets count from the register nearest the mean clock arrival, which flat timing
  finds among the partitions' flip-flops. A first try put the 28 ps hold uncertainty of the top's own
  core_clk flip-flops on its bus_clk flip-flops too: repair found 7,422 endpoints, had added 4,892 buffers
  without converging, and was stopped (commit 84a6dc7, replaced by d7ad9ed).
* Overflow is judged on the router's final congestion table. The stage had stopped once on a congestion
  report left by the stopped try, whose incremental route had added an edge of 18 tracks on 17 to it (the
  router keeps the report file's name for later incremental routes). The report files are now deleted
  first.

Global route and detailed route
================================

.. code-block:: text

    global route   final overflow 0
    repair_design  18 slew violations, 100 long wires; 133 buffers inserted in 109 nets
    repair_timing  no setup violations; 1,192 endpoints with hold violations, 1,279 hold buffers
    repair_design  1 slew violation, 18 long wires; 20 buffers in 19 nets
    after repair   SS core_clk setup +94.7 ps, hold +43.0 ps; SS bus_clk setup +84.6 ps
                   FF core_clk hold +13.8 ps; FF bus_clk hold +15.0 ps

The detailed route ended clean at its seventh pass in 54 minutes:

.. code-block:: text

    pass            0      1     2    3   4   5   6
    violations  12814   1350   778   10   1   1   0

On extracted parasitics (final stage): setup +112.6 ps (core_clk) and +108.8 ps (bus_clk) at SS, hold
+16.1 ps (core_clk) and +5.9 ps (bus_clk) at FF; the outline's second rebuild had +2.5 ps on bus_clk at FF.

Slew at sign-off, and the ECO
=============================

A whole sign-off run on the routed database (``-j 8 --record``) passed every check that it reached, lvs,
routing, IR, slack in every mode and corner and the gate simulations among them, and failed electrical on
one pin:

.. code-block:: text

    FAIL  electrical   16 of 19 items passed, 914 s
            fail slew/func/SS: 1 pins over; worst _35374_/B 0.3228 ns (at most 0.32)

The net is ``_05401_``: the QN output of a scan flip-flop (SDFHx1) in the spine at x = 217 um drives a NOR2 at
x = 304 um over 22 fF of wire. The net is shorter than the 120 um at which long wires are buffered, and the
flip-flop is the kit's weakest. The run was stopped before drc and levels reported, since the database was to
change.

The ECO stage (``make rf_cluster-eco``, the router's incremental mode) read the extracted parasitics, saw the
same pin (1 max slew violation, worst slack -2.8 ps), inserted 2 buffers in 2 nets, found no hold violation,
and routed 4 nets again. Its detailed route ended clean at its third pass (43, 1, 0 violations; 38 minutes for
the whole stage, two extractions included). After the ECO the worst slew slack is +36.4 ps, and slack is
unchanged (SS core_clk setup +112.6 ps, FF bus_clk hold +5.9 ps). The final stage now reads ``7_eco``.

Sign-off of the ECO database
============================

``signoff run signoff/rf_cluster.toml -j 8 --record`` on the ECO database, with the partition's views and GDS
of run rf_part_release, 4,378 s:

.. code-block:: text

    SIGNOFF PASS rf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=30256 die_area_um2=1.0727e+05 cell_area_um2=5066.7 wire_length_um=3.2743e+05
             power_mw=323.21 setup_slack_ns=0.10054 hold_slack_ns=0.005907 timed_endpoints=47017

    setup/func/SS  0.10054 ns, push0_valid to _54445_/D
    hold/func/FF   0.005907 ns, _58217_/QN to _58081_/SI        (TT 0.01381 ns, SS 0.031079 ns)
    slew/func/SS   0 pins over; worst _53444_/D 0.2836 ns (at most 0.32)
    drop/VDD       1.127 % (at most 2), 7.89 mV at u_part3 (405.297, 52.877)
    drop/VSS       1.3897 % (at most 2), 9.73 mV at u_part7 (405.297, 179.747)
    total          323.2 mW on the run test=workload, mode func, corner TT (each partition at 38.9 mW)
    routing        0 violations, 0 shorts, 0 of 37191 signal nets open
    deck           ran 258 rules, 0 violations (226 of the die's 1,128 windows)
    levels         rf_part: build/signoff/rf_part/report.json says PASS
    coverage       100 % lines, 99.718 % branches; mutants 100 % (30 of 30), control 100 %

The drc deck ran on 226 of the 1,128 windows that the command drew, and the SRAMs are black boxes taken as
their LEF pins. The top's own checks on this database are in run flat_release: flat timing passes setup and
hold everywhere and misses core_clk skew at SS (116.7 ps). The insertion check on the top with the
partition's view (``make rf_cluster-insertion``) gives 416.1 ps and 85.6 ps; flat timing, which reads the
routed partitions, is the figure of record. The top's ``--release`` run has not been run.
