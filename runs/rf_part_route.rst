==================================================
Run rf_part_route: partition clock trees to GDS
==================================================

The partition was taken from placement through its clock trees, timing repair at SS and FF, global route,
detailed route, fill and GDS with the flow of this commit (``make final``, 8 threads), on the RTL of commit
81af2af. Hand-off views (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own, the
netlist, SPEF and one SDC per mode) are written by ``make views``.

Result
======

Global route had no overflow on M2 to M5 (usage 50.4%, 49.1%, 37.0% and 20.4%). Detailed route took 59 minutes
and converged from 10,518 violations after its first pass to 0. Fill covers every row and every supply pin is
connected; standard cells and macros take 50% of the core after repair.

.. code-block:: text

    rf_part at 8_final, mode func, corner SS, extracted parasitics
    clock        WNS (ps)     TNS (ps)  endpoints    failing
    core_clk        334.9          0.0       6137          0
    bus_clk         806.4          0.0       3168          0
    Hold
    core_clk         -2.4        -15.0       5969         14
    bus_clk          16.3          0.0       3088          0

    rf_part at 8_final, mode func, corner FF, hold
    core_clk        -18.3       -495.5       5969        101
    bus_clk           0.1          0.0       3088          0

    Clock insertion at flip-flops, late, derated (SS)
    core_clk       2686      152.7      167.4      173.5       20.9
    bus_clk        1512       92.6       96.5       98.2        5.6

These figures came from the flow's report before its fix: it extracted the parasitics but did not read them
back, so the routed wires carried no load. With the parasitics read back, the regenerated reports agree with
sign-off: setup +34.6 ps (func) and +25.3 ps (mbist) at SS, hold +21.2 ps at SS and +2.7 ps at FF (run
rf_part_signoff_layout). Hold at FF is below the 5 to 10 ps that flat timing at the top should leave. The
partition's core_clk tree has 167.4 ps of mean insertion and 20.9 ps of skew, inside its budgets of 240 ps and
40 ps.

.. image:: img/rf_part_route.png
   :width: 400

Not checked
===========

The full ``signoff run`` on this database was started and its result is not part of this record. The top has
not yet been rebuilt against these final views.
