=====================================================================
Run rf_part_release: the partition rebuilt from an empty build folder
=====================================================================

The partition was rebuilt from synthesis in an empty build folder on a new machine, with the flow of run
rf_part_outline (``make -f flow/flow.mk LEVEL=rf_part FLOW_THREADS=8 build/rf_part/8_final.gds views``).
Its stages to the detailed route are those of commit 167dede; the final stage and the views ran with the
partition flow of commit 10ebc0e, whose changes are the ECO scheme and a comment of the final section, and
which is unchanged since. It is the partition of the release.

Stages
======

.. code-block:: text

    1_synth           29.1 s
    2_floorplan        9.4 s
    3_pdn             32.9 s
    4_place          216.9 s
    5_cts            150.7 s
    6_grt            549.5 s     After repair, SS: setup 26.9 ps, hold 22.6 ps; FF: hold 0.3 ps
    7_route         9378.8 s     13.6 GB
    8_final           41.9 s     127,136 fillers, design area 5,261 um2 (56%)
    8_final_gds       74.6 s

The detailed route repeated run rf_part_outline pass for pass, which shows that the flow repeats exactly at 8
threads on another machine of the same kind:

.. code-block:: text

    pass            0      1      2     3    4    5    6    7
    violations  12284   2962   2553   188   26    3    3    0

It ran beside the top's route and two trials of the clock tree (run clock_tree_balance), 156 minutes in all.

Sign-off
========

``signoff run signoff/rf_part.toml -j 7 --record`` on this database, 1,030 s:

.. code-block:: text

    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=9898.2 core_area_um2=9472.9 cell_area_um2=3821.3 wire_length_um=2.1166e+05
             power_mw=38.896 period_ns=1 setup_slack_ns=0.00443 hold_slack_ns=0.004336 timed_endpoints=27237

    drop/VDD      0.22814 % (at most 0.4), 1.6 mV at clkbuf_sram_u_gpr_a_u_ram_wclk (13.284, 35.91)
    drop/VSS      0.20729 % (at most 0.4), 1.45 mV at u_wtf.u_ram (83.358, 69.888)
    slew/func/SS  0 pins over; worst place2917/A 0.3109 ns (at most 0.32)
    capacitance/func/SS  0 pins over; worst _43176_/Y 15.62 fF (at most 23.04)
    port_skew/func/SS/core_clk  0.0070056 ns (at most 0.05), mean arrival 0.2093 ns
    deck          ran 258 rules; 0 violations (36 of the die's 110 windows; 20,784 markers in 11 rules
                  that stock blocks break too, not judged)
    total         38.9 mW on the run test=workload, mode func, corner TT

Every figure equals run rf_part_outline's. The drc deck ran on 36 of the 110 windows that the command drew,
the SRAMs are black boxes taken as their LEF pins, and their power is what their Liberty states, so power and
IR drop are estimates, as the command notes.

Release run
===========

``signoff run signoff/rf_part.toml -j 5 --release --out build/signoff/rf_part_release`` on the same database,
1,407 s, with the release bars:

.. code-block:: text

    SIGNOFF PASS rf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
