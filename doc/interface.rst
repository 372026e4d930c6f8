tre_slice interface
===================

The slice takes segment descriptors from the descriptor parser on a 96-bit valid/ready stream, releases them in sequence order on a 128-bit stream to the stream processor core, and returns the handles of duplicates, drops and evicted segments to the buffer manager on a 32-bit stream. Configuration packets share the ingress stream and their read responses share egress. A 1149.1-style TAP on ``tck`` runs the memory BIST, and scan ports serve production test.

This page gives what can be seen at the ports: every port, the bit positions of each word, the register map, and the outcome wherever two requests meet on one address or resource. The pipeline that produces this behaviour is described in the specification (*tre_slice specification*).

Ports
-----

All functional ports are synchronous to the rising edge of ``clk``. A transfer takes place on a rising edge where valid and ready are both high. A valid, once raised, is held with its data until the transfer, and the slice does the same on its outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, low active, asserted asynchronously, released synchronously inside. ``rst_n`` low across one rising edge of ``clk`` resets the core fully
   * - ``in_valid``
     - in
     - 1
     - north
     - ingress word valid
   * - ``in_ready``
     - out
     - 1
     - north
     - the slice accepts the ingress word
   * - ``in_data``
     - in
     - 96
     - north
     - descriptor or configuration packet
   * - ``out_valid``
     - out
     - 1
     - south
     - egress word valid
   * - ``out_ready``
     - in
     - 1
     - south
     - the core accepts the egress word
   * - ``out_data``
     - out
     - 128
     - south
     - released descriptor or read response
   * - ``free_valid``
     - out
     - 1
     - south
     - free notice valid
   * - ``free_ready``
     - in
     - 1
     - south
     - the buffer manager accepts the notice
   * - ``free_data``
     - out
     - 32
     - south
     - buffer handle being returned
   * - ``tck``
     - in
     - 1
     - west
     - TAP clock, 50 MHz in service, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - west
     - TAP reset, low active, asynchronous
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - west
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - west
     - TAP data out, changes on the falling edge of ``tck``, low when not shifting
   * - ``scan_clk``
     - in
     - 1
     - west
     - shift and capture clock, 100 MHz, replaces ``clk`` when ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - west
     - held low in service, high for scan test
   * - ``scan_en``
     - in
     - 1
     - west
     - high to shift the chains, low to capture
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - west
     - chain inputs and outputs (chain *n* on bit *n*)

In service ``test_mode``, ``scan_en`` and ``scan_in`` are tied low and ``scan_clk`` is held low. With ``test_mode`` high, ``scan_clk`` clocks the whole core domain in place of ``clk``, the reset synchronizers pass ``rst_n`` and ``trst_n`` straight through, and the SRAM read data come from the observe flops instead of the macros, so nothing beyond the resets below is promised about function in test mode. A core reset in test mode still ends with the sweep, so ``in_ready`` rises within the same bound as below, counted in ``scan_clk`` cycles. The chains, their lengths and the inverting scan cells are listed in the test description written with the layout.

Ingress word
------------

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - bits
     - field
     - meaning
   * - [95:94]
     - kind
     - 0 segment, 1 configuration write, 2 configuration read, 3 reserved
   * - [93:88]
     - flags
     - bit 88 SYN, bit 89 FIN, bit 90 RST, bits 91 to 93 spare
   * - [87:78]
     - flow
     - flow index, 0 to 1023
   * - [77:64]
     - length
     - sequence space that the segment occupies, in bytes, 0 to 16,383
   * - [63:32]
     - seq
     - first sequence number of the segment
   * - [31:0]
     - handle
     - buffer handle of the segment

The parser counts SYN and FIN into ``length``, as each takes one sequence number, so the slice does all its sequence arithmetic on ``seq`` and ``length`` alone. Spare flag bits are carried through to egress and have no effect.

A configuration packet uses ``in_data[87:64]`` as a 24-bit register address and ``in_data[63:0]`` as 64 bits of write data. A read ignores the data bits. Its flag bits are ignored. A word of kind 3 is accepted and discarded, has no other effect and is counted in ``REJECTED``.

Egress word
-----------

A release:

.. list-table::
   :header-rows: 1
   :widths: 15 16 69

   * - bits
     - field
     - meaning
   * - [127:126]
     - kind
     - 0
   * - [125:120]
     - flags
     - as received
   * - [119:110]
     - flow
     - as received
   * - [109:96]
     - length
     - trimmed length, ``length - trim``
   * - [95:64]
     - seq
     - trimmed start, ``seq + trim``
   * - [63:32]
     - handle
     - as received
   * - [31:18]
     - trim
     - bytes to skip at the start of the buffer
   * - [17:16]
     - status
     - 0 released on an open flow, 1 released untouched on a closed flow
   * - [15:0]
     - zero
     -

A read response:

.. list-table::
   :header-rows: 1
   :widths: 15 16 69

   * - bits
     - field
     - meaning
   * - [127:126]
     - kind
     - 1
   * - [125:120]
     - zero
     -
   * - [119:96]
     - address
     - as in the read packet
   * - [95:32]
     - data
     - register contents
   * - [31:0]
     - zero
     -

Free notice
-----------

``free_data[31:0]`` is the handle. A handle is returned for a duplicate, for a future segment whose table row is taken (a drop), for a parked segment evicted by aging, and for every parked segment when BIST is started. Free notices of duplicates and drops among ingress words leave in ingress order. Those of table duplicates, evictions and the BIST flush can come before or after them, and the free stream keeps no order against egress.

Segment handling
----------------

Each flow has an expected sequence number E, an open bit, a FIN bit, a count of parked segments and a generation. Sequence numbers compare modulo 2^32: ``a`` is before ``b`` when ``(b - a) mod 2^32`` lies in 1 to 2^31. A start exactly 2^31 away from E therefore counts as behind it. An accepted segment is classified against E of its flow at the moment it is handled:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - class
     - condition
     - outcome
   * - closed flow, SYN
     - flow closed, SYN set
     - opens the flow with E = seq + length, a new generation, a parked count of 0 and FIN clear, released with trim 0 and status 0
   * - closed flow
     - flow closed, SYN clear
     - released untouched with status 1, counted in ``CLOSED``
   * - in order
     - seq = E
     - released with trim 0, E becomes seq + length
   * - overlap
     - seq before E, E before seq + length
     - released with trim E - seq, E becomes seq + length
   * - duplicate
     - seq + length equal to E or before it
     - handle freed, counted in ``DUPLICATES``
   * - future
     - E before seq
     - parked, or freed as a drop when its table row holds another segment

A zero-length segment with seq = E is released, and a zero-length future segment is parked like any other. A zero-length segment exactly 2^31 behind E is a duplicate. An in-order or overlapping segment with FIN sets the flow's FIN bit, and one with RST closes the flow after it is released. A SYN that opens a flow and also carries FIN or RST is released first, and then sets FIN or closes the flow again. A SYN on an open flow is classified like any other segment. Segments of a closed flow start no search of the table.

A parked segment is released as soon as E reaches it, classified by the same table: it can come out in order, trimmed, or be freed as a duplicate when later segments already covered it. Releases of one flow leave in sequence order, and each release starts where the previous release of that flow ended (its trimmed start equals the E that the previous release left). A segment parked under an earlier generation of its flow (before an RST and a new SYN) is never released. It stays until aging evicts it or BIST flushes the table, and its handle is then freed.

The table row of a future segment is fixed by its flow and its 1 KB bucket ``b = seq[31:10]``, with ``N = TABLE_BANKS``:

- bank = ((b mod N) + flow[2:0]) mod N
- row = flow[9:2] xor b[7:0] xor b[15:8] xor {2'b00, b[21:16]}

Each row holds one segment. A future segment whose row is taken, by any flow, is freed as a drop. So of two segments for one bucket of a flow, the one handled first is parked and the other is dropped, and its sender retransmits it. Neighboring buckets of one flow always lie in different banks.

Aging
-----

A 16-bit timestamp ``NOW`` advances once every 2^``tick_shift`` cycles. After a core reset ``NOW`` counts from 0 through the sweep. A write of ``tick_shift`` keeps ``NOW``, which next advances within 2^``tick_shift`` cycles of the write. Each parked row records ``NOW`` when it is parked. While aging is enabled, a row whose age ``(NOW - stamp) mod 2^16`` is at least ``AGE_LIMIT`` is evicted and its handle is freed. A row stays due from the tick that its age reaches ``AGE_LIMIT`` until it is evicted, also where the age then wraps past 2^16 before the scan comes to it, for up to 2^17 ticks after its stamp. With the ingress idle and the free stream ready, the row's handle leaves within 518 cycles of the row reaching that age when no other row is stale, and each eviction made ahead of it adds at most 6 cycles, so a whole table that falls due in one tick is evicted within 9,728 cycles with 6 banks and 15,872 with 10 (*tre_slice specification*, Aging and eviction). A segment that is released, freed or re-parked in that row before the eviction is handled is never evicted by it.

Configuration registers
-----------------------

Configuration packets are handled in ingress order with segments. A write takes effect for every ingress word accepted after it, and a read returns the value that results from every ingress word accepted before it. Each read yields exactly one read response. Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored, except that a write to a counter clears it. Register bits not listed below read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 14 7 18 41

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000000
     - ``ID``
     - RO
     - 0x0000_00NN_5452_4501
     - [31:0] 0x54524501, [39:32] ``TABLE_BANKS``
   * - 0x000001
     - ``CONTROL``
     - RW
     - 0x0000_0000_0000_0A01
     - [0] aging enabled, [11:8] ``tick_shift``
   * - 0x000002
     - ``AGE_LIMIT``
     - RW
     - 0x0000_0000_0000_1000
     - [15:0] age at which a row is evicted, in ticks
   * - 0x000003
     - ``NOW``
     - RO
     - 0
     - [15:0] timestamp
   * - 0x000010
     - ``RELEASED``
     - RO, write clears
     - 0
     - [31:0] releases on egress, status 0 and 1
   * - 0x000011
     - ``TRIMMED``
     - RO, write clears
     - 0
     - [31:0] releases with a trim above 0
   * - 0x000012
     - ``DUPLICATES``
     - RO, write clears
     - 0
     - [31:0] handles freed as duplicates
   * - 0x000013
     - ``PARKED``
     - RO, write clears
     - 0
     - [31:0] segments parked
   * - 0x000014
     - ``DROPPED``
     - RO, write clears
     - 0
     - [31:0] future segments freed because their row was taken
   * - 0x000015
     - ``EVICTED``
     - RO, write clears
     - 0
     - [31:0] rows evicted by aging or by the BIST flush
   * - 0x000016
     - ``CLOSED``
     - RO, write clears
     - 0
     - [31:0] segments released untouched on a closed flow
   * - 0x000017
     - ``REJECTED``
     - RO, write clears
     - 0
     - [31:0] ingress words of kind 3
   * - 0x100000 + flow
     - ``FLOW_CTX``
     - RW
     - 0
     - flow context, below

Counters are 32 bits and wrap. The flow context word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - on a write
   * - [31:0]
     - E
     - written
   * - [32]
     - open
     - written. A change from 0 to 1 starts a new generation
   * - [33]
     - FIN
     - written
   * - [45:34]
     - parked
     - kept, except that it is cleared when a write opens the flow. Counts the flow's parked rows of its current generation
   * - [61:46]
     - generation
     - kept, except as above
   * - [63:62]
     - zero
     - ignored

A write to ``FLOW_CTX`` starts no search of the table. Segments parked before it stay parked until a later release of the flow reaches them, or until aging evicts them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a segment is parked in a row while a search of that row is in flight
     - the search sees the new segment (searches also read the table's write queue). The segment is released only if E has reached it by the time the search result is handled, otherwise it stays parked
   * - an eviction and a release of one row
     - whichever is handled first wins. A released row is never evicted, and an evicted row is never released. The handle leaves exactly once
   * - an eviction and a new park in one row
     - the new segment is never evicted by an eviction decided before it was parked
   * - two segments for one bucket of one flow
     - the first handled is parked, the second is freed as a drop, even when they are equal
   * - a segment and a parked copy of the same bytes
     - which of the two handles is released and which is freed depends on timing and is free. The released bytes are the same
   * - a configuration write to a flow with segments in flight
     - segments accepted before the write are classified against the old context, segments accepted after it against the new one. Releases of segments parked before the write can come out before or after the write takes effect
   * - a read response beside releases on egress
     - the response leaves in ingress order with the releases of words accepted before and after it. Releases from a search started by an earlier word can come before or after the response
   * - egress or free stream stalled
     - nothing is lost. The stall reaches ``in_ready`` once the internal queues fill
   * - BIST started beside traffic
     - ``in_ready`` falls within 8 cycles of ``clk`` after the rising edge of ``tck`` that leaves Update-DR (two synchronizer stages, three of the command pair, the request and the ready flop, and a cycle for a synchronizer that resolves late). Every accepted word is handled, then every parked segment is freed (and counted in ``EVICTED``), then the egress and free streams empty, then BIST runs. After the run (or an abort) every flow context is written to zero (closed, generation 0) and ``in_ready`` rises again. Counters, ``CONTROL``, ``AGE_LIMIT`` and the BIST status are kept, and ``NOW`` counts on through the run
   * - a core reset alone
     - ``in_ready``, ``out_valid`` and ``free_valid`` fall as soon as ``rst_n`` falls, so no transfer happens at the first edge after it. Queued outputs, parked segments and flow contexts are lost, counters clear, and a BIST run in progress is aborted with its status cleared. The TAP keeps its state
   * - a TAP reset alone
     - the TAP goes to Test-Logic-Reset with BYPASS selected and the BIST control register cleared. A BIST run in progress is aborted and ends as after a run. Traffic is not affected otherwise
   * - the first access after a core reset
     - ``in_ready`` stays low for 256 cycles of flow-context sweep after ``rst_n`` rises, plus at most 8 cycles. The first word accepted is handled against closed flows
   * - the first access after a TAP reset
     - any TAP instruction works at once after Test-Logic-Reset is left. A BIST start through ``MBIST_CTRL`` right after the reset starts a run

TAP and memory BIST
-------------------

The TAP follows the 1149.1 state machine with a 4-bit instruction register. Capture-IR loads 0001. An unknown instruction selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - instruction
     - code
     - length
     - data register
   * - BYPASS
     - 1111
     - 1
     - bypass bit, captures 0. Selected by Test-Logic-Reset
   * - MBIST_CTRL
     - 1000
     - 2
     - [0] start, [1] abort. Captures the current value, takes effect at the rising edge of ``tck`` that leaves Update-DR, half a cycle after the falling edge on which 1149.1 updates its registers, so a ``tck`` stopped in Update-DR holds the write back until it runs again
   * - MBIST_STATUS
     - 1001
     - 16
     - [0] done, [1] pass, [5:2] fail of flow-context macros 0 to 3, [15:6] fail of table banks 0 to 9 (absent banks read 0). Read only

A run starts when the core sees the ``start`` bit rise, and a rise of ``abort`` or a TAP reset aborts it. A level held on either bit does nothing more, so to start again ``start`` is written 0 and then 1. The bits reach the core through two-flop synchronizers and are taken together, so a write of 11 from 00 does nothing. The core acts only on a rise that it sees after its own reset has ended, so a TAP that powers up with ``start`` set, before ``trst_n`` or a clock has reached it, never starts a run.

A run writes and reads all 12 macros (all ``4 + TABLE_BANKS``) at once at the core clock with March C- on a solid background: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). It takes 2,560 operations, about 2,600 cycles. Starting a run clears ``done``, ``pass`` and the fail bits. At its end ``done`` is set, and ``pass`` when no fail bit is set. An aborted run leaves ``done`` clear. The status bits are stable whenever ``done`` reads 1.

A typical sequence from reset: hold ``trst_n`` low or clock five TMS ones, load MBIST_CTRL and shift in 01, load MBIST_CTRL and shift in 00 later if another run will follow, load MBIST_STATUS and poll until ``done`` reads 1, then check ``pass``.

Resets
------

``trst_n`` low puts the TAP in Test-Logic-Reset at once, whether ``tck`` runs or not: the controller's state, the instruction (BYPASS) and MBIST_CTRL (00) clear asynchronously, ``tap_reset`` rises towards the core and ``tdo`` goes low. The release passes a reset synchronizer on ``tck``, so the TAP stays in Test-Logic-Reset for two ``tck`` edges after ``trst_n`` rises, ignoring ``tms`` on those edges. A BIST run in progress is aborted within a few core cycles of the fall of ``trst_n``, with ``tck`` stopped too, and ``in_ready`` rises once the abort's sweep is over. The core acts only on rises of the BIST controls that it sees after its own reset (a rise within seven core cycles after the core reset ends is ignored too).

Release 1.0 reset the TAP synchronously, at the first ``tck`` edge while ``trst_n`` was low, so with ``tck`` stopped it kept its state and its BIST controls until ``tck`` ran again. Release 1.1 changes only that.

``rst_n`` resets the core domain: the pipeline, the queues, the occupancy map, the counters, the configuration registers, and the BIST controller and status. It clears ``done`` and keeps ``pass`` and the fail bits behind it, so MBIST_STATUS captures the run's status for up to two ``tck`` edges after ``rst_n`` falls and all zeros after that. ``trst_n``, or five TCK cycles with ``tms`` high, resets the TAP only. Neither reset touches the other domain's state, except that the TAP reset aborts a BIST run as described above. No port accepts or offers a transfer while the logic behind it is in reset.
