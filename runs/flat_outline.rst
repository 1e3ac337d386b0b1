=====================================================================
Run flat_outline: flat timing on the 52% outline
=====================================================================

Flat timing (``make flat-timing``, 9 sessions, 2 at a time) read the final netlists and SPEF of runs
rf_part_outline and rf_cluster_outline, copied aside before the top was rebuilt (``FLAT_OUT=build/flat/s4a``):

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew
    SS     func         4.4      0     -15.4      3      0     569.8     424.9    119.4
    FF     func       385.4      0      -9.2      8      0     367.8     261.3     91.1
    TT     func       290.3      0     -12.3      2      0     440.0     319.9    101.0
    FLAT TIMING FAIL: 9 of 9 sessions miss or did not run

Setup passes in every session and insertion is 569.8 ps at SS, under 595 ps. Hold and skew miss.

Hold
====

Every hold miss is a top path from an input port. The worst is the one that sign-off reported on the top
alone, 7 ps worse here:

.. code-block:: text

    Startpoint: eng5_evt_engine[0] (input port clocked by core_clk)
    Endpoint: _54565_ (rising edge-triggered flip-flop clocked by core_clk)
                                 -15.4   slack (VIOLATED)

At FF a bus input (``pull_req_thread[2]`` to a top flip-flop) also misses, by 2.3 ps. No path inside a partition
misses, although the partition alone has only +4.3 ps at FF. The top's global route now repairs hold with 15 ps
on every endpoint and 28 ps of uncertainty on the top's own core_clk flip-flops (run rf_cluster_outline).

Skew
====

Skew at SS is 119.4 ps, worse than the 102.6 ps of run flat_eco. The clock pins are spread as follows:

.. code-block:: text

    latest             569.8  u_part5/u_gpr_a.u_ram/rclk
    earliest           424.9  u_part3/u_fill.g_entry[0].data_q[50]_reg/CLK
    skew               119.4  ... 25.4 ps credit
    flip-flop skew     108.8  u_part5/u_fill.hit_a_data[14]_reg/CLK late, ... early

    clock pins by copy          latest earliest
    top (163)                    538.0    454.0
    u_part1 (2694)               564.3    443.3
    u_part3 (2694)               543.8    424.9
    u_part5 (2694)               569.8    447.9
    u_part7 (2694)               545.4    426.3

The spread lies inside the partition. The partitions' clock pins differ by 9.9 ps (run rf_cluster_outline),
and the top's own flip-flops fall inside the partitions' range. Inside a copy the pins span 118 to 122 ps with
the derates, between the earliest flip-flops behind the fill entries' clock gates and the register files'
clock pins, which stay latest although each now has its own buffer. On about 500 ps of insertion the 5%
derates alone add about 50 ps to a pair, less the 25 ps credit of the shared trunk. The shorter trunk
of the smaller die moved the gated flip-flops earlier by about 30 ps and the SRAM pins by about 15 ps, so the
spread grew.

The fix lies in the partition's clock tree: the fill-entry gates' branches must be brought level with the
ungated ones, and the register files' clock buffers fed from higher in the tree. Both need the partition to be
routed again, which did not fit in this run. Skew stays on the pending list with this figure.

Second top
==========

On the top of the second rebuild (run rf_cluster_outline, commit e0873f8) with the same partition, flat hold at
SS is +21.8 ps, and one path misses at FF:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew
    SS     func         4.4      0      21.8      0      0     569.9     426.4    118.1
    FF     func       379.4      0      -3.1      1      0     367.1     262.0     89.7
    Startpoint: pull_req_thread[2] (input port clocked by bus_clk)
    Endpoint: _53506_ (rising edge-triggered flip-flop clocked by bus_clk)
                                  -3.1   slack (VIOLATED)

The top alone passes this path at FF (sign-off slack passes, flow +2.5 ps on bus_clk); flat timing reads it
about 5 ps worse. Skew is 118.1 ps, unchanged in cause.

Not run
=======

Flat IR, gate-level BIST and the scan flush on these netlists were not run, because the top was being rebuilt.
