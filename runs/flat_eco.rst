=====================================================================
Run flat_eco: flat timing through both levels after the top's ECO
=====================================================================

``make flat-timing FLAT_OUT=build/flat/eco FLAT_JOBS=2`` (``scripts/flat_sta.tcl``) at commit 9fe8314 linked the
ECO'd top's final netlist and SPEF (run eco_route) with the partition's final netlist in all eight copies, read
the partition's SPEF once for each copy, and timed every mode at SS, TT and FF under the top's SDC. The
partition is that of run rf_part_final, rebuilt from its routed database.

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC
    SS     func         9.1      0      13.6      0      0     584.9     454.3    102.4       0  FAIL  skew 102.4 ps over 100 ps
    SS     mbist        9.1      0      13.6      0      0     584.9     454.3    102.4       0  FAIL  skew 102.4 ps over 100 ps
    SS     shift      609.8      0      13.6      0      0     584.9     454.3    102.4       0  FAIL  skew 102.4 ps over 100 ps
    FF     func       345.8      0       0.0      0      0     370.4     280.6     72.6       0  pass
    FF     mbist      345.8      0       0.0      0      0     370.4     280.6     72.6       0  pass
    FF     shift      802.9      0       0.0      0      0     370.4     280.6     72.6       0  pass
    TT     func       255.6      0       7.6      0      0     446.8     343.2     82.3       0  pass
    TT     mbist      255.6      0       7.6      0      0     446.8     343.2     82.3       0  pass
    TT     shift      733.0      0       7.6      0      0     446.8     343.2     82.3       0  pass

Setup and hold are met in every session, with every driver annotated and no open endpoint. Hold at FF is 0.0 ps,
from ``eng6_evt_engine[2]`` to a top flip-flop: the ECO's hold buffers took these engine event inputs from -11.4
ps (run flat_checks) to zero, with no margin left. The check fails on skew: core_clk arrives at the flip-flops
between 454.3 and 584.9 ps at SS, a spread of 102.4 ps against 100 ps, where the top before its ECO read 579.4 and
95.8 ps. The ECO moved the trunk below M6 to the default width and added 326 hold buffers and 12 slew buffers in
the spine; which of them moved the latest arrivals by 5.5 ps is not yet traced.

The make target ends ``FLAT TIMING FAIL: 3 of 9 sessions miss or did not run``: the three SS sessions, on skew.

Memory BIST and scan flush on the same netlists
===============================================

``make gate-bist gate-bist-bad gate-scan GATE_BUILD=build/gate/eco`` at commit 9cebf7c, on the ECO'd top's final
netlist with the partition's final netlist in all eight copies:

.. code-block:: text

    GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles, status read 2700 core
                    cycles (135 tck cycles) after the start
    gate-bist-bad: fails as expected (GATE BIST FAIL  done ff fail 20)
    Scan flush: PASS  18 of 18 chains flushed, 40083 flip-flops, 236 s

The scan flush's bad cases (``make gate-scan-bad``) were not run again on this netlist; they ran on the top's
global-route netlist (run flat_checks).

After the top's fix round
=========================

``make flat-timing FLAT_OUT=build/flat/fix FLAT_JOBS=3`` at commit 9ada420 timed the top after its fix round
(run eco_rounds; same netlist, wires of 515 nets and the clock ports' nets changed) with the partition of run
rf_part_final:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC
    SS     func         9.1      0      13.4      0      0     584.9     454.1    102.6       0  FAIL  skew 102.6 ps over 100 ps
    SS     mbist        9.1      0      13.4      0      0     584.9     454.1    102.6       0  FAIL  skew 102.6 ps over 100 ps
    SS     shift      609.7      0      13.4      0      0     584.9     454.1    102.6       0  FAIL  skew 102.6 ps over 100 ps
    FF     func       346.4      0       1.0      0      0     370.6     280.5     72.9       0  pass
    FF     mbist      346.4      0       1.0      0      0     370.6     280.5     72.9       0  pass
    FF     shift      802.8      0       1.0      0      0     370.6     280.5     72.9       0  pass
    TT     func       254.8      0       8.2      0      0     447.0     343.1     82.6       0  pass
    TT     mbist      254.8      0       8.2      0      0     447.0     343.1     82.6       0  pass
    TT     shift      732.9      0       8.2      0      0     447.0     343.1     82.6       0  pass

Hold at FF rose from 0.0 to +1.0 ps and the skew from 102.4 to 102.6 ps; the make target fails on the three SS
sessions, on skew.
