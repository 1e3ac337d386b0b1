Model checking
==============

.. sectnum::

The push and pull credit links and the fill merge are checked in two Murphi models, which Rumur turns into
C verifiers. The messages model covers every hop of the push and pull paths with the reset of each clock
domain, and the pipeline model covers the operand read pipeline cycle by cycle with the fill buffer, both
read-transfer copies and the bank bypass. Both are run by ``make -C murphi`` and are not part of CI.

Messages model
--------------

Every unit is a small state machine, and every hop is a channel that holds its items in order. A rule is one
action of one unit, so the two clocks are covered by every interleaving of their actions. The spine stages,
the partition's input register and its crossing FIFO are one ordered channel for each bus, and the FIFO's
pointers are tracked by three flags: write pointer at reset, read pointer at reset, and a one-sided reset.

A reset of one domain is a set of paths that assert in any order and release after the input rises. The
paths are the partition's core side, the link together with the top's bus logic, and the link reset seen in
``core_clk``. The senders and the consumer see the raw ``bus_rst_n``. The model's sizes are listed in the
following table.

.. table:: Messages model sizes

   ============================== =====================================================================
   Item                           Size
   ============================== =====================================================================
   push buses                     2, each with its sender, ingress queue, discard and open flags
   partitions                     1, with the shared counter of both buses
   ``FILL_ENTRIES``               2
   ``INGRESS_DEPTH``              1, for each push bus and for the pull request queue
   requests                       1 or 2 beats, one thread
   ``PULL_REQ_DEPTH``             1
   ``PULL_BEAT_DEPTH``            1, and 1 beat credit held by the consumer
   tags                           2, one request outstanding
   reset episodes                 2 in one trace, core or bus, one domain at a time
   ============================== =====================================================================

The push run and the pull run share the resets and differ in the traffic that is enabled. Each run checks
the properties in the following table. An item that arrives in a state that does not expect it fails an
assertion.

.. table:: Messages model properties

   ========================================== ===========================================================
   Property                                   Check
   ========================================== ===========================================================
   no overflow                                an assertion at every queue, counter and fill-buffer write,
                                              and the invariant that the top's counter, the credits in
                                              return, the beats in flight, the fill buffer and the
                                              credits owed never exceed ``FILL_ENTRIES``
   no transfer into reset                     a beat or request sent to a unit in reset fails
   crossing FIFO pointers                     neither side of a crossing FIFO reads after a one-sided
                                              pointer reset
   wake only for whole requests               the last beat of a request is written only if its first
                                              beat was written and nothing of it was lost since
   tags                                       every pull beat carries the tag of the outstanding request
   progress and credit return                 liveness: from every state the model can reach a state
                                              with nothing in flight and every credit back with its
                                              sender
   ========================================== ===========================================================

Pipeline model
--------------

One rule is one core edge. Its parameters are the inputs sampled at that edge: a read on each port, a
write-back and up to two fill beats. The rule updates the output register (edge 3), the SRAM read, search and
bypass compare (edge 2), the bank write, the drains and frees, the fills and the address registers (edge 1),
in that order. At edge 1 each read records the value that the interface's tables allow, computed from the
state after that edge: the youngest fill in the fill buffer, else the copy, or the bank with every
write-back sampled up to that edge. The output register is compared with it at edge 3.

Data is one bit a register, and the bank model returns X on the half word written at the edge of the read.
The bank path (port A on bank A with write-backs) and the read-transfer path (both ports on their copies,
fills and drains) share only the output select and are checked in separate runs. The sizes and properties
are given in the following table.

.. table:: Pipeline model sizes and properties

   ============================== =====================================================================
   Item                           Size or check
   ============================== =====================================================================
   thread, word                   1 thread, 1 word (registers 0 and 1) in each copy and in bank A
   fill buffer                    2 entries, ``latest`` bits, one drain pointer (entry and half) a copy
   fill data                      01 or 10, so that halves and beats differ
   data                           every read equals the table's value and is never X
   ownership                      an entry stays until both copies hold both halves; copies agree once
                                  the buffer is empty
   order                          each copy drains in order; exactly one entry holds ``latest``
   single port                    a copy is never read and written at one edge
   deadlock                       liveness: the fill buffer can always empty
   ============================== =====================================================================

Results
-------

The runs below were made with ``make -C murphi`` on 4 threads. The state counts are exact, and the times are
wall-clock figures on a shared machine.

.. table:: Model runs

   =============== ============ ============== ========= ==============
   Run             States       Rules fired    Time      Result
   =============== ============ ============== ========= ==============
   messages, push  1,060,599    5,491,663      15 s      no error
   messages, pull  6,380        23,622         below 1 s no error
   pipeline, RTF   17,433       239,031        13 s      no error
   pipeline, bank  300          4,500          below 1 s no error
   =============== ============ ============== ========= ==============

Each property was seen to fail once. Dropping the discard of open requests at a core reset breaks the wake
check, and removing the bypass, the clearing of ``latest`` or the yield of a drain to a read each fails the
pipeline model within a second. A push run with ``FILL_ENTRIES`` of 3 and ingress queues of depth 2 did not
finish within 400 s and was cut back to the sizes above.

The two findings below hold for the interface as written and are kept as runs of ``make -C murphi
findings``, which pass when the counterexample is still found. Each has a bench case in tests/cases.

.. table:: Findings

   ==== ================================================ ===================================================
   No.  Counterexample                                   Change that removes it
   ==== ================================================ ===================================================
   1    A reset pulse shorter than the top's reset path. ``core_rst_n`` and ``bus_rst_n`` are held low for
        The sender leaves reset, takes a credit from an  at least 16 cycles of ``core_clk`` and 16 cycles of
        ingress queue that has not yet seen the reset,   ``bus_clk``, so that every reset path has asserted
        and its beat is then dropped by that queue's     before the input rises. The messages model assumes
        reset. A pulse that the top's synchronizer       this (``MIN_WIDTH``).
        misses lets the consumer grant its beat credits
        twice (cases ``murphi_short_bus_reset_push`` and
        ``murphi_short_bus_reset_pull``).
   2    The core reset clears the core-side pointers of  The core reset only stalls the core side of the
        the crossing FIFOs and the freed-entry counter   crossing FIFOs. Their core-side pointers and the
        some bus cycles before the link reset reaches    freed-entry counter are cleared by the link reset
        the bus side. The bus side then reads the pull   synchronized into ``core_clk``. The messages model
        reply FIFO past its contents and sends a stale   uses this (``CORE_CLEARS_POINTERS`` false).
        tag, and it sees the freed count jump, which
        returns credits for entries that were never
        freed or loses credits that were owed (cases
        ``murphi_core_reset_pull_reply`` and
        ``murphi_core_reset_push_credit``).
   ==== ================================================ ===================================================

Decisions and omissions
-----------------------

The models had to decide the points below, where the interface specification states nothing or the models
depart from the design:

* the top can still present pull beats and credits for up to 7 bus cycles after ``bus_rst_n`` falls, and a
  sender or consumer in reset ignores them;
* the consumer counts its own ``pull_credit`` grants only once the top is out of reset, as the first
  transfer table requires, and grants its whole buffer again after each of its resets;
* the bus side of the fill path samples the idle level and the freed count at one edge, its idle
  synchronizer reads "not idle" during the link reset, and it takes the freed count as its baseline when
  the grant starts;
* the model frees an entry at the edge of its last drain write, one core edge before the design (Interface
  Specification, Push credit return), and a read sampled at that edge reads the copy;
* the copies and the bank start at 0, although the interface leaves them undefined after reset;
* the consumer times out a request exactly when the request is lost, where a real consumer waits longer
  than the interface's bound on a pull that is not lost (Interface Specification, Pulls and the
  write-transfer file). A consumer that reuses the tag of a request that was only slow receives two beats
  with that tag.

The models leave out the following: a second partition and the head-of-line blocking between partitions on
one bus, the alternation of the last credit between the buses (so starvation is not checked), threads other
than 0, configuration writes and read-back, events, target 9 to 15, pull requests from more than one
consumer tag at a time, the bank B and write-transfer paths of the pipeline, and the pull read that waits
one cycle behind a write-transfer write.
