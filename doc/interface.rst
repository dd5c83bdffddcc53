Bauxite-IQ interface
====================

Bauxite-IQ (``bauxite_iq``) is the integer issue queue of one performance core. It holds up to 128 micro-ops
(uops) in four banks of ``ENTRIES`` entries, takes up to four uops a cycle from rename and issues up to six a
cycle to register read. This document gives what is seen at the ports and registers. Cycle numbers count rising
edges of ``clk``. A signal "in cycle t" is the value sampled at the rising edge that ends cycle t.

Parameters are in ``iq_pkg``.

========================  =======  ==================================================
Parameter                 Value    Meaning
========================  =======  ==================================================
``ENTRIES``               32       entries per bank, two halves of ``ENTRIES/2``
``TAG_W``                 8        physical register tag
``ROB_W``                 9        reorder-buffer index, bit 8 is the wrap bit
``PAYLOAD_W``             92       opaque payload carried from dispatch to issue
``CREDIT_W``              6        width of a credit or occupancy count
``TOP_CHAINS``            44       scan chains of the block
========================  =======  ==================================================

Age. Uop *a* is older than uop *b* when their wrap bits are equal and ``a[7:0] < b[7:0]``, or when the wrap
bits differ and ``a[7:0] > b[7:0]``. Rename never has more than 256 uops in flight, so the comparison is total
over the uops in the queue. "Younger than the flush" means strictly younger than ``fl_rob``.

Clocks and resets
-----------------

===========  ===  =====  =============================================================================
Port         Dir  Width  Description
===========  ===  =====  =============================================================================
``clk``      in   1      core clock, 1.176 ns (850 MHz) in functional operation and 10 ns in scan shift;
                         enters at mid-south
``rst_n``    in   1      core reset, active low, asserted asynchronously and released synchronously to
                         ``clk`` inside the block
``pclk``     in   1      APB clock, 10 ns, asynchronous to ``clk``; may stop while ``presetn`` is high
``presetn``  in   1      APB reset, active low, asserted asynchronously and released synchronously to
                         ``pclk`` inside the block
===========  ===  =====  =============================================================================

Each reset enters a two-flop synchronizer in its own domain. The core domain leaves reset in two stages: the
spine two ``clk`` edges after ``rst_n`` rises, and the banks one edge later.

Minimum lengths. ``rst_n`` must stay low for at least 40 ns and at least 36 ``clk`` cycles. This covers the
synchronizer, the bank reset stage, every core pipeline and the APB side's view of the core reset, which passes
through a two-flop synchronizer on ``pclk`` (up to three ``pclk`` cycles). ``presetn`` must stay low for at
least four ``pclk`` cycles. This covers its synchronizer and the handshake registers.

Core reset alone (``rst_n`` low, ``presetn`` high):

* Every entry, every uop in flight and every delayed tag is discarded. The issue queue does not return their
  credits. Rename shares this reset and clears its own credits and busy table.
* While the core domain is in reset, ``dsp_``, ``fl_`` and ``ld_`` are ignored. ``iss_valid``, ``wk_valid``
  and ``crd_count`` are zero from the second ``clk`` edge after ``rst_n`` falls.
* The credit counts held for rename restart from zero. Once the spine and a bank are out of reset, that bank's
  ``ENTRIES`` credits are returned on ``crd_count`` in one cycle, no later than six cycles after ``rst_n``
  rises. A bank that is disabled in ``BANK_EN`` at that moment returns nothing until it is enabled.
* ``STATUS`` and ``OCCUPANCY`` are cleared. ``BANK_EN`` keeps its value, since it is in the APB domain.
* An APB access to ``STATUS`` or ``OCCUPANCY`` that starts or is pending while the core domain is in reset,
  as seen on ``pclk``, completes with ``apb_pslverr`` set.

APB reset alone (``presetn`` low, ``rst_n`` high):

* ``BANK_EN`` returns to all ones, so every disabled bank is enabled again and its withheld credits are returned.
* ``apb_pready`` is low while ``presetn`` is low, so no transfer completes. An access in progress is abandoned.
* The core domain keeps running and keeps its state, ``STATUS`` and ``OCCUPANCY`` included.

Every port ignores its transfer while the logic behind it is in reset: a uop offered to the core domain in
reset is not accepted, and rename holds no credit at that time to offer one.

Ports
-----

Every port other than the clocks, the resets and ``scan_en`` is sampled or driven at the rising edge of the clock
in its Clock column. Every output is driven from a flop, so no input reaches an output in the cycle in which it is
sampled. The one exception is ``presetn``, which forces ``apb_pready`` low as soon as it is asserted.

Dispatch (``dsp_``, north edge, from rename)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Four lanes, lane *i* in bits ``[i*W +: W]`` of each vector.

=====================  ===  =====  =======  =================================================================
Port                   Dir  Width  Clock    Description
=====================  ===  =====  =======  =================================================================
``dsp_valid``          in   4      ``clk``  lane holds a uop
``dsp_bank``           in   2x4    ``clk``  target bank 0 to 3; at most one lane per bank in a cycle
``dsp_class``          in   2x4    ``clk``  port class: 0 any port of the bank's side, 1 to 3 the first,
                                            second or third port of the side
``dsp_lat``            in   2x4    ``clk``  result latency minus one (0 is one cycle, 3 is four cycles)
``dsp_rob``            in   9x4    ``clk``  reorder-buffer index
``dsp_dst_valid``      in   4      ``clk``  the uop writes a register; when clear, ``dsp_dst`` is ignored
                                            and the uop never broadcasts a tag
``dsp_dst``            in   8x4    ``clk``  destination tag
``dsp_src1``           in   8x4    ``clk``  first source tag
``dsp_src1_ready``     in   4      ``clk``  first source is ready (rename's busy table, see the dispatch
                                            window)
``dsp_src2``           in   8x4    ``clk``  second source tag
``dsp_src2_ready``     in   4      ``clk``  second source is ready
``dsp_payload``        in   92x4   ``clk``  opaque payload
=====================  ===  =====  =======  =================================================================

A uop that reads no register is sent with the source marked ready. Lanes are processed in lane order 0 to 3.

Flush (``fl_``, north edge, from the reorder buffer)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============  ===  =====  =======  ==========================================================================
Port           Dir  Width  Clock    Description
=============  ===  =====  =======  ==========================================================================
``fl_valid``   in   1      ``clk``  flush in this cycle
``fl_rob``     in   9      ``clk``  every uop younger than this index, dispatched in this cycle or earlier,
                                    is removed
=============  ===  =====  =======  ==========================================================================

Credits (``crd_``, north edge, to rename)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  ===  =====  =======  =========================================================================
Port            Dir  Width  Clock    Description
==============  ===  =====  =======  =========================================================================
``crd_count``   out  6x4    ``clk``  credits returned for bank *b* in this cycle (bits ``[6b +: 6]``), 0 to
                                     ``ENTRIES``
==============  ===  =====  =======  =========================================================================

Rename adds ``crd_count`` to its credits for each bank, and may use a credit returned in cycle t for a lane in
cycle t+1 or later. Credits are returned for issued uops, flushed entries, lanes dropped by a flush and lanes
discarded as bank conflicts.

Wakeup export (``wk_``, north edge, to rename's busy table)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============  ===  =====  =======  ==========================================================================
Port           Dir  Width  Clock    Description
=============  ===  =====  =======  ==========================================================================
``wk_valid``   out  8      ``clk``  tag bus *k* carried a tag in the previous cycle
``wk_tag``     out  8x8    ``clk``  that tag
=============  ===  =====  =======  ==========================================================================

Bus order: 0 to 2 are the tag buses of issue ports 0 to 2 (west side), 3 is the west load-return bus, 4 to 6
are issue ports 3 to 5 (east side), 7 is the east load-return bus. Each bus carries at most one tag a cycle.

APB (``apb_``, north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^

An AMBA 3 APB completer on ``pclk``, without ``PPROT`` or ``PSTRB``.

=================  ===  =====  ========  ===================================================================
Port               Dir  Width  Clock     Description
=================  ===  =====  ========  ===================================================================
``apb_psel``       in   1      ``pclk``  the block is selected; an access starts in the first cycle it is
                                         seen high
``apb_penable``    in   1      ``pclk``  access phase
``apb_pwrite``     in   1      ``pclk``  write when high
``apb_paddr``      in   8      ``pclk``  byte address of a register; any other value, an unaligned one
                                         included, completes with ``apb_pslverr``
``apb_pwdata``     in   32     ``pclk``  write data; bits 31 to 4 are not used by any register
``apb_prdata``     out  32     ``pclk``  read data, valid while ``apb_pready`` is high
``apb_pready``     out  1      ``pclk``  the access completes in this cycle
``apb_pslverr``    out  1      ``pclk``  the access failed, valid while ``apb_pready`` is high
=================  ===  =====  ========  ===================================================================

Issue ports (``iss_``, south edge, to register read)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Six ports, port *p* in bits ``[p*W +: W]``. Ports 0 to 2 serve banks 0 and 1 (west), ports 3 to 5 serve banks
2 and 3 (east).

=====================  ===  =====  =======  =================================================================
Port                   Dir  Width  Clock    Description
=====================  ===  =====  =======  =================================================================
``iss_valid``          out  6      ``clk``  a uop issues on port *p* in this cycle
``iss_rob``            out  9x6    ``clk``  its reorder-buffer index
``iss_dst_valid``      out  6      ``clk``  it writes a register
``iss_dst``            out  8x6    ``clk``  destination tag; undefined when ``iss_dst_valid`` is low
``iss_src1``           out  8x6    ``clk``  first source tag
``iss_src2``           out  8x6    ``clk``  second source tag
``iss_payload``        out  92x6   ``clk``  payload as dispatched
=====================  ===  =====  =======  =================================================================

Fields other than ``iss_valid`` are undefined when ``iss_valid`` is low.

Load return (``ld_``, south edge, from the load unit)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============  ===  =====  =======  ==========================================================================
Port           Dir  Width  Clock    Description
=============  ===  =====  =======  ==========================================================================
``ld_valid``   in   2      ``clk``  a load's result tag returns: bit 0 west side, bit 1 east side
``ld_tag``     in   8x2    ``clk``  the tag
=============  ===  =====  =======  ==========================================================================

Scan (``scan_``, south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============  ===  =====  ===========  =======================================================================
Port           Dir  Width  Clock        Description
=============  ===  =====  ===========  =======================================================================
``scan_en``    in   1      static       shift enable, held high through shift and low in functional
                                        operation
``scan_in``    in   44     ``clk``,     chain inputs: bits ``[8b +: 8]`` are bank *b*'s chains, bits 32 to
                           ``pclk``     43 the spine's
``scan_out``   out  44     ``clk``,     chain outputs, in the same order
                           ``pclk``
=============  ===  =====  ===========  =======================================================================

Chain 43 holds the APB registers and shifts on ``pclk``. Every other chain shifts on ``clk``. In shift both
clocks run at 10 ns. Chains are made of scan flip-flops with an inverting output, so a chain with an odd number of
flops inverts. ``scan_en`` also opens every clock gate. The chain order is given by the layout and published with
it. The chains are stitched in the layout, so in the RTL every bit of ``scan_out`` is tied to 0 and ``scan_in`` is
not connected.

Operation
---------

Dispatch and credits
^^^^^^^^^^^^^^^^^^^^

Rename holds a credit count per bank. A lane may name bank *b* only when rename holds a credit for it, and takes
one credit. The block keeps an exact copy of these counts. Both start at zero after the core reset, and the block
then returns ``ENTRIES`` credits for each enabled bank.

A lane presented in cycle D is written into its bank at the end of cycle D+1, into the half with more free
entries (the lower half when both have as many), at that half's lowest free entry. The issue port is bound at
dispatch: class 1 to 3 bind port ``class-1`` of the bank's side. Class 0 takes the port that the side's
round-robin pointer names, and the pointer then advances by one (0, 1, 2, 0 ...). Each side has its own pointer,
reset to its first port, and it advances for every accepted class-0 lane of that side in lane order. A lane that a
flush drops in its dispatch cycle was accepted, so it also advances the pointer.

Protocol errors. Let *c* be the credits that rename holds for bank *b* at the start of cycle D, and take the
lanes that name *b* in lane order. The first lane is accepted when *c* is at least 1. A later lane *k* (the k-th
to name *b*, counting from 1) with ``k <= c`` is discarded as a bank conflict: it sets ``STATUS.CONFLICT`` and
its credit is returned. A lane with ``k > c`` is discarded as a missing credit: it sets ``STATUS.CREDIT`` and no
credit changes. Both can occur in one cycle.

Credit return. The credit of an entry freed by issue appears on ``crd_count`` in the cycle in which the uop
appears on ``iss_``. Credits freed by a flush in cycle F, including those of dropped lanes, appear no later than
cycle F+5. A discarded bank-conflict lane's credit appears no later than cycle D+5. A disabled bank withholds
these credits instead (section Bank enable). The block never returns more credits than rename has spent, so rename
never holds more than ``ENTRIES`` credits for a bank.

Select and issue
^^^^^^^^^^^^^^^^

Each half of a bank nominates, every cycle, its oldest entry whose sources are both ready and which has not been
granted, leaving out the entry it nominated in the previous cycle. For each of its three ports, each side grants
the oldest of its four nominations bound to that port. A nomination that is not granted is dropped, and its entry
can be nominated again two cycles later. A half takes its entries' age from the order in which they were written,
and the grant compares ROB indices. The two orders agree because rename presents uops in program order.

================  =====================================================================================
Cycle             Event for one uop
================  =====================================================================================
D                 presented on ``dsp_``
D+1               written into its bank
S (D+2 earliest)  nominated by its half
S+1               granted; with latency L its tag is broadcast on its port's bus in cycle S+L, or later when an
                  earlier grant owns that bus cycle (see tag slots)
S+2               payload read; the entry is freed at the end of the cycle
S+4               appears on ``iss_``; its credit appears on ``crd_count``
================  =====================================================================================

With no contention a uop presented in cycle D appears on ``iss_`` in cycle D+6.

Wakeup. A bank sees the four buses of its own side in the cycle they are driven and those of the far side one
cycle later. A consumer of a producer of latency L on the same side appears on ``iss_`` at the earliest L+1
cycles after its producer, and on the far side L+2 cycles after. A load tag presented on ``ld_`` in cycle t is
broadcast on its side's load-return bus in cycle t+1, and the consumer appears on ``iss_`` at the earliest in
cycle t+6 on the same side and t+7 on the far side. ``wk_`` shows the tag buses of cycle t in cycle t+1.

Throughput. Peak issue is six uops a cycle. With rename offering four independent uops a cycle, one per bank,
the block sustains four a cycle, whatever their latencies, since the tag buses refuse no nomination.

Dispatch window. When rename presents a lane in cycle D, its ready bits must account for every tag shown on
``wk_`` up to cycle D-1, which covers the buses of cycles up to D-2. The block itself catches every broadcast of
cycle D-1 and later for that lane. A source that rename marks not ready while its producer has already been
broadcast in cycle D-2 or earlier is never woken.

Tag slots. Each issue port has one tag bus, and at most one tag is driven on it in a cycle. The tag of a uop
granted in cycle S+1 with latency L is driven in the first cycle from S+L on in which no earlier grant of that
port owns the bus, and that cycle then belongs to it. An earlier grant owns at most cycle S+3, so every tag is
driven by cycle S+4, and the bus never refuses a nomination. A tag is late when the tag of an earlier grant of
the port owns its bus cycle, for example a latency-2 uop granted two cycles after a latency-4 uop, and a late tag
can push the tags of the grants after it in turn. A late tag delays the uop's consumers, never the uop. A uop
without a destination drives no tag and owns no bus cycle.

Flush
^^^^^

A flush in cycle F removes every uop younger than ``fl_rob`` that was presented on ``dsp_`` in cycle F or
earlier. Uops presented in cycle F+1 and later are not affected by it.

* No removed uop appears on ``iss_`` in cycle F+1 or later. Removed uops that appear on ``iss_`` up to cycle F
  are issued normally.
* A removed uop's tag can be broadcast up to cycle F, and never from cycle F+1 on. It can appear on ``wk_`` up
  to cycle F+1.
* The load unit must present no tag of a load removed by a flush in cycle F on ``ld_`` from cycle F+1 on. A
  load tag presented in cycle F is still broadcast in cycle F+1 and shown on ``wk_`` in cycle F+2.
* Rename may give a tag freed by a flush in cycle F only to a lane presented in cycle F+3 or later. The
  broadcasts of cycles F and F+1 still reach the dispatch window of lanes up to cycle F+2.
* Credits of removed entries and of removed lanes are returned (see credit return).
* A flush may be presented in any cycle, also in consecutive cycles. Each flush acts as described on its own.

Bank enable
^^^^^^^^^^^

Clearing a bit of ``BANK_EN`` disables that bank once the change reaches the core clock domain, within four
``clk`` cycles after the APB write completes. A disabled bank still issues what it holds and accepts lanes for
the credits that rename still holds. Credits that it frees are withheld and counted instead of being returned.
When the bank holds no uop and all ``ENTRIES`` credits are withheld, its clock is stopped. Setting the bit again
starts the clock and returns every withheld credit on ``crd_count`` within eight ``clk`` cycles after the change
reaches the core domain.

Registers
---------

Accesses are 32 bits wide. An address that is not in the table completes with ``apb_pslverr`` set and no wait
state, reads 0 and is not written.

=========  =============  ======  =====  ======  ===============================================================
Offset     Name           Access  Reset  Domain  Description
=========  =============  ======  =====  ======  ===============================================================
``0x00``   ``ID``         RO      n/a    n/a     identification word ``0x49510100``, a constant
``0x04``   ``BANK_EN``    RW      0xF    APB     bit *b* enables bank *b*; bits 31 to 4 read 0 and ignore
                                                 writes. Reset by ``presetn``, and unknown until
                                                 ``presetn`` is first applied.
``0x08``   ``STATUS``     RO/W1C  0      core    bit 0 ``CREDIT``: a lane was discarded as a missing credit; bit
                                                 1 ``CONFLICT``: a lane was discarded as a bank conflict. A lane
                                                 presented in cycle D sets its bit at the end of D+1. Writing 1
                                                 clears a bit. Bits 31 to 2 read 0. Reset by ``rst_n``.
``0x0C``   ``OCCUPANCY``  RO      0      core    valid entries of bank *b* in bits ``[8b +: 6]``, other bits
                                                 read 0. An entry is counted from the cycle after it is written
                                                 up to the cycle in which it is freed. Reset by ``rst_n``.
=========  =============  ======  =====  ======  ===============================================================

``ID`` and ``BANK_EN`` complete with no wait state. ``STATUS`` and ``OCCUPANCY`` are core-domain registers: an
access inserts wait states while a request and acknowledge handshake crosses to ``clk`` and back. A read returns
values captured in one core cycle after the access began and before ``apb_pready`` rises, and a write to
``STATUS`` takes effect in the core domain before ``apb_pready`` rises. When an error and its clear reach the core
domain in the same cycle, the error is kept. A write to ``ID`` completes with no effect and no error. A write to
``OCCUPANCY`` waits for the handshake like a read and has no effect and no error. The handshake takes at most ten
``pclk`` cycles, counted from the edge that samples the setup phase to the edge at which the access completes. If the core domain is in reset, as seen on ``pclk``, when the access starts, the access completes
with no wait state and ``apb_pslverr`` set. If the core reset is seen while the access waits, the access completes
with ``apb_pslverr`` set in the next cycle. In both cases a read returns 0 and a write has no effect.

Contention and ordering
-----------------------

The tables give the outcome wherever two requests can meet on one address or resource, or state that the order is
free. Cycle names are those of the sections above: D for dispatch, S for nomination, F for a flush, t for any cycle.

Dispatch and credits
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or more lanes name one bank in one cycle
     - Taken in lane order by the rule of section Dispatch and credits. The first is accepted if rename holds a credit
       for the bank. A later one is discarded, as a bank conflict while rename still held a credit for it
       (``STATUS.CONFLICT``, the credit returned), otherwise as a missing credit. A discarded lane does not advance
       the class-0 pointer.
   * - Lane without a credit
     - Discarded, ``STATUS.CREDIT`` set, no credit change, and the side's class-0 pointer does not advance.
   * - Lane that spends a credit returned in the same cycle
     - The credit counts only from the next cycle. The lane is judged without it, and is discarded as a missing
       credit when rename held no other credit for the bank.
   * - Class-0 lanes to both banks of one side in one cycle
     - Bound in lane order to consecutive ports from the side's pointer. The two sides' pointers are independent.
   * - Class-0 and class 1 to 3 lanes bound to one port
     - Allowed. The port grants them by age once they are nominated.
   * - Credits of several causes for one bank in one cycle
     - Added into one count on ``crd_count``: issued uops, cleared entries, dropped and conflicting lanes, the return
       after reset and the release of withheld credits. The count never exceeds ``ENTRIES``.
   * - Lane to a bank whose clock is stopped
     - Rename holds no credit for such a bank, so the lane is discarded as a missing credit.

Entries, payload and wakeup
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A bank writes an entry in the cycle in which it clears entries for a flush (F+1)
     - The written entry is kept. Its lane is never younger than that flush, because such a lane was dropped in the
       dispatch register.
   * - Entry freed by its read and by a flush in one cycle
     - Freed once and credited once.
   * - Payload macro read of the entry being written
     - Never occurs. A write goes to an entry that is free in that cycle, and a read goes to a valid entry that is
       granted and not removed by a flush. The macro's model returns X if it did.
   * - Reads of both halves and a write in one bank in one cycle
     - Each half reads its own copy. The write goes to both copies at a free entry, which is neither of the two read
       entries.
   * - Tags for one entry on several buses in one cycle
     - Every match sets the ready bit of its source, whether the tags come from a load return and an issue port, are
       for both sources, or match one source twice. No priority, no error.
   * - Same tag on two buses in one cycle
     - Both wake the consumer. No error.
   * - Tag broadcast close to its consumer's dispatch
     - Caught for every broadcast from cycle D-1 on (section Select and issue, Dispatch window). A bus of the bank's
       own side in D+1 is compared as the entry is written, a far-side bus of D+1 in D+2.
   * - Tag for an entry that is freed in the same cycle
     - No effect. The next write of the entry takes its ready bits from its lane.
   * - Load returns on both sides in one cycle
     - Each is driven on its own side's load-return bus in the next cycle.
   * - Load return and issue tags of one side in one cycle
     - Separate buses, no contention.

Select, grant and tag buses
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several nominations bound to one port
     - The oldest by ROB index is granted. The others are dropped and their entries can be nominated again two
       cycles later.
   * - Nominations of both halves of one bank
     - Each half has its own read port and payload copy. Both are granted in one cycle when they are bound to
       different ports. On one port the older is granted.
   * - Nomination without a destination
     - Granted like any other. It drives no tag and owns no bus cycle.
   * - Tags of two grants due on one bus in one cycle
     - The earlier grant's tag is driven in that cycle. The later grant's tag is driven in the first free cycle
       after it, by cycle S+4 (section Select and issue, Tag slots).
   * - One half granted on two ports
     - Never occurs. A half nominates one entry a cycle, and that entry is bound to one port.
   * - Bus cycle owned by a waiting tag that a flush in F removes
     - Free for the tags of grants from cycle F+1 on.

Flush
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Dispatch in the flush cycle F
     - Lanes younger than ``fl_rob`` are dropped. An accepted lane that is dropped returns its credit and, if it is of
       class 0, advances its side's pointer. A dropped lane keeps its place in its bank's lane order and sets the
       same ``STATUS`` bits as a kept lane, so a later lane to the same bank is still discarded. Lanes not younger
       than ``fl_rob`` are kept.
   * - Dispatch in cycle F+1
     - New path: kept, whatever the ROB index.
   * - Uop whose ROB index equals ``fl_rob``
     - Kept. Only strictly younger uops are removed.
   * - Flush while a uop is in the dispatch register, nominated, granted, being read, waiting for a delayed tag, or in
       the issue stage
     - Removed from every stage. It is not on ``iss_`` from F+1 on.
   * - Grant of a removed uop in cycle F
     - The bank reads and frees the entry, which is credited once. The uop does not issue. Its tag is broadcast in F
       if its latency is one cycle and no earlier grant owns bus cycle F, and never otherwise.
   * - Flushes in consecutive cycles
     - Each acts on its own, and the uops younger than either are removed.
   * - Tag freed by a flush reused
     - Allowed for lanes from cycle F+3 on.
   * - Flushed load returns on ``ld_``
     - Allowed in cycle F, not after.

Bank enable
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Bank disabled with credits outstanding
     - Rename may use them. Freed credits are withheld, and returned when the bank is enabled again.
   * - Bank enabled again while still holding uops
     - Withheld credits are returned. The bank never stopped issuing.
   * - ``BANK_EN`` change and credits freed in the same period
     - A credit is withheld when the core domain sees the bit clear in the cycle before the credit would appear on
       ``crd_count``, otherwise it is returned. In which cycle the change arrives is free within the bound of section
       Bank enable. No credit is lost.
   * - Two writes to ``BANK_EN`` in a row
     - Each change reaches the core domain before the next write completes, since writes are at least two ``pclk``
       cycles apart.
   * - Bank disabled when the core reset ends
     - Its ``ENTRIES`` credits are withheld until it is enabled.
   * - One write that changes several bits of ``BANK_EN``
     - Each bit crosses to ``clk`` through its own synchronizer, so the banks can see their changes in different
       cycles, each within four cycles.

Registers and resets
^^^^^^^^^^^^^^^^^^^^

Here r is the first cycle in which ``rst_n`` is sampled high after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB access to ``ID`` or ``BANK_EN`` during core reset
     - Completes normally.
   * - APB access to ``STATUS`` or ``OCCUPANCY`` that starts or waits while the core domain is in reset, as seen on
       ``pclk``
     - Completes with ``apb_pslverr``, a read returns 0 and a write has no effect. ``pclk`` sees the start and the end
       of a core reset up to three ``pclk`` cycles late, so an access in that window may complete either way. The
       order is free.
   * - Core reset while a ``STATUS`` write waits
     - Completes with ``apb_pslverr`` unless the handshake ends first. The reset clears ``STATUS`` in any case.
   * - APB access during APB reset
     - Not accepted: ``apb_pready`` stays low, and an access in progress is abandoned.
   * - APB reset while a ``STATUS`` or ``OCCUPANCY`` access waits
     - Abandoned. The request may already have reached the core domain, so whether the clear of an abandoned
       ``STATUS`` write is applied is free.
   * - APB access that starts in the first ``pclk`` cycles after ``presetn`` rises
     - Waits with ``apb_pready`` low until the APB side leaves reset, two ``pclk`` edges after ``presetn`` rises, and
       then completes normally from either phase.
   * - ``dsp_``, ``fl_`` or ``ld_`` in cycles r and r+1
     - Ignored. Transfers are taken from cycle r+2 on, and each enabled bank's ``ENTRIES`` credits appear on
       ``crd_count`` in cycle r+4.
   * - Write 1 to a ``STATUS`` bit and a new error in the same period
     - An error in the core cycle in which the clear arrives is kept. Errors before that cycle are cleared and later
       ones are recorded. The order within the handshake is free.
   * - Read of ``STATUS`` or ``OCCUPANCY`` while errors or entries change
     - Returns the values held in the one core cycle in which the request arrives. A change made in that cycle shows
       in the next read.
   * - Write to ``BANK_EN`` and traffic to that bank in the same period
     - The write takes effect in the core domain within four cycles. Lanes are accepted either way, and only credit
       withholding follows the bit. The order is free.
   * - Both resets at once
     - Each domain acts as for its own reset. ``BANK_EN`` returns to all ones, so every bank returns its credits after
       the core reset.
   * - APB write and read of one register
     - Never overlap, since the completer takes one access at a time. A read of ``BANK_EN`` after a write returns the
       written value, whether or not the core domain has applied it yet.
   * - ``scan_en`` raised while the block holds uops
     - Every clock gate opens and, in the netlist, every scan flop shifts, so the state of both domains is lost.
       Functional operation resumes after both resets.
