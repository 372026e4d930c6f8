tre_slice specification
=======================

``tre_slice`` is the TCP segment reassembly slice of the stream processor. It takes segment descriptors from the descriptor parser, releases them in sequence order to the stream processor core, and parks out-of-order segments in a hashed table until the gap before them is filled. Eight copies sit side by side, one for each pair of 100G ports, each in a 4:1 strip with the parser to the north and the core to the south. The block is hardened flat in ASAP7 at 800 MHz. What the ports do is given in *tre_slice interface*. This document describes how the slice does it, and derives its sizes and margins.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - store
     - macros
     - organisation
     - entry
   * - flow context
     - 4 x ``fakeram_256x64``
     - flow[1:0] selects the macro, flow[9:2] the row
     - the ``FLOW_CTX`` word of the interface
   * - parked-segment table
     - ``TABLE_BANKS`` x ``fakeram_256x128``, 8 by default, 6 to 10 legal
     - one parked segment a row, bank and row hashed from flow and bucket
     - row word below
   * - occupancy map
     - flip-flops, 256 a bank, in each bank slice
     - one valid bit a row
     -

A table row holds:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - note
   * - [9:0]
     - flow
     -
   * - [41:10]
     - seq
     - the bucket is seq[31:10]
   * - [55:42]
     - length
     -
   * - [87:56]
     - handle
     -
   * - [93:88]
     - flags
     -
   * - [109:94]
     - stamp
     - ``NOW`` when parked
   * - [125:110]
     - generation
     - the flow's generation when parked
   * - [126]
     - stamp bit 16
     - bit 16 of the count behind ``NOW`` when parked
   * - [127]
     - zero
     -

Bank and row follow the hash of the interface. ``bank(b + 1)`` is ``bank(b) + 1`` modulo ``TABLE_BANKS`` except where the bucket wraps from 2^22 - 1 to 0, where it is ``flow[2:0] mod TABLE_BANKS``. Neighboring buckets are therefore always in different banks and can be read in the same cycle. Stepping a bank number by one without the wrap rule is wrong at the sequence wrap for 6, 7, 9 and 10 banks, because 2^22 is not a multiple of those.

Every macro sits behind a wrapper (``tre_sram_256x64``, ``tre_sram_256x128``) that holds the BIST multiplexer, the BIST compare with its sticky fail bit, and the observe flops used in scan test. The platform's behavioural models OR new data into old on a write, so the project has its own models of both macros (``rtl/models``), which the simulations and sign-off use.

Pipeline
--------

One stage, *decide*, makes every change to flow contexts, to the occupancy map and to the output queues, one operation a cycle. Everything else feeds it or follows from it, so every ordering question reduces to the order of decide cycles. Decide takes, in this order of priority: a probe hit, then the operation waiting at the end of the main pipeline (an ingress word or an eviction).

1. Accept. The ingress skid buffer and a four-entry queue take one word a cycle while there is room. Configuration packets take the same path.
2. S1. The stage takes an ingress word, or an eviction request from a bank slice when ingress has none. The flow context is read from macro flow[1:0], unless the newest value of that flow is in the flow-context write queue or in a later stage, in which case the value is copied from there and the macro is left free for the queue to drain. The bucket, bank and row of a possible park are hashed, and so are those of the next bucket.
3. S2. The read data arrive. The value that S1 found, or the macro data, travels on with the operation.
4. Decide. The operation is classified against the context it carries, as the interface's table states, and committed: the new context goes into the flow-context write queue, a park sets the row's occupancy bit and writes the row through the bank's write queue, a release or free clears the row's bit, and the egress and free queues receive their words. A release of a flow that still has parked rows pushes a search job.

Every context copy held in the pipeline (in S1, in S2, waiting at decide, in the search job queue and in the probe stages) belongs to one flow. Each commit at decide compares its flow with every copy and overwrites the matching ones with the new context. So an operation always meets the context that the decide cycles before it left, whichever path its value took. The compares fan out from decide to every holder, the probe ports included.

Decide commits nothing unless the egress and free queues have room for the words that it will push, the target bank's write queue has room for a park, and the search job queue has room for its job. A full output stalls the pipeline without losing a probe result.

Search and the probe loop
~~~~~~~~~~~~~~~~~~~~~~~~~

A release of segment (seq, length) may uncover parked segments of its flow whose sequence lies between its own start and its end. A search job for that flow therefore covers the buckets from ``b(seq)`` to ``b(seq + length)``, at most 17 of them. A hit that is freed as a duplicate in the lower bucket of its pair has the upper bucket read again, because that bucket may hold a segment that has become due. No other commit starts a search, and a flow that is closed starts none. A hit on a flow that has been closed since the row was parked commits nothing.

The probe unit takes jobs in order and reads two neighboring buckets of the flow a cycle, ``(lo, lo + 1)``, then ``(lo + 2, lo + 3)``, until the job's last bucket. A job pushed by a probe hit goes straight to P1, ahead of queued jobs, so a chain releases one segment every three cycles:

- P1. The row addresses of both buckets are driven from registers in the spine to the macro pins of their banks. On the way they pass only the bank's row select (probe, queue drain or aging) and the BIST multiplexer, and no register.
- P2. Both rows are read and matched in the bank slices against flow, bucket, generation and occupancy bit, and also against the bank's write queue. The hits return on two OR buses, one for each bucket of the pair. Where both buckets hit, the lower one is taken first (see *Search jobs and the probe loop* below).
- P3. This is decide itself. The hit is classified against the context that the probe carries, which every commit has kept current: in order or overlap is released, duplicate is freed, and a future segment is left parked and commits nothing. The release's own job is formed in the same cycle (the next bucket's bank and row follow from the hit's by the wrap rule), so the next P1 starts on the following edge.

A probe that misses, or hits only a future segment, commits nothing and takes no decide cycle. A hit whose row was released, freed or evicted by the decide commit of its P2 cycle is taken as a miss. Probes are never cancelled, since every hit is classified against the E current at its decide cycle. This replaces the stale-probe rule of the first plan, which lost buckets when a probe was cancelled (see *tre_slice design review*).

Queues and the bypass
~~~~~~~~~~~~~~~~~~~~~

Writes to the flow context and to the table go through four-entry queues that drain when their macro is not being read, and every read searches its queue. The flow-context queue merges writes to one flow, and S1 holds on the queue's count as *Cost of a descriptor* gives, so a write is never lost. The search job queue has eight entries. Decide accepts an operation that would push a job only while two slots are free, and probes never wait for a slot.

The flow-context port bounds the rate of flows that share one macro. Release 2.1 keeps some writes back in the write queue (held context writes), so that a parked segment costs its macro no more port cycles than an in-order one.

Every descriptor that changes a context costs its macro one read in S1 and one write when its commit drains. A release out of the table (a probe hit at decide) moves its flow's E and parked count, so it writes the context again, but it reads nothing, because the probe carries the context with it. In release 2.0 that write took a port cycle of its own unless the queue still held a write of the same flow. With S1 reading every other cycle, the write of the gap filler that started the chain had usually drained before the chain's first hit three cycles later, and the ``stress`` run, with every flow on one macro, took 2.034 cycles a descriptor (run stress_01).

Held context writes
~~~~~~~~~~~~~~~~~~~

A commit that opens or continues a search job is kept in its queue slot until the flow's jobs end, and every release of the chain merges into that slot. Each slot keeps a 2-bit count of the open jobs of its flow, and the slot is held while the count is not zero. A held slot never drains. The commit register carries the number of jobs that the commit adds: 1 or 2 for decide's release that pushes a job (2 where the release makes two jobs), and at least 1 for a probe hit whose job goes on (P3 forms a next pair), which raises a count of zero to one and leaves a higher count alone. A commit that would make a slot held, where it was not, is granted only while the macro's queue holds fewer than ``HOLD_LIMIT`` = 2 held slots. Otherwise it is queued as in release 2.0 and drains as usual. A merge into a held slot keeps it held and updates its context, with or without jobs to add.

The probe unit reports the end of a job (P3 holds a pair and forms no next pair) with its flow, through a register, so that the end meets the queue slots at the same edge as the commit register, which at that point holds the job's last commit. The end takes one from the count of that flow's slot in macro ``flow[1:0]``, and it is applied first: the commit's jobs are added to the count that the end leaves, and the limit is checked on the held slots after the end. An end whose flow has no held slot does nothing. The count saturates at 3 and at 0, and it counts only the jobs that it was given, so a flow with more open jobs than it counted loses its hold early. That costs port cycles, never a lost write, since the slot is an ordinary queued write from then on, and it can never leave a hold behind, because every counted job ends once.

For example, gap filler A of flow 8 (macro 0) is released at decide in cycle 10 and pushes a job. Its commit sits in the commit register in cycle 11 and takes slot 0 held in cycle 12. The chain's hits at P3 in cycles 13, 16 and 19 merge into slot 0, and the last one forms no next pair. The job end and the last hit's commit reach slot 0 together at the end of cycle 20, and slot 0 drains in the first cycle after that in which S1 does not read macro 0. Four descriptors have cost four reads and four writes, counting the writes of B, C and D when they were parked. Where A's end lies two buckets on, A makes two jobs, and the queued second one usually misses and ends first. The count of 2 keeps slot 0 held until the chain ends too.

Room for a probe hit of a held flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe hit whose flow has a held slot in its macro's queue commits even while that queue counts four entries, because its commit merges into the held slot and needs no new one. The commit reaches the queue one cycle after the hit, and the slot is still there then, because a held slot never drains and a slot whose count falls to zero stays queued for at least one more cycle (see *Write-through of held slots*). Without this exception, a chain whose write is held waits behind a queue that other flows of its macro have filled, and the longest chain gap of the ``workload`` run grows from 3 to 6 cycles.

Write-through of held slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot also keeps a dirty bit, which every load sets and which a write of the slot's context to the macro clears. The drain takes the lowest valid slot that is not held. When there is none, and the port is otherwise free (no S1 read, no sweep and no BIST), the lowest held dirty slot is written through to the macro instead. It stays valid and held, and it is now clean unless a commit merges into it at the same edge. A clean slot contains what its macro row contains, so S1 finds the same value in the queue as in the macro. When the count of a clean slot falls to zero, the slot leaves the queue without a port cycle, one cycle after the count reached zero, since a P3 hit that saw the hold in that cycle merges into the slot in the next. A dirty slot whose count falls to zero is an ordinary queued write and drains as usual. ``busy`` and ``full`` do not change: every valid slot is an entry, and a held slot, clean or dirty, is never one that can drain. For example, in the far-ahead traffic of the ``stress`` run every queued slot of macro 1 is held while S1 needs no read, so the port would idle. With write-through those cycles write the held contexts, and the slots leave without a write when their jobs end. The sweep and BIST find the queues empty, and a core reset clears the dirty bits with the valid bits.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - job count
     - dirty
     - slot
   * - 0
     - 1
     - ordinary queued write, drains in a cycle in which its macro is not read
   * - 0
     - 0
     - matches the macro row and leaves at the next edge without a write, unless a commit merges into it
   * - 1 to 3
     - 1
     - held, written through in a cycle with no read and no slot that can drain
   * - 1 to 3
     - 0
     - held, matches the macro row

Cost of a descriptor
~~~~~~~~~~~~~~~~~~~~

Every descriptor costs its macro at most one read (S1) and one write (the drain of its commit). S1 reads nothing where it finds the flow in the commit register or the write queue, and a commit writes nothing where it merges into a queued slot. An ingress duplicate, a drop and a descriptor of a closed flow write no context. A duplicate freed from the table does, since it lowers the parked count, and it merges into the held slot like a release. The only other writes of release 2.0 were the write-backs of table releases. A table release of a job whose first commit was held merges into that held slot, since the slot stays queued until the job ends and the release comes before that end. Each release is therefore paid for by the park of its own descriptor, which was that descriptor's one write, and a parked segment costs one read and one write however it leaves.

S1 holds an operation that needs a context while its macro's queue counts three or more entries and at least one valid slot of that queue is not held. The entries are the valid slots, held or not, and a commit in the commit register that will take a new slot. A slot that is not held drains in every cycle that its macro is not read, and S1 is the only reader, so in every cycle in which S1 holds on the count, that port writes. This is the one rule of the hold, and the second condition is there on purpose. Take two flows of macro 0 whose jobs are held and scanning with misses, and a third flow's commit in the commit register that takes a new slot. The count is 3 while no slot can drain. A hold on the count alone would stop S1 for that cycle with the port idle. With the rule, S1 reads in that cycle and the third flow's write drains in the next one.

The limit bounds how many slots the holds can take. A queue counted full (four entries, or three and a commit that takes a new slot) then always contains at least two writes that can drain. Decide stalls on a full queue, a probe hit of a flow without a held slot finds no room and goes round again, S1 holds on it, and one of those writes drains in the same cycle or the next. A probe hit of a flow with no queued write needs a new slot, and since no more than two slots are held, one always frees. Every held slot belongs to a job that is still open, every job ends, and its end clears the count that it added. Without the limit and without the room exception (*Room for a probe hit of a held flow*), the held writes of flows whose jobs wait in the job queue behind the running job could fill all four slots, and the running job's hit would retry forever. The room exception lets a hit of a held flow merge on a full queue, so the limit guards the flows whose count has lost its hold early, whose hits need a new slot.

The bound of one read and one write has exceptions, each of which costs port cycles and never a write:

- A third job of one macro that starts while two slots are held has an ordinary first write, and each of its releases takes a port cycle until a hold clears. Holds last as long as their jobs, so two chains of long segments (each release ending many buckets on, about three loop passes a release) can keep both holds for as long as they run, and every other chain of the macro then pays one write a release. That traffic is slow on its own, since such a chain needs at least three passes of the loop for every release.
- A flow with more open jobs than its count holds loses its hold early, as above.
- A descriptor that is parked and later evicted costs two writes (its park and the eviction), but an eviction enters S1 only in a cycle that ingress leaves empty.

The port bound is not the only bound on one macro. Decide commits a probe hit ahead of the decide queue's head, so while two chains of one macro each release every three cycles, ingress reaches decide in one cycle in three, and with three chains not at all. The port then idles, and the rate is set by decide (about 2.5 cycles a descriptor for long rounds of two interleaved chains of short segments). The one-per-2 rate therefore holds on one macro while at most one chain runs at a time, and the chained release rate of one every 3 cycles takes precedence when chains overlap.

A probe hit that finds the queue full goes round the loop again (the same pair, three cycles later). Descriptors already past S1 can take a freed slot first, so a hit can find no room on more than one pass, and a chain step can stretch to 6 or 9 cycles while two slots are held and ingress of other flows of the macro fills the rest. A retried pair that meets a new job from an ingress release goes to the front of the job queue, as a pair that missed does.

Other uses of the port
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - use
     - worst rate
   * - aging eviction
     - One read in S1 and one write where the row is of the current generation. Evictions enter S1 only in cycles without an ingress word, one a cycle at most, so an eviction takes the place of a descriptor at the same cost.
   * - configuration read of ``FLOW_CTX``
     - One read in S1 and no write. It arrives on ingress like a descriptor.
   * - configuration write of ``FLOW_CTX``
     - One read and one write, like a descriptor.
   * - sweep
     - Every cycle for 256 cycles after a core reset or a BIST run, while ``in_ready`` is low and the queues are empty.
   * - BIST
     - Every cycle of a run. The drain and the flush before the grant wait for the jobs, the commit register and the write queues to empty. Operations already inside the slice can still push jobs, but every open job ends and clears its count, so the held slots drain before the grant.

A core reset clears the counts with the valid bits.

Cost of the change
~~~~~~~~~~~~~~~~~~

The change adds to each macro's queue four 2-bit job counts and four dirty bits, four 8-bit compares of the ended flow's row with the slots and four of P3's flow for the room exception, the count of held slots against the limit, and a drain priority that skips held slots and falls back to a held dirty one. S1's hold gains an OR of the slots that can drain, and ``busy`` stays one gate in front of S1's enable. The commit register gains the jobs to add, and the probe unit gains the job end register (a valid bit and a 10-bit flow). With the same script and settings, synthesis reports an area of 18,440.2 against release 2.0's 18,276.3 (0.9% more, in the synthesis report's own measure). Its cost in sign-off cell area and power, against the 288.9 um2 and 0.41 mW left under the release's goals, is given with the layout in run place_05. The jobs to add are taken from P3's next-pair decision, which already ends in P1's valid flop, and the job end is registered before it reaches the macros, so no path gets longer than P3's. At placement, in ``func`` at SS with the flow's wire estimates (``make v21-place-timing``, run place_05), the worst S1 end reads -23.1 ps against +40.6 ps on release 2.0's placement, the commit register's -15.8 ps against -11.7 ps and P1's -56.9 ps against -72.1 ps, while the queue's own ends keep +121.5 ps. The flow's repairs close all of them.

Aging and eviction
~~~~~~~~~~~~~~~~~~

The aging scanner steps a row address through all 256 rows. Each bank reads that row in a cycle when no probe or queue drain uses it. The bank slice compares the row's stamp with ``NOW`` and ``AGE_LIMIT`` and holds one pending eviction, with the row's flow, generation and handle. Pending evictions enter S1 when ingress has no word, read their flow's context, and at decide clear the row's bit, free the handle and, where the row's generation is current, decrement the flow's parked count. A bank slice cancels its pending eviction when decide sets or clears that row's occupancy bit, so an eviction never frees a segment that was released, or one parked after the scan.

Reset and BIST
~~~~~~~~~~~~~~

A core reset clears the occupancy map, the queues and the counters, then a 256-cycle sweep writes every flow context closed. ``tre_reset_sync`` asserts asynchronously, and its output gates ``in_ready``, ``out_valid`` and ``free_valid`` directly, so no port transfers at the first edge after ``rst_n`` falls. ``in_ready`` stays low until the sweep ends.

A BIST start lowers ``in_ready`` and waits until the pipeline, the write queues and the search jobs are empty. The aging scanner then runs one pass in flush mode, in which every valid row is stale, so every parked handle leaves on the free stream. When the occupancy map and the output queues are empty, the BIST controller takes every macro and runs March C-. Its end, or an abort by a TAP reset, a core reset or ``MBIST_CTRL``, clears the occupancy map and the queues and runs the same sweep as a core reset before ``in_ready`` rises again. Unlike a core reset, it keeps the counters, the configuration registers and the BIST status, so the result can be read through the TAP. The controller acts only on rising edges of the synchronized start and abort levels, and its edge detectors load the current level while the core is in reset, so no level left in the TAP can start a run.

Micro-architecture
------------------

This section records the choices made in the RTL that the sections above leave open. The figures in it are those of the RTL and are checked by its assertions.

Stages and queues
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - structure
     - entries
     - notes
   * - ingress queue
     - 4
     - ``in_ready`` is a register, high while the queue will have a free slot at the next edge
   * - S1, S2
     - 1 each
     - S1 holds its operation, S2 always moves on
   * - decide queue
     - 3
     - head at entry 0, read by decide
   * - commit register
     - 1
     - decide's commit with the jobs that it adds, broadcast in the next cycle
   * - job end
     - 1
     - the flow of a job that ended at P3, applied to the write queue with the commit register
   * - flow-context write queue
     - 4 a macro
     - one slot a flow, merged on write, filled from the commit register. At most ``HOLD_LIMIT`` = 2 slots of a macro are held
   * - occupancy mark
     - 1
     - decide's set or clear of an occupancy bit, with a park's row word, applied in the next cycle
   * - table write queue
     - 4 a bank
     - one slot a row, merged on write, filled from the occupancy mark
   * - search job queue
     - 8
     - decide pushes only while two slots are free
   * - P1, P2, P3
     - 1 each
     - never stall
   * - egress and free queues
     - 4 each
     - decide needs a free slot in both. A push is registered first and counts as an entry, and the port is driven from a register that copies the head slot. Whether the next push would find the queue full is kept in a flag register, and the port's valid has a flop of its own

S1 sends an operation on, and reads its context, only while the decide queue and S2 together hold at most two operations. A third entry is what lets S1 issue in the cycle that decide empties the head, since whether decide commits is known too late in the cycle to reach the macro's enable. S1 also holds an operation that needs a context on the count of that macro's write queue (see *Cost of a descriptor*). Decide, and a probe hit at P3 of a flow without a held slot, commit to a macro whose queue counts four entries only after one drains.

Decide's commit reaches the rest of the slice through the commit register, one cycle later, because its flow compares and the clock gates of the copies cannot follow decide in the same cycle. In that next cycle the register is written into the flow-context write queue and overwrites every copy of the same flow (in S1, S2, the decide queue, the search job queue and P1 to P3), including a copy that moves between stages on that edge. Until then the register is the newest value of its flow, so the three readers that act on a copy in the cycle itself look through it: decide takes it in front of the decide queue's head, P3 in front of its copy, and P2 in front of the generation that it sends to the banks. A copy therefore never differs from the queue or the macro by more than the commit in the register.

The three readers compare no flows in that cycle. Whether the register will hold a reader's flow is found one cycle earlier and kept in a flag: the flow of each commit that can be made (the probe hit or the head of the decide queue) is compared early with the flow that the reader will hold next, and the commit that is made picks the result at the end of the cycle. For the head this also covers the entry that moves up or arrives from S2 when decide pops. An assertion checks each flag against the compare that it replaces.

When S1 takes an operation it searches the commit register and then the write queue of the flow's macro. On a hit the context is copied and the macro is not read. The later stages are not searched, since the commit register refreshes them.

Both write queues hold at most one entry for a row. A write to a row already queued overwrites that slot, and a write that meets the drain of its own slot keeps the slot queued. Because no row is queued twice, a read that finds its row in the queue needs no age compare. In the flow-context queue the lowest valid slot that is not held drains in any cycle in which its macro is not read, and in the table queue the lowest valid slot. A held slot stays queued through merges, and leaves the queue only after the ends of its jobs have brought its count to zero.

Bank hash
~~~~~~~~~

The bank of bucket ``b`` is found in two halves without a divider. In S1 each 3-bit chunk of ``b`` (eight chunks, the last one padded) indexes a constant table of ``(value * 8^chunk) mod TABLE_BANKS``, and the eight residues are summed in a tree (at most 72). In S2 a constant table of 128 entries gives ``(sum + flow[2:0]) mod TABLE_BANKS``. Both tables are built at elaboration for the chosen ``TABLE_BANKS``. The same two halves run on the bucket of ``seq + length``. The simulation compares the result with the ``%`` operator on 200,000 buckets, including the first and last 4,096, for every bank count from 6 to 10.

The probe unit never hashes a bank again. It steps from a known bank to the banks of the next three buckets with the wrap rule: ``bank + k`` less ``TABLE_BANKS`` if needed, or ``(b + k - 2^22) + flow[2:0]`` less ``TABLE_BANKS`` if the bucket wraps. Below bucket 0 lies bucket ``2^22 - 1``, whose residue is a constant.

Search jobs and the probe loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job names a flow, a first bucket, that bucket's bank, and the number of buckets after it. Each pass through P1, P2 and P3 reads one pair of neighboring buckets. A pair carries the rest of its job with it, so the pass that ends at P3 also forms the job's next pair, which enters P1 on the next edge. Every stage keeps a copy of the flow's context, refreshed by the commit broadcast, and P3 also keeps the generation that P2 matched with. A hit whose generation no longer equals the flow's, or whose flow is closed, is taken as a miss.

P3 forms the next pair as the table gives. ``x`` is the bucket of the hit taken (the low one if both hit), and ``d`` is ``(seq[9:0] + length) >> 10`` of the hit, the number of buckets from ``x`` to the hit's end.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - outcome at P3
     - next pair
     - buckets after it
   * - release
     - ``x + 1``, ``x + 2``
     - ``d - 2``, none if ``d`` is 0, the job ends with the flow's last parked row
   * - duplicate in the low bucket
     - ``x + 1``, ``x + 2``
     - one less than before
   * - duplicate in the high bucket, miss, or a hit that is not yet due
     - the next two buckets of the job
     - two less than before, the job ends when none are left
   * - hit that finds no room in the egress, free or context queues
     - the same pair again
     - unchanged

A release needs no search of its own bucket, because a flow has one row for each bucket and the release has just cleared it. A release covers the job's remaining buckets, since they end no later than the bucket of the new E. A duplicate changes no E, so only the neighbour that its pair left unread is searched again.

Decide commits either a probe hit or the head of the decide queue, never both, so a new job from an ingress release can meet only a pair that missed. The new job's first pair always takes P1 on the next edge, and a pair that missed, or found no room, in the same cycle goes back to the front of the job queue as a job of its own. Otherwise P1 takes the loop's pair first and then the queue head.

An ingress release of ``(seq, length)`` searches buckets ``b(seq)`` to ``b(seq + length)``. Where the end lies two or more buckets past ``b(seq)``, the release makes two jobs. The first reads the end bucket and the one before it, where the successor of the segment starts. The second, queued, reads the buckets from ``b(seq)`` up to the one before those. So the first chained release follows its gap filler after exactly three cycles for any length.

A chain releases a segment every three cycles while each chained segment ends in the next bucket or the one after (``seq[9:0] + length`` below 3,072, which holds for every length up to 2,049). A longer segment continues its chain through its job's later pairs, three cycles a pair.

Table bank slice
~~~~~~~~~~~~~~~~

A bank's macro serves, in this order of priority, a probe pair from P1, a write queue drain, and an aging read. P2 matches the row against flow, bucket, generation and occupancy, taking the queued copy of the row where there is one. The hit bits and the row fields return on two OR buses, one for the low bucket and one for the high bucket, each driven only by the bank that P1 chose for it. The spine registers for P3 which rows decide cleared in the pair's P2 cycle, and P3 drops a hit on such a row. The row compares are made for a probe commit and for an eviction alike, and the commit picks one at the end of the cycle. P3 selects the row word by its registered low hit alone, before it checks the flow's generation, since nothing commits when that check fails.

A bank at the end of a wing is about 180 um from decide, so decide's sets and clears of occupancy bits reach the banks through the occupancy mark, one cycle later, with the row word of a park, which enters the write queue at the same edge. Every read of the map and of the queue looks through the mark in flight: P2's occupancy bit and queued row, and the occupancy bit that a park needs. That bit is read in S2 for the row that the operation would park in, and each decide queue entry keeps it current from the marks, so decide finds it in a register. The map and the queue therefore read as if decide had written them at once. A queued park that will take a new slot counts as an entry when decide checks for room.

P2 compares no row number, because a compare in front of the row select would hold up the key match, and the row that the mark names comes from the spine. A bank looks up its write queue in the cycle of the read, against the slots as they will stand after that edge, and keeps the result in flops (one for each slot and one for the whole queue). The mark that arrives during P2 is decide's commit of the P1 cycle, so the spine compares its candidates (the probe hit's bank and row, and those of the decide queue's head) with both rows of the pair in P1, and the commit picks one at the end of the cycle. The banks receive one bit for each bucket (``mark_on_lo``, ``mark_on_hi``). The park in flight is matched against the key on its own, and that bit picks one of the two match results. Only an aging read still compares the mark's row with the row it read, since its result goes no further than the bank's pending eviction. Assertions check every flag against the compare that it replaces.

The search job queue writes both free slots next to it, the one before the head and the one at the tail, in every cycle, since whether decide pushes a job is known too late. The count alone says whether they were filled.

Decide timing
~~~~~~~~~~~~~

Decide's classification settles late in its cycle and drives the commit register, the occupancy mark, the output queues, the counters and the probe loop, so every input that it can take from a register is prepared a cycle ahead. The end of a segment (``seq + length``) is computed in S1 and travels with the operation, so decide forms ``seq - E`` and ``end - E`` side by side. The trim and the trimmed length are formed for every operation, and the class only selects them. The event counters take decide's events from a register and count them a cycle later. A read of a counter adds its pending event, and a write clears both, so a read still returns the count of every commit before it.

Reset
~~~~~

The synchronized core reset is read all along the strip and arrives too late for the reset logic behind it. Each unit therefore takes it through a flop of its own in the top level, and each bank slice through one of its own. The logic leaves reset one cycle after ``tre_reset_sync`` releases the port gates. In that cycle the flops behind ``in_ready``, ``out_valid`` and ``free_valid`` still hold their reset values, so no port transfers. ``in_ready`` therefore rises one cycle later after a reset, still within the interface's bound.

Aging and eviction
~~~~~~~~~~~~~~~~~~

A bank reads the aging row only when its write queue is empty, its pending eviction is idle and the previous aging read has been checked, so a bank takes at least two cycles a row and a full pass at least 512 cycles. The read is checked one cycle later against occupancy, ``NOW`` and ``AGE_LIMIT``. The count behind ``NOW`` has a 17th bit, which the register does not show and the row keeps in bit 126, and the age is taken over 17 bits. The bank does not subtract: the configuration unit derives from its registers the range of stamps that are due, ``NOW`` + 1 to ``NOW`` - ``AGE_LIMIT`` around the 17-bit circle, and the bank compares the stamp with both ends, so only a compare follows the macro data. A row is therefore stale from the tick that its age reaches ``AGE_LIMIT`` until 2^17 ticks after its stamp, however close ``AGE_LIMIT`` lies to 2^16, and a pass that comes after the 16-bit age has wrapped still finds it. A mark of that row in the check cycle, which comes from a commit in the read cycle, discards the check, since the macro data may be stale. A commit in the check cycle arrives as a mark of the pending row in the next cycle and clears the live bit below.

A stale row becomes the bank's pending eviction, with its flow, generation and handle. It waits until ingress has no word, and the lowest-numbered waiting bank is sent into S1. From then on the bank keeps the eviction and a live bit. A mark of its row clears the live bit, and the bit that decide reads looks through the mark in flight. Decide frees the handle only if the bit is still set when the eviction reaches it. Either way decide retires the eviction, which reaches the bank a cycle later, and only then may the bank scan again, so a bank never holds two evictions.

With the ingress idle and the free stream ready, the aging of one row works out as follows. With no other row stale, every bank reads each row once every 512 cycles. In the worst phase a bank checked the row one cycle before the tick at which its age reaches ``AGE_LIMIT``, so it reads the row again 510 cycles after that tick and checks it in cycle 511. S1 takes the eviction in cycle 512, S2 and decide follow, the free queue raises ``free_valid`` from its own flop in cycle 517, and the notice leaves at the 518th edge after the tick. A bank that holds an eviction reads its next row 7 cycles after the stale read instead of 2, since the eviction is taken, passes S1, S2 and decide, and its retirement reaches the bank before it reads again. The row address waits for that bank, so the eviction keeps the scan of every bank back by 5 cycles. Evictions found in one row step enter S1 one a cycle, lowest bank first, so each keeps those behind it back by a cycle more. An eviction's commit writes its flow's context, and where queued writes fill a flow-context queue, S1 holds while that port writes, at most one cycle for each eviction's write. Over k evictions made ahead of a row these delays add at most 5 cycles for each row step that holds any, 1 for each eviction behind another in its step and 1 for each write, which is at most 6k cycles. A row's handle therefore leaves within 518 + 6k cycles of the tick. A whole table that falls due in one tick, 1,536 rows with 6 banks and 2,560 with 10, is evicted within 518 + 6 x 1,535 = 9,728 cycles and 518 + 6 x 2,559 = 15,872 cycles. A row stays due until 2^17 ticks after its stamp, longer than either, so no stale row is passed over.

BIST drain
~~~~~~~~~~

The sequencer steps through five states: sweep, idle, drain, flush and grant. A request lowers ``in_ready`` at once. The drain ends when ingress, the pipeline, the jobs, the probe stages and every write queue are empty. The flush runs one aging pass with every valid row stale and ends when the pass is done, every eviction is retired, and the egress and free queues are empty. The last read of row 255 is checked a cycle after the pass steps past it, so the flush mode and its busy flag stay up for that cycle, and a bank that finds the row valid then holds its eviction before the sequencer looks for an idle scanner. The macros are then granted to the BIST controller. A request that ends before the grant still lets the flush finish, so no parked handle is lost, and then goes straight to the sweep. The end of a run goes to the sweep too. At the grant the occupancy map and every queue are already empty, so the sweep is the only clearing step. Counters and configuration registers keep their values across a run.

Floorplan
---------

The outline comes from the synthesized netlist's area at a starting utilization of 52%, counting standard cells and macros, in a 4:1 strip. Each side is then rounded up to a multiple of 100 um, the period of the bump pattern, so that all eight slices see the bumps alike. With six table banks the netlist holds 8,065 um2 of cells and the macros 11,236 um2 (six of 16.72 by 84 um and four of 16.72 by 42 um). At 52% that asks for 37,000 um2, or 385 by 96 um at 4:1, which rounds to a die of 400 by 100 um. The core sits 1.08 um inside it (four rows' worth of margin), and placement then fills it to 51.8%.

.. figure:: layout_placed.png
   :width: 100%

   The placed strip of run place_04, drawn by ``flow/picture.py`` from its DEF.

::

   north: clk, rst_n, in_* over the spine
   +----+--------------------+----+------------------+----+--------------------+
   |TAP | ch B0 B1 ch B2 ch  | C1 |      spine       | C3 | ch B3 ch B4 B5 ch  |
   |    |                    | C0 | ingress, decide, | C2 |                    |
   |    |                    |    | probe, queues    |    |                    |
   +----+--------------------+----+------------------+----+--------------------+
   west: test ports        south: out_*, free_* over the spine

The table banks stand upright (16.72 by 84 um) in two wings of three, a back-to-back pair and a single bank each, with their pin edges facing channels 21.3 um wide. The platform keeps a 2 um row halo beside each macro, so every channel keeps rows of 17 um, which get taps, and each bank slice's registers are held by a region in the half channel in front of its pins, where there is room for hold buffers on every macro input. The flow-context macros stand in two stacks of two at the sides of the spine with their pins facing it. The spine holds the pipeline, with ingress under the north pins and the output queues over the south pins, and the test clock mux in a small box at its centre. The TAP and its synchronizers take a narrow column at the west end, beside the test ports.

Signals route on M1 to M7. Address and key buses run along the strip and the OR buses come back on M4 to M7 over the macros, whose obstructions stop at M4. M8 and M9 carry power from the bumps. All of this is placed by scripts that find the macros by master name and derive every position from the outline (``flow/strip_plan.tcl`` and the hooks it serves).

Timing budgets
--------------

The probe loop's three stages each get one 1.25 ns cycle, less 30 ps of setup uncertainty and a 5% derate on cells and wires (10% on the macros, whose view is typical only). Its longest wires run from the spine's centre to the far bank of a wing, about 150 um, once in P1 (address out) and once in P2 (hit back).

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - stage
     - content
     - estimate at SS
   * - P1
     - spine register, 150 um of address wire, row select and BIST multiplexer, macro setup of 50 ps
     - about 450 ps
   * - P2
     - macro clock-to-output of 218 ps plus 10%, key match in the bank slice, 150 um of OR bus, hit select
     - about 900 ps
   * - P3 (decide)
     - hit select, classification against the carried E, trim, next E, next pair's rows, commit register
     - about 1,100 ps

Port budgets are the specification's: 500 ps from the parser on ``in_*`` in both directions, 560 ps to the core on ``out_*`` and 680 ps to the buffer manager on ``free_*``, each counted from the mean clock arrival at the port registers. Test ports get half the period of their clock.

Scan chains
-----------

The design holds 12,335 scan cells in 16 chains of 769 to 774, one lockup latch where chain 0 passes from the TAP into the core domain, and the two reset synchronizers' four flops outside the chains. A load or unload takes as many shift cycles as the longest chain, 7.7 us at 100 MHz. Chains are stitched by location after the first global placement, each running out from the west edge along a band of the strip and back. Once the clock tree is built, each chain is reordered in stretches of 32 cells so that the cells of one clock leaf follow each other, which takes the skew between leaves off most hops and with it most of their hold buffers (run hold_02). The longest hop between neighboring cells of the full6 layout is 57.4 um against the 60 um limit.

RTL freeze
----------

The RTL is frozen at commit f6bdd2c, the last change that a report called for (the P2 row compares, from the placed timing of run place_04). The first whole sign-off and the runs after it called for constraint, testbench and layout changes only. From here on an RTL change needs a reason from a report, a review or a failing test. One has come since: the scan capture run on the routed netlist of route_05 unloaded unknowns from the wrappers' BIST fail flops (5 of 49,340 cells in 4 patterns), since the BIST compare read the macro's output and not the test-mode bypass. The compare now reads through the bypass (commit 395a491), which changes nothing outside test mode. The RTL assertions also wait for their domain's first reset, in code that synthesis does not read. The outline that 52% utilization sets is a die of 400 by 100 um and a core from (1.08, 1.08) to (398.92, 98.92) um, or 397.84 by 97.84 um, from 8,065 um2 of synthesized cells and 11,236 um2 of macros.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST inactive
     - ``clk`` 1.25 ns, ``tck`` 20 ns, asynchronous
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST active
     - ``clk`` 1.25 ns, ``tck`` 20 ns, asynchronous
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` 10 ns and ``tck`` 10 ns from one tester source, timed together
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` free with an input delay
     - ``scan_clk`` 10 ns and ``tck`` 10 ns from one tester source, timed together

The test clock mux (``tre_clock_mux``, built from kit cells) sits at the root of the core tree near the centre of the strip and selects ``scan_clk`` when ``test_mode`` is high, as in *Scan-path DFT of a radar chip*, section 3.1. The TAP keeps ``tck`` in every mode and runs at the shift rate in the test modes, since a chain that crosses domains must see one edge in each for every shift. Every functional flip-flop of the core has a synchronous reset from its domain's ``tre_reset_sync``, because ASAP7 has no scan flop with an asynchronous reset. From release 1.1 the TAP's controller, instruction and MBIST_CTRL flops clear asynchronously from the synchronizer on ``tck``, and each of them scans through a multiplexer of its own in front of a flop with set and reset pins. The two reset synchronizers are the only non-scan flops, and in test mode their outputs follow the reset pins. ``trst_n`` is asynchronous, as 1149.1 requires, and has no port budget.

Signals cross between ``tck`` and the core clock only through ``tre_sync``: the BIST start, abort and TAP-reset levels into the core, and the BIST ``done`` bit into the TAP. Start and abort then go on as a pair (see Memory BIST). The pass and fail bits are read in the TAP only while the synchronized ``done`` is 1, when they are stable, since they change only with ``done``. These paths and the reset inputs are bounded by a maximum delay of one core period, with no hold check. The release of the TAP's reset into the gate in front of ``tdo`` is not timed, since it comes after ``tck`` was low with the reset high, which left 0 in the latch, so it never moves ``tdo``. The layout's constraints, which leave ``test_mode`` free, also cut the path from ``trst_n`` through the test-mode bypass of that reset to ``tdo``, as they cut the resets' paths to ``scan_clk``.

Test
----

Every flop but the reset synchronizers is a scan flop (SDFHx1, whose output is inverted). Clock gates are ICGx1 behind ``tre_clock_gate`` with the test enable on ``scan_en``. There are 16 chains, ordered by placement after a first global placement and balanced to within 3%. Each starts and ends on the west edge, so it runs out along the strip and back. No hop between consecutive scan cells, or between a port and its cell, is over 60 um. The TAP's flops open chain 0, and a DLLx1 lockup latch clocked by ``tck`` follows them where the chain passes into the core domain.

Around each SRAM the macro inputs come straight from pipeline registers through the BIST multiplexer, since an extra register there would add a cycle to the probe loop. The wrapper taps every macro input pin net into observe flops, scan flops that only capture, so the logic in front of the macro ends in observable flops. In test mode ``rd_out`` is replaced by those observe flops' data bits, so the logic behind the macro is controlled from the chains. This follows the observe and control points of *Design for testability of shadow logic around embedded memories in SoC*, section 1.2.

Memory BIST and TAP
-------------------

Memory BIST
~~~~~~~~~~~

``tre_mbist`` owns every macro while a run is in progress and drives one BIST port that all wrappers share. The port leaves from flops, because it fans out to twelve macros along the whole strip and must have the full core cycle for its wires. Each wrapper selects the BIST port onto its macro pins when ``bist_active`` is high, widens ``bist_wbit`` to every data bit, and compares its own read data. The compare fails when any bit of ``rd_out`` differs from ``bist_ebit`` in a cycle where ``bist_check`` is high, and the fail bit then stays set until ``bist_clear``. A core reset leaves it, and ``pass`` too, so that it never changes while the TAP may capture it (see TAP). The controller reads the twelve fail bits straight from the wrappers as ``fail_status``.

A run goes through these steps:

1. A rise of the synchronized ``start`` level raises ``request`` and clears ``done`` and ``pass``. It also pulses ``bist_clear``, which clears the fail bits in the wrappers.
2. The core drains as described above and answers with ``grant``. The controller sets ``active`` and starts the sequence on the next cycle.
3. March C- runs one operation a cycle on all macros at once, with the same address on every macro.
4. The compare of the last read reaches the fail bits one cycle after the macros take that read. One cycle later the controller drops ``request`` and ``active``, pulses ``finished``, sets ``done``, and sets ``pass`` when no fail bit is set.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 20 30

   * - element
     - addresses
     - operations
     - data written
     - data expected
   * - 0
     - 0 to 255
     - w
     - 0
     -
   * - 1
     - 0 to 255
     - r, w
     - 1
     - 0
   * - 2
     - 0 to 255
     - r, w
     - 0
     - 1
   * - 3
     - 255 to 0
     - r, w
     - 1
     - 0
   * - 4
     - 255 to 0
     - r, w
     - 0
     - 1
   * - 5
     - 0 to 255
     - r
     -
     - 0

This gives 2,560 operations, of which 1,280 are compared reads. A read issued in cycle n shows its data in cycle n + 1, and ``bist_check`` and ``bist_ebit`` are high in that cycle, so a compare never meets a later write to the same row. From the cycle that ``active`` rises to the ``finished`` pulse takes 2,563 core cycles, or 3.2 us at 800 MHz, which is about 160 TCK cycles at 50 MHz. The drain before ``grant`` comes on top of that.

An abort is a rise of the ``abort`` level or of ``tap_reset``. While ``request`` is high it stops the sequence at once, drops ``request`` and ``active``, and pulses ``finished`` with ``done`` left clear. At other times it does nothing, and a rise of ``start`` in the same cycle is not taken. A second rise of ``start`` while a request is open is ignored.

The controller sees its three levels only through the two-flop synchronizers of the top, which the core reset clears. ``start`` and ``abort`` leave one TAP register on one ``tck`` edge, but each synchronizer may take a change a cycle later than the other, and their paths are each bounded by one core period, so both bits of one write can come out up to two cycles apart. The controller therefore takes them as a pair (``command``), which moves on only when three successive samples of both agree. A write of 11 from 00 then reaches the edge detectors as a rise of both in one cycle, which does nothing, whatever the phase of ``tck``. The pair and the flops in front of it are cleared by the core reset too, so a level that is already high in the TAP reaches the edge detectors as a rise five cycles after the reset ends. The edge detectors take no edge in the first seven cycles after the core reset ends, and their last-level flops load the level in every cycle, so such a level never starts or aborts a run.

TAP controller
~~~~~~~~~~~~~~

``tre_tap`` is a standard 1149.1 state machine on ``tck``. Its instructions and registers are listed in *tre_slice interface*. BYPASS, MBIST_CTRL and MBIST_STATUS share one 16-bit shift register. Each register shifts ``tdi`` in at its own length and out of bit 0, so ``tdo`` always comes from the same bit. ``tdo`` changes on the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. It comes through a kit latch that is open while ``tck`` is low, not from a falling-edge flop, because such a flop would sample ``scan_en`` half a shift cycle after the tester changes it. The latch holds its output while ``tck`` is high, so a gate behind it clears ``tdo`` while the TAP's reset is asserted, with ``tck`` stopped high too.

Entering Test-Logic-Reset selects BYPASS and clears MBIST_CTRL in the same TCK cycle. ``tap_reset`` comes from a flop that is set on that same edge, because it crosses into the core clock and must not glitch.

``trst_n`` reaches the TAP through ``u_reset_sync_tck``, which asserts its output at once and releases it on ``tck``. In release 1.1 that output clears the controller, the instruction, MBIST_CTRL and ``tap_reset``'s flop asynchronously, so the TAP is in Test-Logic-Reset as soon as ``trst_n`` falls, with ``tck`` stopped too, and stays there for two rising edges after ``trst_n`` rises. A tester holds ``tms`` high for at least two cycles after releasing ``trst_n``, since those edges are not seen by the state machine. Release 1.0 reset these flops synchronously, at the first rising edge of ``tck`` with ``trst_n`` low.

MBIST_STATUS captures the status only when the synchronized ``done`` is set and all zeros otherwise. ``done`` is set in the same core cycle as ``pass`` and one cycle after the last fail bit can change, and the synchronizer adds at least one TCK cycle, so every captured bit is stable. A core reset clears ``done`` alone, and the synchronized ``done`` still reads 1 for up to two TCK edges, so a capture in that time reads the run's whole status and a later one all zeros. A new run clears ``done`` within three TCK cycles of the Update-DR that starts it. The shortest path from that Update-DR to a Capture-DR of MBIST_STATUS passes through an instruction scan and takes 11 TCK cycles, so a capture cannot meet the old ``done``.

Limits of the generation number
-------------------------------

The generation is 16 bits wide, so a row parked by one connection could match again after its flow has been opened 65,536 more times while the row stays parked. A flow can be opened at most once every 2 cycles (each open needs its own SYN descriptor), so aging must evict every row within 2^17 cycles of such a storm of reopens. With the reset settings a row lives about 4 million cycles, which is safe only because a real connection needs a handshake round trip between opens. The slice does not guard against a parser that reopens one flow faster than that.

Models
------

Two Murphi models check the protocol and the pipeline before the RTL, and ``make model`` runs them (they are not part of CI). *Murphi models* describes each model, what it leaves out and the traces of the counterexamples that the old probe rule, a table without generations and four rejected rules of the flow-context queue produce. Decisions that the models fixed and the RTL follows:

- A bucket pair can hit twice. The lower hit is handled first and the other bucket is read again.
- The search job queue never overflows, and an assertion in the RTL checks it.
- A hit is dropped if its row is set or cleared between P2 and decide.
- A park waits while the bank's write queue is full.
- The parser never sends a SYN for a flow while an older descriptor of that flow is still in the slice.
- The commit register and the job end reach the flow-context queue at the same edge. The end takes one off its flow's job count first, the commit's jobs are added to what remains, and the hold limit is compared with the held slots after the end.
- A hit whose job goes on raises a job count of zero to one and adds nothing to a higher count. Adding a job for it leaves a count that no job end removes, which the model shows in a chain of one flow.
- A write-through and a merge into the same slot at one edge leave the slot dirty. Marking it clean loses the merged context when the slot leaves without a write.
- S1 holds on the count only while a slot that is not held is dirty. Counting held slots lets S1 wait in a cycle in which the port writes nothing, which the model shows with one held, written-through slot and a commit in the commit register.
- A P3 hit of a flow with a held slot commits on a full queue and merges. With this exception the hold limit is not what keeps the loop draining at the model's size: the run with ``HOLD_LIMIT`` equal to the queue size deadlocks only when the exception is taken out too. The limit stays for flows whose count loses its hold early.

The pipeline model checks the held writes at a cut-down size, with a 2-slot queue, ``HOLD_LIMIT`` 1 and S1 busy from 2 entries. The ``held`` runs put three flows on one macro, each with one parked segment and its gap filler, and ``make model`` takes about three minutes on one CPU. A release makes one job in the model, so a commit adds at most one job, and the RTL's count of two for a release that makes two jobs and its saturation at three are not reached. Segments that cross two bucket boundaries are checked only by the scripted runs of one flow, which keep the 4-slot queue.

The model leaves two points open. The one-cycle delay before a clean slot leaves is never needed at the model's size, since no hit that commits on the room exception finds its slot leaving, and a slot that did leave would free the entry that the commit takes. And with the room exception no hit goes round the loop again in any run, and the chains of the ``held`` run release every 3 cycles, but the runs never hold two slots at once, so a hit of a flow without a held slot never meets a full queue there. Whether such a hit can be held off on repeated passes at four slots is left to the testbench, which measures the longest gap of a chain while other flows of its macro send at full rate.
