===========================
Okushiri-RF Specification
===========================

.. sectnum::

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock. The
top level, ``rf_cluster``, places eight copies of one hardened partition, ``rf_part``, in two rows of four with a
bus spine between the rows. Each partition holds the general-purpose, read-transfer and write-transfer files of
one engine in five SRAM macros, serves two 32-bit operand reads and one write-back every core cycle, and merges
fills from two 64-bit push buses into its read-transfer file. The top carries the push and pull buses to the
partitions and holds the configuration registers, the event router, the test access port and the memory BIST
sequencer.

Every port, register and transfer rule is given in the Okushiri-RF Interface Specification and is not repeated
here. Figures marked as estimates rest on assumed cell areas, powers or delays, or on the typical-only SRAM
views, and are replaced by measured figures as the flow produces them.

The RTL was frozen at commit 81af2af. Its logic changed since by revision 1 of the top (section Revision 1
of the top) and by the mends of the partition's reset release and of the BIST status crossing (commits
5ab7e39 and 61ff1e1) and of the BIST status mask (commit b4d3c84); release 1.4 signs that RTL off at both levels (run
mends_release), with 24,237 synthesized cells in the partition and 30,542 in the top. Up to revision 1, the
routed partition and the top's runs after the freeze called for no change of the logic: the partition's sign-off run proves its final netlist
equal to the RTL and passes the bench, gate simulation, 90% coverage and the mutant bars (run rf_part_final).
Commits de053b2 and 7028612 changed only the RTL's assertions, which the top's gate simulation fired on
power-up values (run rf_cluster_signoff): each now waits for its reset to be held 12 cycles. Synthesis reads
the assertions as before, and both levels' synthesized netlists are byte-identical to the frozen ones. At the
freeze the partition's synthesized cells and its macros fill 52.0% of its core, the figure that sizes the
outline, which the partition keeps since as a setting; with the mends they fill 52.1%, and 51.3% once placed
(run mends_release). The channels between partitions measure 9.774 to 10.206 um against at most
12 um. Both are read by ``make utilization``.

Levels, clocks and modes
========================

Levels
------

The design has two levels, whose names are used unchanged by the sign-off limits and by every script.

.. table:: Levels

   ============== ======================== ====================== ====================================
   Level          Instances                Cells                  Delivered as
   ============== ======================== ====================== ====================================
   ``rf_part``    ``u_part0`` to           24,000                 one GDS and LEF, placed eight times
                  ``u_part7``
   ``rf_cluster`` top                      30,000 of its own      top level
   ============== ======================== ====================== ====================================

The planned sizes are corrected by the first synthesis of each level (commit 2ab0807 for the partition and
8d1c5c8 for the top). The partition gave 24,380 cells with ``FILL_ENTRIES`` at 24, within 2% of its plan, so
the parameter stays at 24 (24,050 after the fixes of commit 81af2af). The top's own logic gave 30,334 cells with 6,579 flip-flops against the first
estimate of 11,000. The difference is storage that the estimate left out: the eight pull collection queues
(2,240 flip-flops), the pull beat return pipelines of one stage a column (1,400) and the push ingress queues
and spine lanes (2,112). No logic was added to reach a size, and none was cut.

Clocks
------

The cluster has three clocks. ``core_clk`` and ``bus_clk`` are asynchronous to each other and enter at the
southwest corner, where the chip's clock spine ends. ``tck`` clocks the test access port and exists only at
the top.

.. table:: Clocks

   ============ =================== ================ ================= ================
   Clock        Period (func,       Period (shift)   Setup             Hold
                mbist)                               uncertainty       uncertainty
   ============ =================== ================ ================= ================
   ``core_clk`` 1.000 ns            10 ns            30 ps             8 ps
   ``bus_clk``  1.500 ns            10 ns            45 ps             8 ps
   ``tck``      20 ns               20 ns            30 ps             8 ps
   ============ =================== ================ ================= ================

Every path between clocks is a synchronizer or a dual-clock FIFO with Gray-coded pointers, and is bounded by
``set_max_delay -ignore_clock_latency 1.0`` (one core period) with its hold check removed. No other timing
exception is planned.

Modes and corners
-----------------

Each timing mode has one SDC for each level and is selected by case analysis on ``test_mode`` and ``scan_en``.
Scan shift runs on the functional clock ports at 100 MHz.

.. table:: Timing modes

   ========== ============= =========== ===================================================
   Mode       ``test_mode`` ``scan_en`` Paths timed
   ========== ============= =========== ===================================================
   ``func``   0             0           functional paths, BIST collars held transparent
   ``shift``  1             1           scan chains
   ``mbist``  1             0           BIST controllers and collars at speed
   ========== ============= =========== ===================================================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on the
SRAMs, which have only a typical view.

Partition
=========

Memories
--------

The partition contains five SRAM macros. Each sits behind a wrapper that also holds its BIST collar, and all
are clocked by ``core_clk`` on every port so that BIST runs in one domain.

.. table:: SRAM macros of one partition

   ======================== ======================== ========================= ==============================
   Instance                 Macro                    Size (LEF)                Contents
   ======================== ======================== ========================= ==============================
   ``u_gpr_a``, ``u_gpr_b`` ``fakeregfile_64x64``    8.36 x 28.0 um            banks A and B, two registers
                            (1R1W, bit mask)                                   a word
   ``u_wtf``                ``fakeregfile_64x64``    8.36 x 28.0 um            write-transfer file
   ``u_rtf_a``, ``u_rtf_b`` ``fakeram7_256x32``      8.36 x 42.0 um            read-transfer copies A and B
                            (single port)
   ======================== ======================== ========================= ==============================

The project models both macros from their LEF pins and does not use the kit's behavioural models, because the
register-file model has the wrong ports and the RAM model ORs every write into the stored word. A read of a
word that is written at the same edge returns X on the bits under ``wmask_in`` and the stored value on the
other bits, so a missing bypass fails the testbench while the other register of the word reads correctly. The
typical view gives 218 ps clock-to-output and 50 ps setup and hold on every input. Hold therefore needs
buffers on every SRAM input at every corner. They are inserted by repair after placement and are not counted in
the outline (section `Partition area and outline`_).

Partition units
---------------

The partition is built from the units below, listed in order of design difficulty. The fill merge is designed
and model-checked first.

.. table:: Partition units

   ================== ========== ==========================================================================
   Unit               Clock      Function
   ================== ========== ==========================================================================
   ``fill_buffer``    core       ``FILL_ENTRIES`` beats searched by both operand ports, drained in order
                                 into each copy when that copy's port is idle, freed when both copies
                                 hold the beat
   ``fill_ingress``   bus, core  capture of push0 and push1 into one dual-clock FIFO each, credit return
   ``operand_read``   core       read pipeline, write-through bypass, final select and output registers
                                 of ports A and B
   ``gpr_file``       core       banks A and B, write-back pipeline, masked half-word writes
   ``rtf_file``       core       the two single-port copies and the choice of read or drain at each edge
   ``wtf_pull``       bus, core  write-transfer writes, pull requests and pull data through two dual-clock
                                 FIFOs, pull beats on ``bus_clk``
   ``wake``           core       8-bit ready vector from last beats and from the top's events
   ``mbist_ctrl``     core       March C- over the five SRAMs through their collars
   ================== ========== ==========================================================================

Operand read pipeline
---------------------

Edge 0 is the core edge at which the engine launches a read address. The partition's edges are listed in the
following table. The data is captured by the engine at edge 4, which meets the requirement of four core cycles
from address to data.

.. table:: Operand read pipeline

   ====== ==========================================================================================
   Edge   Action in the partition
   ====== ==========================================================================================
   0      engine launches the address, which reaches the partition pins within the input budget
   1      address and any write-back of the same cycle registered
   2      SRAM samples the read address, the write-back is written into its bank, the fill-buffer
          search result and hit data are registered, and a copy takes a drain write only if its port
          does not read it
   3      select among SRAM half-word, fill-buffer hit and write-back bypass into the output register
   4      engine captures the data
   ====== ==========================================================================================

A read issued in the same cycle as a write-back of the same register is served by the bypass, and a read
issued one or more cycles later reads the SRAM. A fill written into the fill buffer at an edge is found by the
search of every read issued in the next cycle. The stage after edge 2 carries the SRAM output, so at SS it
leaves 1000 ps less 240 ps (218 ps derated by 10%) less 30 ps of uncertainty, that is 730 ps, for the half-word
select, the three-way select and the output register's setup.

Fill drain and peak workload
----------------------------

A push beat carries two 32-bit registers, and each read-transfer copy is a single-port 32-bit SRAM. A beat
therefore needs two idle cycles of each copy to drain. Let *r* be the fraction of core cycles in which a copy
is read and *b* the partition's incoming beats per core cycle. The sustained rule for each copy is:

   *r* + 2 *b* <= 1

A bus beat every bus cycle is 1/1.5 = 0.667 beat per core cycle. The consequences of the rule are listed in the
following table.

.. table:: Drain rule applied

   ==================================================== ================ ===========================
   Case                                                 *b* (beat/core   Largest *r* of each copy
                                                        cycle)
   ==================================================== ================ ===========================
   largest *b* of a partition, both ports idle          0.5 (0.75 per    0
                                                        bus cycle)
   both buses full, spread over 8 partitions            1.333 / 8 =      1 - 0.333 = 0.667
                                                        0.167
   both buses full, spread over 6 partitions            0.222            0.556
   both buses full, spread over 4 partitions            0.333            0.333
   both buses full, spread over 3 partitions            0.444            0.111
   ==================================================== ================ ===========================

An earlier form of the workload, with two thirds of reads on the read-transfer file and both buses spread over
as few as three partitions, does not hold together. With *r* = 2/3 a partition drains at most (1 - 2/3) / 2 =
0.167 beat per core cycle while each of three partitions receives 0.444. Its buffer then fills at 0.278 beat
per core cycle, so its 24 entries are full after about 86 core cycles. From then on the buses move only what the three
partitions drain, 3 x 0.167 x 1.5 = 0.75 beat per bus cycle for both buses, or 0.375 beat per bus cycle for
each bus.

The peak workload is therefore defined as follows. Both push buses run full, and each spreads its beats evenly
over all eight partitions. Every engine reads two operands and writes back one result every core cycle, with
each port reading the read-transfer file in two of every three cycles, in a fixed pattern. The pull bus
drains. This workload produces the throughput figures of section `Verification and sign-off`_ and the
activity for the power runs.

Fill-buffer sizing
------------------

``FILL_ENTRIES`` is planned at 24, and any value from 12 to 24 is accepted. The entries are one pool for both
push buses, so a burst of ``FILL_ENTRIES`` beats on one bus, or split over both, is absorbed with no read stall.
Reads never stall. A drain yields to a read of its copy, and only the credits stall the buses. The credit
round trip between the top's counter and a freed entry is about 20 bus cycles (estimate), which sets the rate
at which one bus can stream into a single partition.

.. table:: Fill-buffer sizes

   ================ ================= ========================== ============================
   ``FILL_ENTRIES`` Burst absorbed    Credit-limited rate into   Drain-limited rate into one
                                      one partition (estimate)   partition
   ================ ================= ========================== ============================
   12               12 beats          12 / 20 = 0.6 beat per     0.75 beat per bus cycle
                                      bus cycle
   24               24 beats          24 / 20 = 1.2, held to     0.75 beat per bus cycle
                                      1.0 by the bus
   ================ ================= ========================== ============================

Both sizes meet the peak workload, which needs 2 / 8 = 0.25 beat per bus cycle into each partition.

Reset and flow control
----------------------

``core_rst_n`` and ``bus_rst_n`` are separate. The top synchronizes each one and sends it to every partition as
a synchronous reset through a pipeline of the same depth for every column. Every port of every partition
therefore accepts its first transfer at one fixed edge after reset release, equal for all columns, and the
Okushiri-RF Interface Specification gives these edges in its section "First transfer after reset". Every
flip-flop outside the test access port has a synchronous reset or none, because the ASAP7 scan flip-flops have
no asynchronous reset.

Credits are granted by the receiver at every hop. The top keeps one counter for each partition, shared by push0
and push1, and forwards a beat only with a credit in hand. A partition grants its full pool once both sides of its fill path are out of
reset and idle, and then returns one credit for each freed entry. Pull requests and pull beats use the same
scheme.

Every credit link between the top and a partition restarts from zero on a reset of either clock domain. The
top derives one link reset from both resets and sends it through the bus reset pipeline, so the top's end of
each link and the partition's end are reset and released at the same bus edge. Beats, requests and credits in
flight on a link are dropped, and the full grant after reset restores the count. Only the beats that the
partition has already sampled may still be written, within a few core cycles. No port accepts a transfer while
the logic behind it is in reset. What a reset of each domain alone keeps and clears is given in the Okushiri-RF
Interface Specification, sections "Credit links" and "Resets".

Top
===

Top units
---------

The top holds the units below in its spine.

.. table:: Top units

   ================== ====== ==============================================================================
   Unit               Clock  Function
   ================== ====== ==============================================================================
   ``push_spine``     bus    two 64-bit push buses, an ingress queue for each, one credit counter for each
                             partition, one pipeline stage a column
   ``pull_arbiter``   bus    pull requests to the partitions, round-robin collection of pull beats onto
                             one 64-bit pull bus, credits from the consumer
   ``cfg_regs``       bus    configuration packets on the reserved push target, read back on the pull bus
   ``event_router``   core   engine events to the ready inputs of the target partition
   ``jtag_tap``       tck    IEEE 1149.1 TAP built from ``DFFASRHQNx1`` with ``trst_n`` as its asynchronous
                             reset, kept out of the scan chains
   ``mbist_seq``      core   starts the eight partition BIST controllers and collects done and fail
   ================== ====== ==============================================================================

Push spine
----------

Each push bus enters an ingress queue at the west edge, whose depth covers the sender's credit loop. The spine
then carries both buses east with one register stage for each column, decodes the target engine, and forwards a
beat only when that partition's counter holds a credit. Every partition therefore sees its bus inputs one
spine register away, which sets the partition's bus budgets (section `Partition budgets`_).

Port budgets
============

Top budgets
-----------

The top's budgets are fixed by the requirements. The engine ports have 400 ps of input and output delay, since
the engine abuts the cluster, and the bus and configuration ports at the west edge have 825 ps, since the memory
engines sit across the die. Configuration packets use the push and pull ports and so share the bus budget.

Partition budgets
-----------------

The partition's own budgets are derived from the top's and become its ``set_input_delay`` and
``set_output_delay`` values. They are taken against the ideal clock at the partition pin, and the flat timing
run checks their sum with the real clock trees.

A partition's engine pins connect to the top's engine port through a short top route, because each engine port
sits beside its partition. The allowance for that route is derived in the following table at SS.

.. table:: Top route allowance for engine pins (estimate)

   =================================================================== ==========
   Item                                                                Delay
   =================================================================== ==========
   one buffer at the top port                                          25 ps
   20 um on M5 (19.3 ohm/um and 0.17 fF/um in the kit's RC table)      1 ps
   margin for pin offset and load                                      14 ps
   allowance                                                           40 ps
   =================================================================== ==========

The bus pins are fed from, and feed, the spine register of their column. Their budgets are derived in the
following table for one bus period of 1500 ps.

.. table:: Spine register to partition pin (estimate)

   =================================================== ============= =============
   Item                                                Input delay   Output delay
   =================================================== ============= =============
   spine register clock-to-output, SS                  70 ps
   spine register setup, SS                                          40 ps
   route of up to 60 um with one buffer                80 ps         80 ps
   clock arrival difference, top against partition     100 ps        100 ps
   margin                                              50 ps         80 ps
   budget                                              300 ps        300 ps
   =================================================== ============= =============

The event, BIST and reset pins are driven from registers of the spine on ``core_clk`` or ``bus_clk`` at the
same distance, so they take the same 300 ps. The resulting budgets for each port group are given in the
following table.

.. table:: Partition port budgets

   ========================================================== ========= ============ ============
   Port group                                                 Clock     Input delay  Output delay
   ========================================================== ========= ============ ============
   ``eng_*``                                                  core      440 ps       440 ps
   ``push0_*``, ``push1_*``, ``push_credit``                   bus       300 ps       300 ps
   ``pull_*`` (requests, beats, credits)                      bus       300 ps       300 ps
   ``event_wake[7:0]``                                        core      300 ps
   ``mbist_start``, ``mbist_done``, ``mbist_fail``            core      300 ps       300 ps
   ``core_rst_n``                                             core      300 ps
   ``bus_rst_n``                                              bus       300 ps
   ``scan_in[1:0]``, ``scan_out[1:0]`` (shift mode)           core, bus 3.0 ns       3.0 ns
   ========================================================== ========= ============ ============

``test_mode`` and ``scan_en`` are static in each mode and are set by case analysis, so they take no budget. The
scan budgets are an estimate of the top's chain routes at the 10 ns shift period.

Floorplan
=========

Partition area and outline
--------------------------

The core is sized so that the synthesized standard cells, after the scan swap, and the five macros fill exactly
52% of it at RTL freeze. No allowance is made for hold buffers, clock trees or repair. These are added after
placement and raise the routed figure to about 55%, which is recorded with each run.

The standard-cell area is taken from the synthesis of the full RTL with ``FILL_ENTRIES`` at 24 (commit 81af2af,
``make synth``), which gave 24,045 standard cells. After the swap of every flip-flop to the scan cell
``SDFHx1_ASAP7_75t_L`` they cover 3,521.1 um2, an average of 0.146 um2 a cell. The floorplan stage repeats this
arithmetic from the netlist and writes it to its outline report.

.. table:: Partition area

   =================================================== ============================== ==============
   Item                                                Arithmetic                     Area
   =================================================== ============================== ==============
   register-file macros                                3 x 8.36 x 28.0 um             702.2 um2
   RAM macros                                          2 x 8.36 x 42.0 um             702.2 um2
   standard cells after the scan swap                  24,045 cells                   3,521.1 um2
   total placed area                                                                  4,925.6 um2
   core area at 52%                                    4,925.6 / 0.52                 9,472 um2
   =================================================== ============================== ==============

The core is kept near square so that the die, and the clock trunk along it, stay short. Its width is set at
1.073 times its height, and both sides are rounded up to whole sites and rows of the ASAP7 standard-cell site
(0.054 x 0.27 um). A margin of four rows (1.08 um) is kept on every side for the pins. The resulting outline is
given in the following table, and its area is within the specification's goal of at most 9,900 um2.

.. table:: Partition outline

   ====================== ===================================== =====================
   Item                   Arithmetic                            Value
   ====================== ===================================== =====================
   core box               1867 sites x 348 rows                 100.818 x 93.960 um
   core area              100.818 x 93.960                      9,472.9 um2
   utilization            4,925.6 / 9,472.9                     52.0%
   outline                core plus 1.08 um on every side       102.978 x 96.120 um
   outline area           102.978 x 96.120                      9,898.2 um2
   ====================== ===================================== =====================

Each macro has a halo of 2 um (estimate) in which no standard cell is placed, and ``u_wtf`` is kept 6 um clear
of ``u_rtf_b`` so that the west-facing pins of ``u_rtf_b`` have a routing channel. Inside the core the halos
take 566 um2 and the channel another 56 um2, which leaves 7,447 um2 for 3,521.1 um2 of standard cells, a local
density of 47% at RTL freeze.

Partition regions
-----------------

In its own orientation the partition has its engine port on the south edge and the spine edge on the north.
The regions are listed in the following table, with the macro positions of the floorplan in outline
coordinates.

.. table:: Partition regions

   ================================== ==================================================================
   Region                             Contents
   ================================== ==================================================================
   west edge                          ``u_gpr_a`` at (1.08, 12.0), ``u_rtf_a`` above it at (1.08, 42.0),
                                      both mirrored (MY) so that their pins face east
   east edge                          ``u_gpr_b`` at (93.538, 12.0), ``u_rtf_b`` above it at
                                      (93.538, 42.0), both R0 with pins facing west
   inboard, northeast                 ``u_wtf`` at (79.178, 55.968) in R0, 6 um west of ``u_rtf_b``, pins
                                      facing the pull logic
   north strip along the spine edge   push capture, crossing FIFOs, credits, pull logic
   centre north                       fill buffer and its search
   centre south, at the engine pins   operand select, bypass, output registers, write-back
   ================================== ==================================================================

Signals route on M1 to M5. The grid uses M1 and M2 rails with M5 and M6 straps, and the M6 straps are the
partition's supply pins. ``core_clk`` and ``bus_clk`` enter at the middle of the spine edge.

Partition pins
--------------

Pins on the north and south edges are on M5, whose pitch is 0.048 um in the kit's tech LEF, and are spaced at
least two tracks (0.096 um) apart. An edge of 102.978 um then has 1,072 pin positions. Every pin is placed on the
span between the macro columns, from 11.44 to 91.54 um (80.1 um), which excludes the columns and their halos.
Each port group gets a fixed share of the span, west to east, and its pins are spread evenly over it and snapped
to the nearest M5 track. Snapping moves a pin by up to half a pitch, so a group must leave at least 0.144 um (three
tracks) a pin. The groups are listed in the following table.

.. table:: Partition pins per edge

   ======== ============== ================================================= ====== =============== ========== ===========
   Edge     Group          Ports                                             Pins   Span (um)       Length     M5 tracks
                                                                                                    per pin    per pin
   ======== ============== ================================================= ====== =============== ========== ===========
   south    ``port_a``     engine read A (10 in, 32 out)                     42     11.44 to 43.48  0.763 um   15.9
   south    ``middle``     write-back (42 in) and ready (8 out)              50     43.48 to 59.50  0.320 um   6.7
   south    ``port_b``     engine read B (10 in, 32 out)                     42     59.50 to 91.54  0.763 um   15.9
   south    total                                                            134    11.44 to 91.54  0.598 um   12.5
   north    ``push``       push0 and push1 (2 x 73 in), ``push_credit``      147    11.44 to 46.68  0.240 um   5.0
   north    ``control_w``  ``event_wake`` 8, BIST 3                          11     46.68 to 50.69  0.364 um   7.6
   north    ``clocks``     ``core_clk``, ``bus_clk``                         2      50.69 to 52.29  0.801 um   16.7
   north    ``control_e``  resets 2, test 2, scan 4                          8      52.29 to 56.29  0.501 um   10.4
   north    ``pull``       pull requests (14), pull beats (72)               86     56.29 to 91.54  0.410 um   8.5
   north    total                                                            254    11.44 to 91.54  0.315 um   6.6
   ======== ============== ================================================= ====== =============== ========== ===========

Port A pins lie on the west part of the south edge and port B pins on the east part, with the write-back and
ready pins between them. The east and west edges carry no pins. The ``push`` group is the densest, at 0.240 um a
pin against the 0.144 um minimum.

Top outline and regions
-----------------------

Partitions 0 to 3 form the south row from west to east in orientation R0, and partitions 4 to 7 the north row in
MX, so that every spine edge faces the spine. The die is derived from the partition outline in the following
table. Its area is within the specification's goal of at most 108,700 um2.

.. table:: Die outline

   ============ =================================================================== =============
   Side         Arithmetic                                                          Value
   ============ =================================================================== =============
   width        west strip 15 + 4 x 102.978 + 3 channels x 10 + east margin 5       461.912 um
   height       south margin 5 + 96.12 + spine 30 + 96.12 + north margin 5          232.240 um
   area         461.912 x 232.240                                                   107,274 um2
   ============ =================================================================== =============

Each partition origin is placed on a step of 0.432 um, the least common multiple of the M5 track pitch and the
site width, so that the partition's pins fall on the top's M5 tracks. This moves the columns to x = 15.120,
127.872, 241.056 and 353.808 um, and the channels between them measure 9.774, 10.206 and 9.774 um, within the
limit of 12 um. The east margin becomes 5.126 um. The top's regions are listed in the following table.

.. table:: Top regions

   ========================== ===========================================================================
   Region                     Contents
   ========================== ===========================================================================
   south row                  ``u_part0`` to ``u_part3`` at x = 15.120, 127.872, 241.056, 353.808,
                              y = 5.000
   north row                  ``u_part4`` to ``u_part7`` in MX above them, spine edge at y = 131.120
   spine                      ingress queues, push and pull pipelines, configuration, event router, BIST
                              sequencer and test access port, between y = 101.12 and 131.12 um
   west strip                 clock trunks running north on M7, west-edge pin fan-in
   ========================== ===========================================================================

Top signals route on M1 to M7, and M8 and M9 carry only power.

Top pins
--------

West-edge pins are on M4 (pitch 0.048 um) and M6 (pitch 0.064 um), and north and south pins on M5 and M7. The
counts are derived from the top's port list in the following table.

.. table:: Top pins per edge

   ================= ============================================= ======== ================================
   Edge              Port group                                    Pins     Available
   ================= ============================================= ======== ================================
   west, at spine    push0 and push1, 2 x 78                       156
   west, at spine    pull requests 17 and credit 1, pull beats     90
                     71 and credit 1
   west, at spine    bus pins in the spine's 30 um                 246      M4 at 0.096 um: 312 positions
   west, south half  TAP 5, ``test_mode``, ``scan_en``, scan 36    43       y = 15.0 to 99.12 um: 876 on M4
   southwest corner  ``core_clk``, ``bus_clk``, resets             4
   south and north   engine k: 134 of the partition and 7 event    141      beside its partition, 0.730 um
                     pins                                                   a pin, 15 M5 tracks
   south and north   four engines an edge                          564      of 4,811 M5 positions
   ================= ============================================= ======== ================================

The bus pins fit on M4 alone at two tracks a pin. M6 can take part of them if the ingress queues need it, but M6
in the spine also carries the east leg of the clock trunks.

Clock trees
===========

Each clock runs from the southwest corner north to the spine on M7, then east on M6, which is free in the
spine, and is then split as a balanced binary tree to the eight partition clock pins. ``core_clk`` runs north
at x = 4.0 um and turns east at y = 112.1 um, and ``bus_clk`` runs north at x = 9.0 um and turns east at
y = 120.1 um. The trunk is about 525 um to the farthest partition pin (110 um north, 400 um east and a 15 um
branch), and uses LVT ``BUFx12f`` repeaters at most 60 um apart. M7 is vertical in ASAP7, so the east leg cannot
use it.

On M6 and M7 the trunk is three times the minimum width with double spacing. The deck forbids an M6 or M7 width
that is an even multiple of the minimum, so double width is not legal there. Below M6, where the trunk only
drops to the repeaters' pins, it keeps the default rule, because a wide wire broke the Rect Only rule at the
pins and vias. The clock port nets at the corner also keep the default rule, because wide wires on the two
corner pins, 128 nm apart, broke the Rect Only and M6 spacing rules at the die's edge.

The ``core_clk`` insertion limit of 595 ps and skew limit of 100 ps hold from the corner pin through both levels
at SS with the 5% late derate. The insertion budget is split in the following table.

.. table:: Core clock insertion budget (estimate)

   ============================== ============= =============== ==========
   Part                           Undrated      Derated (x1.05) Budget
   ============================== ============= =============== ==========
   corner pin to partition pin    276 ps        290 ps          290 ps
   partition pin to flip-flop     229 ps        240 ps          240 ps
   margin                                                       65 ps
   total                                                        595 ps
   ============================== ============= =============== ==========

Skew is judged between any two flip-flops on ``core_clk`` in the flat run with derates on. The paths from the
spine root to two partitions' flip-flops are not shared and are about 350 ps each, so a 5% late derate on one
and a 5% early derate on the other add 350 x 0.10 = 35 ps. The skew budget is split in the following table.

.. table:: Core clock skew budget

   ================================================= ==========
   Part                                              Budget
   ================================================= ==========
   between partition pins, top tree                  20 ps
   inside a partition, pin to flip-flops             40 ps
   OCV on the paths that are not shared              35 ps
   margin                                            5 ps
   total                                             100 ps
   ================================================= ==========

Flip-flops of the top on ``core_clk`` are balanced to the partitions' flip-flops within the same skew.
``bus_clk`` is built to the same rules and has no insertion limit of its own.

Power and IR drop
=================

Peak power
----------

The peak load is the peak workload of section `Fill drain and peak workload`_ at each level. The SRAM powers
are the requirements' estimates and are added to the Liberty power. The cell power assumes 0.875 uW per cell
at 1 GHz. Every figure in the following table is an estimate until the first power run on the workload's
activity.

.. table:: Peak power (estimate)

   ================================================= ================================= ==========
   Item                                              Arithmetic                        Power
   ================================================= ================================= ==========
   partition SRAMs                                   3 x 2.0 mW + 2 x 1.5 mW           9.0 mW
   partition cells and clock                         24,000 x 0.875 uW                 21.0 mW
   partition                                                                           30.0 mW
   top cells, clock trunks and spine buses                                             20.0 mW
   cluster                                           8 x 30.0 + 20.0                   260 mW
   cluster current at 0.7 V nominal                  260 / 0.7                         371 mA
   density over a partition's core                   30.0 mW / 9,473 um2               3.17 W/mm2
   ================================================= ================================= ==========

IR-drop split
-------------

Static drop is limited to 3% of each rail, VDD and VSS, at 1.25 times peak power. Drop scales with current, so
the limit at the workload's power is 3% / 1.25 = 2.4%. The drops of the two levels add, and the limit is
shared between them as shown in the following table.

.. table:: IR-drop split

   ============== ============================== ============== ============== ===============
   Level          Span                           At workload    At 1.25 x      At 0.7 V,
                                                 power          peak           workload
   ============== ============================== ============== ============== ===============
   ``rf_part``    M6 pins to cells               0.4%           0.5%           2.8 mV
   ``rf_cluster`` bumps to partition M6 pins     2.0%           2.5%           14.0 mV
   total                                         2.4%           3.0%
   ============== ============================== ============== ============== ===============

The sign-off limits express the split as ``ir_drop_pct`` 0.4 for the partition and 2.0 for the top, measured
at the workload's power. The partition draws 30.0 / 0.7 = 42.9 mA, so its grid must keep the effective
resistance from its M6 pins to its cells below 2.8 mV / 42.9 mA = 65 mohm.

Bumps and top grid
------------------

VDD and VSS bumps alternate on a 50 um pitch over the whole outline. On the die of 461.912 x 232.240 um the
array holds floor((461.912 - 20) / 50) + 1 = 9 columns and floor((232.240 - 20) / 50) + 1 = 5 rows of 20 um
pads, centred on the die, 45 bumps with 23 on VDD and 22 on VSS. The bump map is a committed file of the
project, written by its generator in the top's flow settings. The top grid runs M7 straps down onto the
partitions' M6 pins and M8 and M9 meshes up to the bumps. Each bump feeds the mesh over its whole pad, and the
M8 and M9 straps take at least 15% of each layer for each rail.

The current per VDD bump is taken over a partition, where the density is highest. A VDD bump serves two pitch
cells, 2 x 50 x 50 = 5,000 um2, which draw 3.17 W/mm2 x 5,000 um2 = 15.8 mW, or 22.6 mA at 0.7 V. The average
over the die is 371 mA / 23 = 16.1 mA. The top's 14.0 mV then allow 14.0 mV / 22.6 mA = 0.62 ohm from a bump
to the partition pins it feeds, shared as in the following table.

.. table:: Top grid resistance budget for one VDD bump (estimate)

   ============================================================== ============ ==========
   Part                                                           Resistance   Drop
   ============================================================== ============ ==========
   pad and V8, V9 vias into the mesh                              0.05 ohm     1.1 mV
   M8 and M9 mesh spreading, 15% per rail                         0.19 ohm     4.3 mV
   M7 straps and V6, V7 vias onto the partition M6 pins           0.20 ohm     4.5 mV
   margin                                                         0.18 ohm     4.1 mV
   total                                                          0.62 ohm     14.0 mV
   ============================================================== ============ ==========

The kit's tech LEF gives no resistance for M8 and M9, so their sheet resistance is taken as 0.40 ohm/sq, the
M7 figure of the kit's RC table (12.5 ohm/um at 0.032 um). At 15% coverage each layer is 2.67 ohm/sq for one
rail, and the two orthogonal layers together about 1.33 ohm/sq. Spreading from a 20 um pad (10 um radius) to
the edge of its 40 um radius share, with the load spread evenly, gives 1.33 / 2 pi x (ln 4 - 0.47) = 0.19 ohm.
The top grid is checked with an IR run on estimated currents before the outline is frozen.

.. include:: model_checking.rst

Revision 1 of the top
=====================

Chip bring-up needs to see which partitions hold the push buses back for want of credits. Revision 1 of the
top adds the configuration register ``CREDIT_STALL`` (address 3) for this, and raises the version field of
``ID`` and of the TAP's ``IDCODE`` to 1 (0x1052_4601). The register, its set and clear rules and the order
of a read against a set or a clear are given in the interface specification, section Credit stalls. No port
of either level changes.

A stall is taken from the push spine's requests and grants, so it covers both a zero count and a contest
lost at a count of 1. Each partition has an arming flag beside its credit counter, cleared by the link reset
and set by the first credit of the partition's grant, so that the wait for the first credit after any reset sets
no bit. The flags and the register bits are on ``bus_clk`` in the spine's west column, so no clock crossing is
added.

Revision 1 is built by the flow from its RTL at both levels, as every later release is. Release 1.3 and the
functional ECO that first built revision 1 on its routed top are kept as the README lists them.

Of the pull reply bits above 15 only an ID read sets any, so the synthesis stores bit 17 of each reply entry
and derives the ID's other high bits from it, bit 28 among them.

Verification and sign-off
=========================

The fill merge and the push credit protocol are model-checked in Murphi before the fill-buffer RTL is written.
One model covers the messages (beats, credits, wake and the reset of each domain), and a second covers
the operand read pipeline cycle by cycle with the fill buffer, both copies and the bypass. The partition has
its own testbench so that coverage and mutants run in seconds. The cluster testbench runs the peak workload
and prints the figures in the following table, whose bounds the sign-off limits hold.

.. table:: Workload figures

   ============================== ========================================================== ===============
   Figure                         Meaning                                                    Bound
   ============================== ========================================================== ===============
   ``operand_reads_per_cycle``    reads returned per core cycle, lowest partition            at least 2.0
   ``writebacks_per_cycle``       write-backs accepted per core cycle, lowest partition      at least 1.0
   ``read_latency_cycles``        core cycles from read address to data at the engine        at most 4
                                  port, largest
   ``push_beats_per_bus_cycle``   beats moved per bus cycle, lower push bus (cluster only)   at least 1.0
   ============================== ========================================================== ===============

Scan uses the ASAP7 ``SDFH`` flip-flops, swapped in and stitched by the project's own database script, with
each chain in one clock domain. Setup, hold, port budgets, skew, placement, routing, the grid, IR drop, DRC and
LVS are signed off by the sign-off tool at each level. The project's own scripts cover the scan shift
simulation, the four-state reset simulation, flat timing and the flat clock insertion and skew from the corner
pin, and the flat IR sum at 1.25 times peak.

Open points and estimates
=========================

The following figures are estimates and are replaced as the flow measures them:

* the routed utilization of about 55%, which rests on the hold buffers that the typical-only SRAM view calls
  for on every SRAM input
* the macro halo of 2 um
* the credit round trip of about 20 bus cycles
* the top route allowance of 40 ps and the spine budgets of 300 ps
* the clock insertion split (290 ps and 240 ps) and the unshared path length of 350 ps
* the cell power of 0.875 uW per cell, the top's 20 mW and the SRAM powers, on which every IR figure rests
* the sheet resistance of M8 and M9 and the pad size of 20 um

The peak workload places *r* exactly at the drain limit of two thirds, so the fill buffers have no sustained
margin, and the read pattern must be regular. The same share of reads at random moves about 0.97 beat per bus
cycle. If ``push_beats_per_bus_cycle`` falls below its bound, the read share of the workload on the
read-transfer file is the first figure to review.
