======================================
Okushiri-RF Interface Specification
======================================

.. sectnum::

Okushiri-RF is the register-file cluster of eight packet engines. The top level, ``rf_cluster``, places eight
copies of the hardened partition ``rf_part`` (``u_part0`` to ``u_part7``), one for each engine, and carries two
push buses and one pull bus between the memory engines and the partitions. This document gives every port and
register of both levels and the outcome wherever two requests meet on one register, word or resource. The
block's structure, floorplan and budgets are in the Okushiri-RF Specification.

Conventions
===========

All buses are little-endian vectors. A port named ``*_valid`` qualifies the fields that share its prefix in the
same cycle. A credit port carries one credit in each cycle in which it is high. "Edge" means a rising edge of
the port's clock, and a signal is "sampled at edge E" when a register captures it at E.

Every credit link restarts at zero: the side that sends holds no credit after a reset, and the side that
receives grants its whole depth, one credit a cycle, once it is out of reset and idle. A sender presents an
item only while it holds a credit, and spends one credit on it.

The following parameters set the depths. Each is fixed in the RTL, and only ``FILL_ENTRIES`` is a sizing
parameter of the partition.

.. table:: Depth parameters

   ==================== ======= ========================================================================
   Parameter            Value   Meaning
   ==================== ======= ========================================================================
   ``FILL_ENTRIES``     24      fill-buffer entries of a partition, shared by both push buses (12 to 24)
   ``INGRESS_DEPTH``    8       entries of each push ingress queue and of the pull request queue (top)
   ``PULL_REQ_DEPTH``   4       pull requests a partition accepts on credit
   ``PULL_BEAT_DEPTH``  4       pull beats the top accepts from each partition on credit
   ==================== ======= ========================================================================

Registers of a thread
=====================

Each of the eight threads of an engine (thread 0 to 7) owns the registers below. A 64-bit word of a bank or of
the write-transfer file holds two registers: register ``2w`` in bits 31:0 and register ``2w+1`` in bits 63:32.

.. table:: Register files of one partition

   ====================== ============ ======================== =========================================
   File                   Registers    Read by                  Written by
   ====================== ============ ======================== =========================================
   general-purpose bank A 16 a thread  operand port A           write-back, destination 0
   general-purpose bank B 16 a thread  operand port B           write-back, destination 1
   read-transfer file     32 a thread  port A (copy A), port B  push beats, word ``w`` = registers 2w and
                                       (copy B)                 2w+1
   write-transfer file    16 a thread  pull bus                 write-back, destination 2
   ====================== ============ ======================== =========================================

Both read-transfer copies always hold the same contents once every fill has drained, so ports A and B read the
same read-transfer register values. No register has a defined value after reset: the files are SRAMs and are
not cleared.

Partition ports
===============

The partition's ports are listed below by interface. Engine ports are the top's ``eng<k>_*`` ports without the
index. Resets arrive already synchronous to their clock from the top. ``push_credit``, ``pull_req_credit`` and
``pull_valid`` are low from the fourth bus edge at which ``bus_rst_n`` is sampled low until the reset ends, and
free before it.

.. table:: Clocks, resets and test

   ================== ===== ======== ===============================================================
   Port               Dir   Clock    Function
   ================== ===== ======== ===============================================================
   ``core_clk``       in             core clock, 1.0 GHz. ``core_clk`` must run at least as fast as
                                     ``bus_clk``, and neither above its rated frequency. Within that
                                     the two clocks need no relation.
   ``bus_clk``        in             bus clock, 667 MHz, asynchronous to ``core_clk``
   ``core_rst_n``     in    core     reset of the core side, active low, synchronous
   ``bus_rst_n``      in    bus      reset of the credit links and bus side, active low, synchronous
   ``test_mode``      in             static, 1 in shift and memory BIST modes
   ``scan_en``        in             static in each mode, 1 in shift mode
   ``scan_in[1:0]``   in             chain 0 on ``core_clk``, chain 1 on ``bus_clk``
   ``scan_out[1:0]``  out            chain outputs (tied low until the chains are stitched)
   ================== ===== ======== ===============================================================

.. table:: Engine interface (``core_clk``)

   ======================== ===== =====================================================================
   Port                     Dir   Function
   ======================== ===== =====================================================================
   ``eng_rd_a_valid``       in    operand read on port A
   ``eng_rd_a_xfer``        in    1: read-transfer copy A; 0: general-purpose bank A
   ``eng_rd_a_thread[2:0]`` in    thread
   ``eng_rd_a_reg[4:0]``    in    register; bank A uses bits 3:0 and ignores bit 4
   ``eng_rd_a_data[31:0]``  out   read data, 0 in every cycle that returns no read
   ``eng_rd_b_*``           same  port B on bank B and read-transfer copy B
   ``eng_wb_valid``         in    write-back
   ``eng_wb_dest[1:0]``     in    0: bank A; 1: bank B; 2: write-transfer file; 3: no write
   ``eng_wb_thread[2:0]``   in    thread
   ``eng_wb_reg[3:0]``      in    register
   ``eng_wb_data[31:0]``    in    data
   ``eng_ready[7:0]``       out   one-cycle wake pulse for each thread
   ``event_wake[7:0]``      in    events routed by the top, one bit a thread (partition port only)
   ======================== ===== =====================================================================

.. table:: Push interface (``bus_clk``), one for each bus n = 0, 1

   ========================= ===== =================================================================
   Port                      Dir   Function
   ========================= ===== =================================================================
   ``push<n>_valid``         in    beat
   ``push<n>_thread[2:0]``   in    thread
   ``push<n>_word[3:0]``     in    read-transfer word: registers 2w (data 31:0) and 2w+1 (data 63:32)
   ``push<n>_last``          in    last beat of a request
   ``push<n>_data[63:0]``    in    data
   ``push_credit``           out   one credit for the shared pool of ``FILL_ENTRIES`` entries
   ========================= ===== =================================================================

.. table:: Pull interface (``bus_clk``)

   ========================= ===== =================================================================
   Port                      Dir   Function
   ========================= ===== =================================================================
   ``pull_req_valid``        in    pull request for one write-transfer word
   ``pull_req_thread[2:0]``  in    thread
   ``pull_req_word[2:0]``    in    write-transfer word: registers 2w (data 31:0) and 2w+1 (data 63:32)
   ``pull_req_tag[5:0]``     in    tag, returned with the beat
   ``pull_req_credit``       out   one request credit (depth ``PULL_REQ_DEPTH``)
   ``pull_valid``            out   pull beat
   ``pull_data[63:0]``       out   the word
   ``pull_tag[5:0]``         out   the request's tag
   ``pull_credit``           in    one beat credit from the top (depth ``PULL_BEAT_DEPTH``)
   ========================= ===== =================================================================

.. table:: Memory BIST (``core_clk``)

   ================ ===== ========================================================================
   Port             Dir   Function
   ================ ===== ========================================================================
   ``mbist_start``  in    one-cycle pulse that starts March C- on all five SRAMs
   ``mbist_done``   out   high from the end of a run until the next start or reset
   ``mbist_fail``   out   high with ``mbist_done`` when any SRAM failed; low otherwise
   ================ ===== ========================================================================

Top ports
=========

The top's engine ports ``eng<k>_*`` (k = 0 to 7) connect straight to the engine ports of ``u_part<k>``, with the
exception of the events below, which the top routes.

.. table:: Engine events (``core_clk``), for each k

   ============================ ===== ==========================================================
   Port                         Dir   Function
   ============================ ===== ==========================================================
   ``eng<k>_evt_valid``         in    event from engine k
   ``eng<k>_evt_engine[2:0]``   in    target engine
   ``eng<k>_evt_thread[2:0]``   in    target thread
   ============================ ===== ==========================================================

.. table:: Push buses (``bus_clk``), n = 0, 1

   ========================= ===== =================================================================
   Port                      Dir   Function
   ========================= ===== =================================================================
   ``push<n>_valid``         in    beat
   ``push<n>_target[3:0]``   in    0 to 7: engine; 8: configuration; 9 to 15: discarded
   ``push<n>_thread[2:0]``   in    thread
   ``push<n>_word[3:0]``     in    read-transfer word; for configuration, bits 2:0 are the register
   ``push<n>_last``          in    last beat of a request
   ``push<n>_data[63:0]``    in    data; a configuration write uses bits 31:0
   ``push<n>_credit``        out   one credit for the bus's ingress queue (depth ``INGRESS_DEPTH``)
   ========================= ===== =================================================================

.. table:: Pull bus (``bus_clk``)

   ========================== ===== ================================================================
   Port                       Dir   Function
   ========================== ===== ================================================================
   ``pull_req_valid``         in    request
   ``pull_req_target[3:0]``   in    0 to 7: engine's write-transfer file; 8: configuration read-back;
                                    9 to 15: answered with a beat of zeros
   ``pull_req_thread[2:0]``   in    thread
   ``pull_req_word[2:0]``     in    word; for configuration, the register
   ``pull_req_tag[5:0]``      in    tag, returned with the beat
   ``pull_req_credit``        out   one request credit (depth ``INGRESS_DEPTH``)
   ``pull_valid``             out   beat
   ``pull_data[63:0]``        out   data; configuration read-back in bits 31:0, the rest 0; 0 without a beat
   ``pull_tag[5:0]``          out   the request's tag; 0 without a beat
   ``pull_credit``            in    one beat credit from the consumer
   ========================== ===== ================================================================

.. table:: Clocks, resets and test of the top

   ================== ===== ===============================================================
   Port               Dir   Function
   ================== ===== ===============================================================
   ``core_clk``       in    core clock, southwest corner. ``core_clk`` must run at least as fast
                            as ``bus_clk``, and neither above its rated frequency. Within that the
                            two clocks need no relation.
   ``bus_clk``        in    bus clock, southwest corner
   ``core_rst_n``     in    core reset, active low, asynchronous to ``core_clk``
   ``bus_rst_n``      in    bus reset, active low, asynchronous to ``bus_clk``
   ``tck``            in    test clock, 50 MHz
   ``tms``, ``tdi``   in    test access port
   ``tdo``            out   test access port, changes on the falling edge of ``tck``
   ``trst_n``         in    asynchronous reset of the test access port
   ``test_mode``      in    static, 1 in shift and memory BIST modes
   ``scan_en``        in    static in each mode, 1 in shift mode
   ``scan_in[17:0]``  in    chain 2k: ``core_clk`` of ``u_part<k>``; 2k+1: its ``bus_clk``;
                            16: the top's ``core_clk`` registers; 17: its ``bus_clk`` registers
   ``scan_out[17:0]`` out   chain outputs
   ================== ===== ===============================================================

Operand reads and write-backs
=============================

An engine launches a read at core edge 0. The partition samples the address at edge 1, and the data is valid
at the port in the cycle that ends at edge 4, where the engine captures it. A read therefore takes 4 core
cycles, address to data, and both ports serve one read every cycle. ``eng_rd_a_data`` and ``eng_rd_b_data`` are 0
in every cycle that returns no read.

A write-back sampled at edge 1 writes its SRAM at edge 2. The outcomes where a read and a write-back meet are
listed in the following table. "Same cycle" means that both are sampled at the same edge.

.. table:: Read against write-back

   ======================================================== ==========================================
   Case                                                     Outcome
   ======================================================== ==========================================
   read and write-back of the same register, same cycle     the read returns the new value (bypass)
   read of the other register of the same word, same cycle  the read returns that register's value
   write-back one or more cycles before the read            the read returns the new value
   write-back one or more cycles after the read             the read returns the old value
   write-back with destination 3                            nothing is written
   ======================================================== ==========================================

SRAM reads
----------

Each read of an SRAM costs the macro's read energy, so a bank's SRAM is read only for an operand read of that
bank. Its read enable is high at edge 2 exactly when an operand read of the bank was sampled at edge 1, and low
at every other edge. The same holds for a read-transfer copy, which is read (chip enable high with write enable
low) only at the edge after a read of the read-transfer file is sampled on its port. A read of the
read-transfer file therefore leaves the bank of that port idle, and a bank read leaves the copy free for the
drain. While the memory BIST runs, it owns all five SRAMs.

Fills and the fill buffer
=========================

A push beat for a partition enters its fill buffer in the core clock domain and is searched there by both
operand ports until both read-transfer copies hold it. A read of the read-transfer file returns the youngest
fill of that register that is in the fill buffer, or else the copy's contents. A fill written into the fill
buffer at core edge W is returned by every read whose address is sampled at edge W or later.

The last beat of a request raises ``eng_ready[thread]`` for one cycle, in the cycle that follows the edge at
which that beat is written into the fill buffer. A read issued one cycle after the pulse therefore returns the
fill. An event for the same thread in the same cycle gives one pulse, not two.

.. table:: Fills against reads and other fills

   =========================================================== =========================================
   Case                                                        Outcome
   =========================================================== =========================================
   fill and read of the same register                          the read returns the old or the new value,
                                                               and the new one once the request's ready
                                                               pulse has been seen
   two fills of one register on the same bus                   the later one wins
   two fills of one register on different buses                the order is free; after both requests'
                                                               ready pulses, reads return one of the two
   both buses into one partition                               they share the pool of ``FILL_ENTRIES``
                                                               credits; see section `Credit links`_
   event and last-beat wake of one thread in the same cycle    one ready pulse
   =========================================================== =========================================

The fill buffer drains in order into each copy, one register per cycle, at edges at which that copy's port
is not reading the read-transfer file. A beat is freed when both copies hold both of its registers, and each
freed entry returns one credit on ``push_credit``. Reads never stall. A partition sinks at most 0.5 beat per
core cycle with both ports idle, and the Okushiri-RF Specification states the sustained rule for the peak
workload.

Requests on one push bus
------------------------

A request is a run of beats for one partition and thread, ending with ``last``. On one push bus, the beats of
two requests for the same partition are never interleaved: a request for partition k ends before the next
request for partition k starts on that bus. Requests for different partitions may interleave. A single-beat
request has ``last`` set on its only beat.

Pulls and the write-transfer file
=================================

A pull request names one 64-bit word and returns exactly one beat with the request's tag. Replies may return
in any order, across partitions and against configuration read-back, so the consumer matches them by tag. A
consumer must not hold two requests with the same tag outstanding.

A pull that is not lost returns its beat within 32 bus cycles of entering the top's pull port while the
consumer holds beat credits, plus one core cycle for each core edge in a row that writes its word. A
consumer's time-out must be longer. The bound includes a wait in the pull arbiter behind one beat from each
other partition and from the configuration read-back. It holds while the consumer keeps at most one pull
outstanding for each partition and one for targets 8 to 15. Further pulls for one partition queue behind each
other and, once that partition's request credits run out, hold up the pull request queue, so a consumer with
more pulls outstanding must allow for them in its time-out.

.. table:: Pull against write-back

   ============================================================= ======================================
   Case                                                          Outcome
   ============================================================= ======================================
   write-back accepted before the pull request enters at the     the pull returns the new value
   top's pull port
   write-back accepted after that                                the pull returns the old or the new
                                                                 value
   pull read of the word written at the same core edge           the read waits for an edge without a
                                                                 write to that word, and returns the
                                                                 new value
   ============================================================= ======================================

Credit links
============

Each hop of a bus has one credit link: the top's ingress queues against the senders, the top's per-partition
counters against each partition's fill buffer, and the same for pull requests and pull beats. The top keeps
one push counter for each partition, shared by push0 and push1, and forwards a beat only while that counter is
above zero. When both ingress heads want the last credit of one partition, the bus that lost the previous
such contest for that partition goes first, and push0 wins the first contest after a link reset.

Push credit return
------------------

A fill-buffer entry is freed at the core edge after both read-transfer copies hold both of its registers. The
partition counts freed entries on ``core_clk``, and its Gray-coded copy of the count changes at the next core
edge, F+1 for an entry freed at edge F. On ``bus_clk`` the count passes a two-stage synchronizer and one
register before the credit register, so the credit is asserted on ``push_credit`` at the fourth ``bus_clk``
edge after edge F+1. The first of these four edges falls up to one bus cycle after edge F+1, and a bus edge that
meets edge F+1 samples the old count. The credit is therefore high no later than one core cycle and four bus
cycles after edge F, and the latest case is met exactly when a bus edge meets edge F+1. It is never high
earlier than one core cycle and three bus cycles after edge F.

The partition returns at most one credit in each bus cycle, in the order in which its entries are freed. After a
link reset the ``FILL_ENTRIES`` credits of the grant go first, and a credit that finds another one still to be
sent is asserted one bus cycle after that one.

At the top, the credit of partition k passes k mod 4 + 1 spine stages to the partition's counter. A beat
waiting for it at the head of an ingress queue leaves the queue at the edge after the counter takes the
credit, and the queue asserts the sender's credit on ``push<n>_credit`` one edge later. The following
table gives the latest edge at which the credit is asserted after the entry is freed at core edge F, for a
credit that waits behind no other one and, at the top, lets a waiting beat through.

.. table:: Latest push credit after a freed entry

   ======================================= ========================== ==========================
   Credit port                             Latest after core edge F   At 1.0 GHz and 667 MHz
   ======================================= ========================== ==========================
   ``push_credit`` of the partition        1 core and 4 bus cycles    7.0 ns
   ``push<n>_credit``, partitions 0 and 4  1 core and 8 bus cycles    13.0 ns
   ``push<n>_credit``, partitions 1 and 5  1 core and 9 bus cycles    14.5 ns
   ``push<n>_credit``, partitions 2 and 6  1 core and 10 bus cycles   16.0 ns
   ``push<n>_credit``, partitions 3 and 7  1 core and 11 bus cycles   17.5 ns
   ======================================= ========================== ==========================

Link reset
----------

The link between the top and a partition lives in the bus clock domain on both sides and is reset by the
partition's ``bus_rst_n``, which the top asserts for a reset of either clock domain. The top's counters and
spine stages are reset by the same signal at the same edge, so every beat, request and credit that is in
flight on these links is dropped, and both sides restart from zero. Only the beats that the partition has
already sampled may still be written, as the table in section `Resets`_ gives. The partition then grants
``FILL_ENTRIES`` push credits once its fill path is idle on both clock sides, and ``PULL_REQ_DEPTH`` request
credits; the top grants ``PULL_BEAT_DEPTH`` beat credits.

Resets
======

``core_rst_n`` and ``bus_rst_n`` are separate inputs of the top. Each must stay low for at least 16 cycles of
``bus_clk`` (24 ns), so that both clock domains and the link reset see it. Each is synchronized to its clock by two
registers and passes a pipeline of four stages of the same depth to every partition and to the top's own
logic, which register it once more. A third reset, the link reset, is the bus reset or the core reset
synchronized into the bus clock domain, and passes the bus pipeline to each partition's ``bus_rst_n``.

.. table:: What a reset of one domain alone does

   ==================== =========================================================================================
   Reset                Effect
   ==================== =========================================================================================
   ``core_rst_n`` alone engine ports, read pipelines, fill buffers, ready vectors, event router, BIST sequencer and
                        controllers are reset, and the core side of every crossing stops. The link reset is
                        asserted too, so all partition links restart from zero, and the crossings' pointers
                        clear with it on both sides. The push and pull ingress queues, the configuration
                        registers other than ``BIST_STATUS`` and the credits held by senders and the consumer
                        are kept.
   ``bus_rst_n`` alone  the ingress queues, configuration registers other than ``BIST_STATUS``, spine, pull
                        arbiter and every partition link are reset, with the bus side of every crossing and the
                        core side of its FIFOs. Beats that the partition sampled up to the first bus edge at
                        which it samples its ``bus_rst_n`` low may still be written, in bus order and with their
                        ready pulses, within 4 core cycles of that edge. Later beats are dropped. The fill buffer
                        keeps the beats that it holds and drains them, so a request that has raised its ready
                        pulse keeps its data. The senders and the consumer share ``bus_rst_n`` and restart from
                        zero credits.
   ``trst_n``           the test access port only, asynchronously
   ==================== =========================================================================================

A request that loses a beat to a core reset never raises its ready pulse. After a core reset alone the top
discards, at the ingress queue, the remaining beats of every request that was open on that bus for that
partition when the link reset was asserted, up to and including its last beat, and returns their credits to
the sender. A request is open from the edge at which its first beat leaves the ingress queue until its last
beat leaves it. Beats already forwarded and not yet written were dropped by the reset, so no ``last`` of such a
request is written.

A pull request that has left the top's pull request queue when the link reset is asserted is lost, and no beat
returns for its tag. The consumer must time it out.

First transfer after reset
--------------------------

Edge 0 below is the first edge of a clock at which the top's synchronizer samples its reset input high. No
port accepts a transfer while the logic behind it is in reset, and every column accepts from the same edge.

.. table:: First accepted transfer at the top

   =============================================== ========================================================
   Port                                            First transfer
   =============================================== ========================================================
   engine reads, write-backs and events            sampled at core edge 7; earlier ones are ignored
   ``push<n>_credit``, ``pull_req_credit``         first credit high in the cycle that ends at bus edge 8
   push beats and pull requests                    accepted from bus edge 7 when the sender holds a credit
   ``pull_credit``                                 counted from bus edge 7
   =============================================== ========================================================

At the partition, each reset input must stay low for at least 16 cycles of its clock. Each is registered once,
so a transfer is accepted from the second edge at which the reset input is sampled high. After ``core_rst_n``
is asserted, the partition's crossings stay in reset until ``bus_rst_n`` has been low at some edge since then,
which the top ensures, and the two resets may then be released in either order. Pull requests that the
partition accepts after its bus reset ends and before its core reset ends are kept, and are served once the
core side leaves reset.

Configuration
=============

A configuration write is a push beat with target 8. Bits 2:0 of its word field select the register, bits
31:0 of its data are written, and ``last`` is ignored. The write takes effect when the beat leaves the head of
its ingress queue. A read-back is a pull request with target 8, whose word field selects the register.

.. table:: Configuration registers

   ======= ================ ====== ============ ===========================================================
   Address Name             Access Reset        Function
   ======= ================ ====== ============ ===========================================================
   0       ``ID``           RO     0x1052_4601  identification; bits 31:28 give the top's revision (0x0052_4601
                                                in revision 0)
   1       ``EVENT_ENABLE`` RW     0x0000_00FF  bit k: events from engine k are routed; bits 31:8 read 0
   2       ``BIST_STATUS``  RO     0            bits 7:0 done, bits 15:8 fail of each partition. Follows the
                                                partitions' done and fail bits (0 after a core reset), and
                                                reads both as 0 from at most four core cycles and three bus
                                                cycles after the Update-DR that starts a run until the run
                                                ends.
   3       ``CREDIT_STALL`` W1C    0            revision 1: bit k is set when a push head waits for a credit of
                                                partition k; bits 31:8 read 0 (revision 0: reserved)
   4 to 7  reserved         RO     0            writes are ignored
   ======= ================ ====== ============ ===========================================================

A configuration write and a read-back of the same register are on different buses, so their order is free.
A read-back that the consumer requests after the sender has received every credit that it spent up to and
including the write returns the written value. A change of ``EVENT_ENABLE`` reaches the event router within
four core cycles. Writes to one register from both buses at one edge keep push1's data, except that
``CREDIT_STALL`` clears the union of both.

The configuration registers other than ``BIST_STATUS`` are reset by the bus reset alone. A core reset alone
keeps them, and so does the link reset that it causes. The TAP's ``IDCODE`` equals ``ID`` in every revision.

Credit stalls
-------------

Revision 1 of the top adds ``CREDIT_STALL``, which shows the partitions that have held a push bus back for want
of credits. Bit k is set at the bus edge that ends a cycle in which the head of either push ingress queue
requests partition k and is not granted a credit. A head requests partition k when it holds a beat with target
k that is not being discarded after a core reset, while the link reset is released. Both causes of a refusal
count: partition k's count is zero, or the count is 1 and the other bus takes the credit.

Bit k is armed by the first credit of partition k's grant after the last link reset. The wait for that credit
sets no bit. A head refused later in the grant sets it.

A configuration write to address 3 clears each bit whose data bit is 1, at the edge at which the beat leaves
the head of its ingress queue. A read-back samples the register in the cycle at whose end its request leaves
the head of the pull request queue. The following table gives the outcomes at one bus edge E.

.. table:: Set, clear and read-back of CREDIT_STALL bit k at bus edge E

   ============================================ ============================= ===========================
   At edge E                                    Bit k after E                 Read-back leaving at E
   ============================================ ============================= ===========================
   head for k refused, armed                    1                             value before E
   write with data bit k = 1                    0                             value before E
   refusal and write with data bit k = 1        1 (the stall is not lost)     value before E
   writes from both buses                       cleared on the union of data  value before E
   refusal before the first credit of the grant unchanged                     value before E
   bus reset asserted                           0                             no read-back is accepted
   ============================================ ============================= ===========================

Events
======

An event sampled on ``eng<k>_evt_valid`` at core edge E, with ``EVENT_ENABLE`` bit k set, raises
``eng<j>_ready[t]`` of target engine j and thread t in the cycle that ends at core edge E+3. Events from several
engines for one thread in one cycle give one pulse. The partition's ``event_wake[t]`` sampled at edge E raises
``eng_ready[t]`` in the cycle that ends at edge E+1.

Test access port and memory BIST
================================

The test access port follows IEEE 1149.1 with a 4-bit instruction register, reset asynchronously by
``trst_n`` and by the Test-Logic-Reset state. It is kept out of the scan chains. A shifted instruction takes
effect at Update-IR, and Test-Logic-Reset selects IDCODE whether it is reached by ``trst_n`` or by ``tms``.

.. table:: Instructions

   ========= ======= ===================================================================================
   Code      Name    Data register
   ========= ======= ===================================================================================
   ``0001``  IDCODE  32 bits, 0x1052_4601; selected in Test-Logic-Reset
   ``1000``  MBIST   17 bits: bit 0 start, bits 8:1 done, bits 16:9 fail of partitions 0 to 7
   ``1111``  BYPASS  1 bit; every other code selects it too
   ========= ======= ===================================================================================

In Capture-DR the MBIST register loads 0 into bit 0 and the partitions' done and fail bits into bits 16:1.
In Update-DR a 1 in bit 0 starts March C- on all five SRAMs of all eight partitions, if ``test_mode`` is 1 and
``scan_en`` is 0; otherwise the start is ignored. The start crosses into ``core_clk``, and the BIST sequencer
pulses ``mbist_start`` of every partition. Done and fail cross back into ``tck`` and into ``bus_clk`` for
``BIST_STATUS``. Every capture from the Update-DR that starts a run until the run ends reads done and fail as
0, and a capture that reads a partition's done bit as 1 reads its final fail bit. ``tck`` may stop low in
Run-Test/Idle after the start: the run's result reaches ``BIST_STATUS`` without it, and captures read the
status from the fourth ``tck`` edge after the edge that leaves the start's Update-DR, however long ``tck``
stopped in between; captures at the first three edges read done and fail as 0. A run of the partition takes
about 2,600 core cycles. While it runs, the engine ports of that partition must be idle and their read data is
undefined.

Scan
====

Scan chains are stitched after synthesis within one clock domain. Scan shift runs at 100 MHz on the
functional clock ports with ``test_mode`` and ``scan_en`` high. The chain order follows placement and is given
with the netlist.
