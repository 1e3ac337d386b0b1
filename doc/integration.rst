==============================
Okushiri-RF Integration Notes
==============================

.. sectnum::

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock. The
chip receives it as one hard block, ``rf_cluster``, that holds eight placements of the hard partition
``rf_part``, each beside the engine whose register files it contains. The engines abut the block on its north
and south edges, the memory engines' push and pull buses and the configuration path enter on the west edge, and
the chip's clock spine ends at the southwest corner. Supply comes from the bump array over the whole outline.

Ports and transfer rules are defined in the Okushiri-RF Interface Specification, and budgets and plans in the
Okushiri-RF Specification. These notes repeat only what the chip must provide and what it receives.

Deliverables
============

Views
-----

``make handoff`` builds the views of both levels from their final databases, the partition first, since the
top's GDS merges the partition's GDS and the top's Liberty times the partitions by the partition's own.
``make handoff-check`` checks them, and ``make handoff-check-bad`` shows that the check fails on bad views. The
views are listed in the following table.

.. table:: Hand-off views

   ============= ========================================= ============================================
   View          ``rf_part``                               ``rf_cluster``
   ============= ========================================= ============================================
   GDS           ``build/rf_part/8_final.gds``             ``build/rf_cluster/8_final.gds``
   abstract      ``build/rf_part/views/rf_part.lef``       ``build/rf_cluster/handoff/rf_cluster.lef``
   netlist       ``build/rf_part/views/rf_part.v``         ``build/rf_cluster/handoff/rf_cluster.v``
   parasitics    ``build/rf_part/views/rf_part.spef``      ``build/rf_cluster/handoff/rf_cluster.spef``
   Liberty       ``rf_part_SS.lib``, ``_TT``, ``_FF``      ``rf_cluster_SS.lib``, ``_TT``, ``_FF``
   constraints   ``rf_part_func.sdc``, ``_shift``,         ``rf_cluster_func.sdc``, ``_shift``,
                 ``_mbist``                                ``_mbist``
   bump map                                                ``flow/rf_cluster/bumps.csv``
   ============= ========================================= ============================================

The Liberty corners are those of the kit's cell libraries, given in the following table. Each corner's view is
written in a session of its own, because a session with several corners loaded gives the fast view the slow
delays.

.. table:: Liberty corners

   ======== ========== ============= =====================================
   Corner   Supply     Temperature   Use
   ======== ========== ============= =====================================
   SS       0.63 V     100 C         setup and hold
   TT       0.70 V     25 C          IR drop
   FF       0.77 V     0 C           hold
   ======== ========== ============= =====================================

The Liberty views model the functional mode. Their clocks are propagated through the block's own trees with
no source latency, so every arc includes the block's insertion, and the ports' driving cell is left out of
the arcs. The constraints of each mode are the block's own as ``write_sdc`` gives them, with every port delay
referred to the clock pin of one of the block's registers. The parasitics come from one extraction with the
kit's rules and serve every corner.

``make handoff-check`` reads the views of both levels and fails on any of the faults in the following table.

.. table:: Hand-off checks

   ============== =================================================================================
   View           Fails when
   ============== =================================================================================
   netlist        a port of the RTL is missing, has another direction or is not in the RTL
   LEF            a port has no pin, or a signal pin lies off the edge or layers of section `Pins`_;
                  at the top, a clock or reset pin is not the lowest on the west edge
   Liberty        a corner's view is missing, names another corner or port list, or an arc is not
                  slower at SS than at TT and at TT than at FF
   SDC            a mode's view is missing, holds ``test_mode`` or ``scan_en`` at another value, lacks
                  a clock or gives it another period, or leaves a port without a delay or exception
   SPEF           the header names another design
   GDS            the level's structure is missing or empty; at the top, the partition's too
   bump map       it was made for another die, a pad reaches outside the die, or two neighbours
                  carry the same rail
   ============== =================================================================================

Layers
------

The block uses every routing layer of the kit, so chip signals cannot cross it. The layers of each level are
listed in the following table.

.. table:: Layers

   ============== ===================== ===================================== =====================
   Level          Signals               Power grid                            Supply pins
   ============== ===================== ===================================== =====================
   ``rf_part``    M1 to M5              M1 and M2 rails, M5 and M6 straps,    M6 straps
                                        M5 straps over the SRAMs
   ``rf_cluster`` M1 to M7              M1 and M2 rails, M5 and M6 straps     M9 mesh
                                        for its own cells, M7 straps onto
                                        the partitions' M6, M8 and M9 mesh
   ============== ===================== ===================================== =====================

Outline
-------

The partition outline is sized for 52% utilization at RTL freeze. The standard cells after the scan swap
(3,521.1 um2) and the five macros (1,404.5 um2) take 4,925.6 um2, which at 52% asks for a core of 9,472 um2.
The floorplan stage of run rf_part_outline makes this arithmetic from the netlist
(``build/rf_part/reports/2_floorplan_outline.txt``), and gives the partition in the following table.

.. table:: Partition outline, planned at RTL freeze

   ===================== ========================================= =====================
   Item                  Arithmetic                                Value
   ===================== ========================================= =====================
   core                  1867 sites x 348 rows of 0.054 x 0.27 um  100.818 x 93.960 um
   utilization           4,925.6 / 9,472.9 um2                     52.0%
   pin margin            four rows on every side                   1.08 um
   die                   core plus the margin                      102.978 x 96.120 um
   ===================== ========================================= =====================

The top die is as wide as the west strip (15 um), four partitions, three channels of 10 um and the east margin
(5 um), and as high as the south margin (5 um), two partitions, the spine (30 um) and the north margin (5 um).
Each partition origin is then moved onto the M5 track pitch, so the channels differ slightly from 10 um. The
built outlines are given in the following table.

.. table:: Outlines as built

   ============================== =============================== ==================================================
   Figure                         Value                           Source
   ============================== =============================== ==================================================
   partition die                  102.978 x 96.120 um, 9,898 um2  run rf_part_outline, ``make handoff-check``,
                                                                  line ``LEF:`` of ``rf_part``
   partition core                 100.818 x 93.960 um             run rf_part_outline,
                                                                  ``build/rf_part/reports/2_floorplan_outline.txt``
   partition utilization          51.3% placed, 55.5% routed      run mends_release, ``make utilization`` and sign-off
   top die                        461.912 x 232.240 um,           run rf_cluster_outline,
                                  107,274 um2                     ``build/rf_cluster/reports/floorplan.txt``
   channels between partitions    9.774, 10.206 and 9.774 um      run rf_cluster_outline, ``make utilization``,
                                  (limit 12 um)                   ``floorplan.txt``
   ============================== =============================== ==================================================

The routed partition's utilization includes the tap cells. ``make utilization`` leaves them out and reads
55.2%.

The partitions are placed as in the following table (``make rf_cluster-floorplan``,
``build/rf_cluster/reports/floorplan.txt``, run rf_cluster_outline). The south row is placed as drawn and the
north row mirrored, with the 30 um spine between the rows. The channels are the same in both rows.

.. table:: Partition placement in the top

   ============ ============ ====================== ======================
   Instance     Orientation  Lower left (um)        Upper right (um)
   ============ ============ ====================== ======================
   ``u_part0``  R0           (15.120, 5.000)        (118.098, 101.120)
   ``u_part1``  R0           (127.872, 5.000)       (230.850, 101.120)
   ``u_part2``  R0           (241.056, 5.000)       (344.034, 101.120)
   ``u_part3``  R0           (353.808, 5.000)       (456.786, 101.120)
   ``u_part4``  MX           (15.120, 131.120)      (118.098, 227.240)
   ``u_part5``  MX           (127.872, 131.120)     (230.850, 227.240)
   ``u_part6``  MX           (241.056, 131.120)     (344.034, 227.240)
   ``u_part7``  MX           (353.808, 131.120)     (456.786, 227.240)
   ============ ============ ====================== ======================

Pins
====

Top level
---------

The top's 1,421 signal pins are placed by edge as in the following table. West-edge pins are on the
horizontal layers M4 and M6, and north and south pins on the vertical layers M5 and M7, at least two tracks
apart. The counts come from the ports of ``rf_cluster`` and the regions from the top's floorplan script.

.. table:: Top pins per edge

   ================== ============================================== ======= ===========================
   Edge               Ports                                          Pins    Region
   ================== ============================================== ======= ===========================
   south              ``eng0_*`` to ``eng3_*``, 141 each             564     beside partition k, within
                                                                             its x span
   north              ``eng4_*`` to ``eng7_*``, 141 each             564     beside partition k (north
                                                                             row), within its x span
   west               ``push0_*`` 78, ``push1_*`` 78, ``pull_*`` 90  246     at the spine's height
   west               ``tck``, ``tms``, ``tdi``, ``tdo``,            43      from 10 um above the south
                      ``trst_n``, ``test_mode``, ``scan_en``,                margin to 2 um below the
                      ``scan_in[17:0]``, ``scan_out[17:0]``                  spine
   southwest corner   ``core_clk``, ``bus_clk``, ``core_rst_n``,     4       west edge, y = 2.08 to
                      ``bus_rst_n``                                          5.08 um, below every other
                                                                             west pin
   ================== ============================================== ======= ===========================

Each engine group holds 69 inputs and 72 outputs: the two operand reads (2 x 10 in, 2 x 32 out), the write-back
(42 in), the ready vector (8 out) and the event port (7 in). The pin positions and the split between the two
layers of each edge are set by the pin placer and are given in the following table, read from the top's
hand-off LEF of run rf_cluster_release (``make handoff-check``).

.. table:: Top pin positions as built

   ================================== ============================================== ==========================
   Figure                             Value                                          Source
   ================================== ============================================== ==========================
   pins per edge and layer            north M5 360, north M7 204, south M5 359,      ``make handoff-check``,
                                      south M7 205, west M4 89, west M6 204          line ``LEF:`` of rf_cluster
   clock and reset pins, y range      core_clk, bus_clk, core_rst_n, bus_rst_n at    likewise, line ``LEF:
                                      y 4.608 to 4.992 um; next west-edge pin at     core_clk, ...``
                                      95.040 um
   every pin's coordinates            as written                                     ``build/rf_cluster/handoff/
                                                                                     rf_cluster.lef``
   ================================== ============================================== ==========================

Partition
---------

The partition's 388 signal pins are all on M5, at least 0.096 um apart, on its south (engine) and north (spine)
edges, as in the following table. In the north row the partition is mirrored (MX), so its engine edge faces
north there as well. The groups are spread over the span between the macro columns in the shares given.

.. table:: Partition pins per edge

   ======== ========================================================== ======= =========================
   Edge     Ports, west to east                                        Pins    Share of the span
   ======== ========================================================== ======= =========================
   south    ``eng_rd_a_*``                                             42      0.40
   south    ``eng_wb_*``, ``eng_ready``                                50      0.20
   south    ``eng_rd_b_*``                                             42      0.40
   north    ``push0_*``, ``push1_*``, ``push_credit``                  147     0.44
   north    ``event_wake``, ``mbist_*``                                11      0.05
   north    ``core_clk``, ``bus_clk``                                  2       0.02
   north    ``core_rst_n``, ``bus_rst_n``, ``test_mode``, ``scan_en``, 8       0.05
            ``scan_in[1:0]``, ``scan_out[1:0]``
   north    ``pull_*``                                                 86      0.44
   ======== ========================================================== ======= =========================

The partition's abstract ``build/rf_part/views/rf_part.lef`` (run rf_part_outline) has 254 signal pins on the
north edge and 134 on the south edge, all on M5. Each pin is a rectangle 0.024 um wide that reaches 0.192 um in
from the edge, at y = 0 on the south edge and at y = 96.120 um on the north edge. The pin centres of each group
lie in the x ranges of the following table, in the partition's own coordinates. In the north row (MX) the
x values are kept and the edges exchange their places.

.. table:: Partition pin positions as built

   ======== =========================================== ======= ===================== ==============
   Edge     Ports                                       Pins    Centres, x (um)       Least pitch
                                                                                      (um)
   ======== =========================================== ======= ===================== ==============
   south    ``eng_rd_a_*``                              42      11.820 to 43.116      0.720
   south    ``eng_wb_*``, ``eng_ready``                 50      43.644 to 59.340      0.288
   south    ``eng_rd_b_*``                              42      59.868 to 91.164      0.720
   north    ``push0_*``, ``push1_*``, ``push_credit``   147     11.580 to 46.572      0.192
   north    ``event_wake``, ``mbist_*``                 11      46.860 to 50.508      0.336
   north    ``core_clk``, ``bus_clk``                   2       51.084, 51.900
   north    ``core_rst_n`` to ``scan_out[1:0]``         8       52.524 to 56.028      0.480
   north    ``pull_*``                                  86      56.508 to 91.356      0.384
   ======== =========================================== ======= ===================== ==============

Every pin's coordinates are given by the LEF.

Clocks
======

Clock ports
-----------

All three clocks enter the top at the southwest corner, where the chip's clock spine ends. ``core_clk`` and
``bus_clk`` are asynchronous to each other and to ``tck``. Their periods in each mode are given in the
following table.

.. table:: Clocks

   ============ ========== ========== ========== ============= =============
   Clock        func       mbist      shift      Setup         Hold
                                                 uncertainty   uncertainty
   ============ ========== ========== ========== ============= =============
   ``core_clk`` 1.000 ns   1.000 ns   10 ns      30 ps         8 ps
   ``bus_clk``  1.500 ns   1.500 ns   10 ns      45 ps         8 ps
   ``tck``      20 ns      20 ns      20 ns      30 ps         8 ps
   ============ ========== ========== ========== ============= =============

Inside the block ``core_clk`` and ``bus_clk`` each run north from the corner on M7 to the spine, east along the
spine on M6, and then as a balanced tree to the eight partition clock pins and the top's own registers. Every
crossing between clocks is a synchronizer or a Gray-coded FIFO, bounded inside the block. ``core_clk`` must
run at least as fast as ``bus_clk``, and neither above its rated frequency. Within that the two clocks need no
relation. The lower bound comes from the push crossings into a partition, which have no back-pressure. The
credits let ``FILL_ENTRIES`` beats through at one a bus cycle, and each crossing FIFO holds eight beats and is
read once a core cycle, so a core clock slower than the bus clock can overflow it.

Insertion and skew
------------------

The neighbour clusters balance their ``core_clk`` to this block's insertion, measured from the corner pin at
SS with the 5% derates. The limits are 595 ps of insertion and 100 ps of skew between any two flip-flops of
both levels. The measured figures are given in the following table.

.. list-table:: Clock insertion and skew at SS
   :header-rows: 1
   :widths: 34 8 12 46

   * - Figure
     - Limit
     - Value
     - Source
   * - ``core_clk`` insertion, corner pin to the latest flip-flop, late
     - 595 ps
     - 548.4 ps
     - run mends_release, ``make flat-timing``, column ``late`` of ``build/flat/summary.txt``
   * - ``core_clk`` earliest arrival at a flip-flop, early
     -
     - 436.6 ps
     - run mends_release, column ``early`` of ``summary.txt``
   * - ``core_clk`` skew between any two flip-flops of both levels
     - 100 ps
     - 86.4 ps
     - run mends_release, column ``skew`` of ``summary.txt``
   * - ``core_clk`` spread between the eight partition pins, late
     - 20 ps
     - 7.0 ps (324.3 to 331.3 ps from the corner pin)
     - run mends_release, on the final stage's SPEF, ``make rf_cluster-insertion``, line ``partition pins``
       of ``build/rf_cluster/reports/clock_insertion.txt``
   * - ``core_clk`` from a partition pin to its flip-flops
     -
     - 210.4 ps
     - run mends_release, sign-off figure ``clock_arrival_core_clk_func_SS`` of ``rf_part``
   * - ``core_clk`` skew between the flip-flops of one partition
     -
     - 29.6 ps
     - run mends_release, sign-off figure ``clock_skew`` of ``rf_part``
   * - ``bus_clk`` insertion and skew
     - none
     - 382.8 to 492.2 ps at SS (109.4 ps apart), OpenSTA's latency without derates or credit
     - run mends_release, ``report_clock_latency`` in ``build/flat/SS_func/core_clk.txt``

The insertion limit is planned as 290 ps from the corner pin to a partition pin, 240 ps inside the partition
and 65 ps of margin, all estimates at SS with the late derate.

The flat skew is 69.8 ps at FF and 74.9 ps at TT (run mends_release). Both levels' balance comes from
their clock-tree stages, and no ECO edits a clock net. The partition's tree feeds each SRAM's clock buffers
from the tree level whose measured arrival comes nearest the flip-flops' mean (run clock_stage_balance), and
the top's tree gives each column a driver of its own at the split and each partition pin a leaf buffer of its
own, so that every leaf net has one sink (run column_leaves). The latest sink is a fill entry's gated
flip-flop of ``u_part5`` and the earliest a flip-flop of the top's own logic (run mends_release); the
partition's own core_clk sinks spread over 64.1 ps (run mends_build) and the top's partition pins over
7.0 ps.

Port timing
===========

Top budgets
-----------

The block was closed against the port budgets in the following table, which the chip must meet. Each delay is
measured from the clock edge at the mean arrival of the block's registers of that clock (``-reference_pin`` in
the written SDC), so the chip's registers at these ports must be balanced to the block's insertion. An input
must reach its pin no later than its input delay after the edge and hold until the edge. An output gives the
chip its output delay, setup included, from the pin to the capturing register.

.. table:: Top port budgets (constraints/rf_cluster.sdc)

   ===================================== ============ ================ ================
   Ports                                 Clock        Input delay,     Output delay,
                                                      max / min        max / min
   ===================================== ============ ================ ================
   ``eng<k>_*``                          ``core_clk`` 400 / 0 ps       400 / 0 ps
   ``push0_*``, ``push1_*``, ``pull_*``  ``bus_clk``  825 / 0 ps       825 / 0 ps
   ``tms``, ``tdi``                      ``tck``      10,000 / 0 ps
   ``tdo``                               ``tck``                       5,000 / 0 ps
   scan chains 0 to 16 (even), shift     ``core_clk`` 3,000 / 0 ps     3,000 / 0 ps
   scan chains 0 to 16 (even), other     ``core_clk`` 200 / 0 ps       200 / 0 ps
   scan chains 1 to 17 (odd), shift      ``bus_clk``  3,000 / 0 ps     3,000 / 0 ps
   scan chains 1 to 17 (odd), other      ``bus_clk``  200 / 0 ps       200 / 0 ps
   ===================================== ============ ================ ================

The tester drives ``tms`` and ``tdi`` on the falling edge of ``tck`` and samples ``tdo`` on the rising edge.
``core_rst_n``, ``bus_rst_n`` and ``trst_n`` have no relation to any clock. Their routes are bounded to
1,000 ps from the port without clock latency, and their hold checks are cut, since each enters a synchronizer
or, for ``trst_n``, resets the test access port asynchronously. ``test_mode`` and ``scan_en`` are static in
each mode and take no budget.

The conditions under which the budgets hold are given in the following table.

.. table:: Conditions of the budgets

   =============================== ==========================================================
   Item                            Value
   =============================== ==========================================================
   input driver                    ``BUFx4_ASAP7_75t_R``
   output load                     3 fF
   derates                         5% early and late on cells and nets, 10% on the SRAMs
   corners                         setup at SS, hold at SS and FF
   =============================== ==========================================================

Partition budgets
-----------------

The partition's own budgets, which the top meets inside the block, are given in the following table. They are
derived in the Okushiri-RF Specification, section "Partition budgets".

.. table:: Partition port budgets (constraints/rf_part.sdc)

   ================================================== ============ ==================================
   Ports                                              Clock        Input and output delay, max / min
   ================================================== ============ ==================================
   ``eng_*``                                          ``core_clk`` 440 / 0 ps
   ``event_wake``, ``mbist_*``, ``core_rst_n``        ``core_clk`` 300 / 0 ps
   ``push*``, ``pull*``, ``bus_rst_n``                ``bus_clk``  300 / 0 ps
   ``scan_in[0]``, ``scan_out[0]``                    ``core_clk`` 3,000 / 0 ps in shift, 300 / 0 ps
                                                                   otherwise
   ``scan_in[1]``, ``scan_out[1]``                    ``bus_clk``  as chain 0
   ================================================== ============ ==================================

Resets
======

Reset order
-----------

``core_rst_n`` and ``bus_rst_n`` are active low and independent. Each must stay low for at least 16 cycles of
``bus_clk`` (24 ns) with both clocks running, because every flip-flop outside the test access port is reset
synchronously. The two may be released in either order. The links between the top and the partitions are held
in reset by either input, so credits start only once both are high.

``trst_n`` resets the test access port alone and asynchronously. ``tms`` must be held high while ``trst_n`` is
released, so that the controller stays in Test-Logic-Reset whatever the first ``tck`` edge does.

Edge 0 below is the first edge at which the top's synchronizer samples its reset input high. The first
transfer that each port accepts is given in the following table, equal for every column.

.. table:: First transfer after reset

   =============================================== ========================================================
   Port                                            First transfer
   =============================================== ========================================================
   engine reads, write-backs and events            sampled at ``core_clk`` edge 7; earlier ones are ignored
   ``push<n>_credit``, ``pull_req_credit``         first credit high in the cycle that ends at ``bus_clk``
                                                   edge 8
   push beats and pull requests                    accepted from ``bus_clk`` edge 7 with a credit in hand
   ``pull_credit``                                 counted from ``bus_clk`` edge 7
   =============================================== ========================================================

After a reset the senders and the consumer hold no credit. The block grants eight credits (``INGRESS_DEPTH``)
on each of ``push0_credit``, ``push1_credit`` and ``pull_req_credit``, one a cycle, and the consumer grants the
pull beat credits on ``pull_credit``.

Reset of one domain
-------------------

A reset of one clock domain alone has the effects given in the following table. No port accepts a transfer
while the logic behind it is in reset.

.. table:: Reset of one domain

   ==================== ======================================================================================
   Reset                Effect
   ==================== ======================================================================================
   ``core_rst_n`` alone engine ports, read pipelines, fill buffers, ready vectors, event router and BIST are
                        reset. The links to every partition restart from zero. The push and pull ingress
                        queues, the configuration registers other than ``BIST_STATUS`` and the credits held by
                        the senders and the consumer are kept. The remaining beats of every request that was
                        open for a partition are discarded at the ingress queue and their credits returned,
                        and such a request raises no ready pulse.
   ``bus_rst_n`` alone  ingress queues, configuration registers other than ``BIST_STATUS``, spine, pull arbiter
                        and every partition link are reset. The fill buffers keep the beats that they hold and
                        drain them, so a request that has raised its ready pulse keeps its data. The senders
                        and the consumer must be reset by the same signal, since they restart from zero
                        credits.
   ``trst_n``           the test access port only
   ==================== ======================================================================================

A pull request that has left the top's request queue when the link reset is asserted is lost, and no beat
returns for its tag. The consumer must time such a request out. The full rules, and the bound that the
time-out must exceed, are in the Okushiri-RF Interface Specification, sections "Credit links", "Resets" and
"Pulls and the write-transfer file".

Test access
===========

Modes
-----

The chip selects the mode by two static pins, as in the following table.

.. table:: Test modes

   ========== ============= =========== =========================================================
   Mode       ``test_mode`` ``scan_en`` Use
   ========== ============= =========== =========================================================
   ``func``   0             0           normal operation, BIST collars transparent
   ``shift``  1             1           scan shift at 100 MHz on ``core_clk`` and ``bus_clk``
   ``mbist``  1             0           memory BIST at speed on ``core_clk``
   ========== ============= =========== =========================================================

Test access port
----------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register, at 50 MHz on ``tck``, and changes
``tdo`` on the falling edge of ``tck``. A shifted instruction takes effect at Update-IR, and Test-Logic-Reset
selects IDCODE whether it is reached by ``trst_n`` or by ``tms``. The instructions are given in the following
table.

.. table:: Instructions

   ========= ======= ===================================================================================
   Code      Name    Data register
   ========= ======= ===================================================================================
   ``0001``  IDCODE  32 bits, 0x1052_4601
   ``1000``  MBIST   17 bits: bit 0 start, bits 8:1 done, bits 16:9 fail of partitions 0 to 7
   ``1111``  BYPASS  1 bit; every other code selects it too
   ========= ======= ===================================================================================

Memory BIST
-----------

With ``test_mode`` at 1 and ``scan_en`` at 0, a 1 shifted into bit 0 of the MBIST register starts March C- on
all 40 SRAMs at Update-DR. The start is ignored in any other mode. A run takes about 2,600 core cycles
(2,565 in the gate-level run of ``make gate-bist``, run mends_release),
during which the engine ports must be idle. Capture-DR of the MBIST register then gives the done and fail bits
of each partition, and the same bits can be read on the pull bus from the configuration register
``BIST_STATUS`` (target 8, register 2: bits 7:0 done, bits 15:8 fail). The tester may stop ``tck`` low in
Run-Test/Idle after the start and read ``BIST_STATUS`` on the pull bus. Captures read the status from the
fourth ``tck`` edge after the edge that leaves the start's Update-DR, however long ``tck`` stopped in between,
and read done and fail as 0 before it: after a stop right behind the start, one Run-Test/Idle cycle before
Select-DR lets the first capture read the result.

On the final netlists of the release (run mends_release, ``make gate-bist gate-scan``), the BIST started
through the TAP tests all 40 SRAMs in 2,565 core cycles; its status, read through the TAP 2,700 core cycles
(135 tck cycles) after the start, shows every done bit set and no fail bit. With one SRAM model faulty the same
run reports its fail bit. All 18 scan chains of the cluster flush (40,126 flip-flops), and a chain with its
scan enable held low fails the flush.

Scan chains
-----------

The block has 18 scan chains from ``scan_in[n]`` to ``scan_out[n]``, each in one clock domain and ordered by
placement. Their lengths come from the scan stitching of each level (``flow/scripts/place.tcl`` for the partition
and ``flow/rf_cluster/scan.tcl`` for the top) and are fixed by the frozen netlist. They are given in the
following table, as the scan flush counted them on the final netlists of run mends_release, 40,126
flip-flops in all.

.. table:: Scan chains

   ======================== ============ ============================= ==============
   Chain                    Clock        Flip-flops of                 Length
   ======================== ============ ============================= ==============
   2k, for k = 0 to 7       ``core_clk`` ``u_part<k>``                 2,687
   2k + 1, for k = 0 to 7   ``bus_clk``  ``u_part<k>``                 1,512
   16                       ``core_clk`` the top's own logic           182
   17                       ``bus_clk``  the top's own logic           6,352
   total                                                               40,126
   ======================== ============ ============================= ==============

The 34 flip-flops of the test access port are on ``tck`` and are kept out of the chains. The longest chain,
17, needs 6,352 shifts, 63.5 us at 100 MHz. The chain order is given by the hand-off netlists.

Power
=====

Supplies and bumps
------------------

The block has two rails, VDD at 0.7 V nominal and VSS. The bump map ``flow/rf_cluster/bumps.csv`` is written by
its generator ``flow/rf_cluster/make_bumps.tcl`` (``make rf_cluster-bumps``) from the top's flow settings,
and is written again whenever those settings change. Its rules are given in the following table.

.. table:: Bump map rules

   ========================== ===================================================================
   Item                       Rule
   ========================== ===================================================================
   pitch                      50 um in both directions
   pad                        20 um square, fully inside the die
   array                      as many columns and rows as fit, centred on the die
   rails                      VDD and VSS alternate along every row and column, VDD at the
                              southwest pad (``bump_r0_c0``)
   file                       one line a pad: name, net, x and y of the centre in um, size in um
   ========================== ===================================================================

The figures of the array follow from the die, and are given in the following table. The map was written for
the 461.912 x 232.240 um die at commit 31c6205 and feeds the top's IR check in run rf_cluster_outline.

.. table:: Bump array as built

   ============================== ================================ ========================================
   Figure                         Value                            Source
   ============================== ================================ ========================================
   columns x rows                 9 x 5                            ``flow/rf_cluster/bumps.csv``,
                                                                   ``make handoff-check``, line
                                                                   ``Bump map:``
   VDD and VSS pads               23 VDD, 22 VSS                   the same
   pad centres                    x = 30.956 to 430.956 um,        ``flow/rf_cluster/bumps.csv``
                                  y = 16.120 to 216.120 um
   ============================== ================================ ========================================

Power and current
-----------------

The peak load is the peak workload of the Okushiri-RF Specification: all eight engines read two operands and
write back every cycle while both push buses run full and the pull bus drains. The plan put the block at
260 mW, or 371 mA at 0.7 V, an estimate. The measured figures are given in the following table.

.. table:: Power and current

   ============================================= ============== ===========================================
   Figure                                        Value          Source
   ============================================= ============== ===========================================
   partition power at the workload               39.0 mW        run mends_release, ``make signoff``,
                                                                ``power_mw`` of ``rf_part`` in
                                                                ``runs/signoff.csv`` (38.975 mW)
   the partition's macros, of the above          31.3 mW        the same run
   block power at the workload                   324.0 mW       run mends_release, ``power_mw`` of
                                                                ``rf_cluster``, each partition counted
                                                                at its own 38.975 mW
   top's own cells at the workload               12.2 mW        324.0 less 8 x 38.975 mW
   block peak power                              314.5 mW       run mends_release, ``make flat-ir``, line
                                                                ``power`` of ``rf_cluster`` in
                                                                ``build/ir/flat_ir.txt`` (cells 33.2 mW,
                                                                partitions 281.3 mW)
   block peak current at 0.7 V                   449 mA         peak power / 0.7 V
   peak current per VDD bump, average            19.5 mA        peak current / 23 VDD pads
   ============================================= ============== ===========================================

The top's sign-off run counts each partition with the power of the partition's own run, so the top's own
cells are the difference.

IR drop
-------

Static drop is limited to 3% of each rail, VDD and VSS, at 1.25 times peak power. The drops of the two levels
add, so the limit is shared as 0.5% to the partition (from its M6 pins to its cells) and 2.5% to the top (from
the bumps to the partitions' M6 pins), or 0.4% and 2.0% at the workload's power.

``make flat-ir`` solves the grid of each level in two ways at the same loads. OpenROAD's ``analyze_power_grid``
(psm) solves the network that it builds, in which each partition draws its current through one terminal, tied
to its pin straps at the middle of its outline. The own solve takes that network as written by
``write_pg_spice`` and solves it with ngspice, with each partition's current spread evenly over its pin straps.
The flat figure of each solve is the top's drop at a copy plus the partition's worst, and the limit is judged
on the worse of the two. psm adds OpenSTA's power of every instance to the power set for it, so each instance
is set to its load less that power, and the check fails when any sink of the written network differs from the
loads by more than 0.1%. The measured figures are given in the following table.

.. table:: Static IR drop

   ============================================ ========= ================ ==========================================
   Figure                                       Limit     Value            Source
   ============================================ ========= ================ ==========================================
   partition, VDD, at the workload              0.4%      0.201%           run mends_release, ``make signoff``,
                                                          (1.41 mV)        check ``ir`` of ``rf_part``
   partition, VSS, at the workload              0.4%      0.207%           the same
                                                          (1.45 mV)
   top, VDD, at the workload                    2.0%      1.130%           run mends_release, ``make signoff``,
                                                          (7.91 mV)        check ``ir`` of ``rf_cluster``, at
                                                                           324.0 mW with the partitions counted
   top, VSS, at the workload                    2.0%      1.392%           the same
                                                          (9.75 mV)
   flat, VDD, at 1.25 x peak, own solve         3.0%      1.22% (8.52 mV)  run mends_release, ``make flat-ir``,
                                                                           ``build/ir/flat_ir.txt``; worst in
                                                                           ``u_part3``
   flat, VDD, at 1.25 x peak, psm               3.0%      1.73%            the same; worst in ``u_part3``
                                                          (12.08 mV)
   flat, VSS, at 1.25 x peak, own solve         3.0%      1.41% (9.88 mV)  the same; worst in ``u_part3``
   flat, VSS, at 1.25 x peak, psm               3.0%      2.00%            the same; worst in ``u_part3`` and
                                                          (13.99 mV)       ``u_part7``
   IR maps of both levels                                 committed        ``runs/img/ir_mends_release_<level>_<rail>.png``,
                                                                           from ``build/ir/img/`` of run
                                                                           mends_release
   ============================================ ========= ================ ==========================================

The maps show the own solve.

SRAM views
==========

Each partition contains three ``fakeregfile_64x64`` and two ``fakeram7_256x32`` macros, 40 in the block. The
kit gives them a typical Liberty view only, which serves every corner with a 10% derate, and no layout. The
following are therefore estimates: every SS and FF figure of a path to or from an SRAM, the hold buffers on the
SRAM inputs, and, through the SRAM powers of 2.0 mW per 64x64 and 1.5 mW per 256x32, every power and IR figure
above. The GDS of both levels references the two SRAM cells without defining them, so the chip must merge
their layout, and DRC and LVS inside the SRAM outlines are not covered by this block.

Open items
==========

Both levels give SIGNOFF PASS, recorded and with the release bars, on their final databases, and flat
timing passes in every mode and corner (run mends_release, one ``make signoff`` with RELEASE PASS). The top was built on the partition's hand-off views, and
each level's clock balance comes from its clock-tree stage, with no clock edit in either ECO. The items that are open for
integration are the following:

* The top's columns differ by 7.0 ps at their partition pins, from the nets between each column's driver at
  the split and its leaf buffers, which the router lays on M4 (run column_leaves). A chip that reroutes the
  block's clock nets should measure the partition pins again (``make rf_cluster-insertion``).
* The shift constraints hold ``scan_en`` at 1, where OpenSTA passes no rising clock through the kit's clock
  gate, so a chip-level run with the shift SDC alone leaves the 1,704 flip-flops behind each partition's 24
  gates untimed. The flow's reports and flat timing set the gates' SE pins unknown in shift before the SDC is
  read, and a report fails when any register clock pin misses its clock edge (run shift_timing). A chip-level
  run must do the same.
* Captures of the MBIST register up to the third ``tck`` edge after the edge that leaves a start's
  Update-DR read done and fail as 0, however long ``tck`` stopped in between (section `Memory BIST`_).
* The SRAM views and powers are estimates, and the SRAM layout is not part of the GDS (section `SRAM views`_).
