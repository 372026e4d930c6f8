tre_slice integration notes
===========================

The stream processor places eight copies of ``tre_slice`` side by side, one for each pair of 100G ports. Each copy is a hardened block of 400 by 100 um with the parser to its north and the stream processor core to its south. This page gives what chip integration needs beyond *tre_slice interface*. Release 2.4, the present hand-off, is release 2.2's layout (held flow-context writes, five faults of release 2.1 mended) with an ECO that resizes cells and pads hold against crosstalk, and keeps release 1.1's pins and outline (``make v24-lef-match``, run full16). Its clock insertion delays and port budget origins are generated from its own timing models and included as written, with the command that made them. The tables of releases 2.0, 2.1 and 2.2 stay in the repository beside them (``integration_figures_2.0.inc``, ``integration_figures_2.1.inc``, ``integration_figures_2.2.inc``). Every other figure that depends on a layout names the release and run it was measured on, and the corner. Release 1.1 is an ECO on release 1.0's layout that changes only the TAP's reset (run eco_01), so a figure of release 1.0 holds for release 1.1 too.

Views
-----

``make views RELEASE=2.0`` writes release 2.0's hand-off into ``build/v2/views``: the views of its layout, the production pattern set as STIL and the test description that names it. ``RELEASE=2.1`` and ``RELEASE=2.2`` write release 2.1's and 2.2's into ``build/v21/views`` and ``build/v22/views``, and without ``RELEASE`` the same target writes release 2.4's into ``build/v24/views``. ``make views-1.0`` writes release 1.0's views into ``build/views``, and ``make views-check`` holds the LEF and the timing models against the layout (see *tre_slice checks of our own*). None of the views is committed, since each is rebuilt from the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``tre_slice.gds``
     - the layout, cells merged
   * - ``tre_slice.lef``
     - abstract with the pins and an obstruction of the whole die on M1 to M9
   * - ``tre_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF for the functional mode
   * - ``tre_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics for each corner
   * - ``tre_slice.v``
     - the routed netlist, with the scan chains stitched
   * - ``tre_slice_func.sdc``, ``_bist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode as the timer read them on the routed block, with the port budgets' reference registers resolved
   * - ``tre_slice_test.json``
     - the test description: chains, their cells in shift order, lockups and inversion, the TAP instructions, and the pattern set's file, pattern count and tester time
   * - ``tre_slice.stil``
     - the production scan patterns in STIL (IEEE 1450), from release 1.2 on

Each corner is written in a session of its own, so that no arc of one corner's model can take its figures from another corner. The models are written from the functional constraints without the port drivers, because a driver on ``clk`` would be counted into every arc. Their setup and hold arcs carry the block's own on-chip variation (5% on cells and wires, 10% on the macros), since the top does not derate a constraint. The clock-to-output arcs are plain delays, which the top derates with its own factors. An output pin's capacitance in the model is the block's own wire from the output buffer to the pin (up to 15.5 fF, on ``out_data[39]`` in release 1.0, run full6), which the top adds to its load.

The kit's extraction rules describe one corner only, so the three SPEF files come from the same extraction and are equal. In release 1.0 (run full6) every one of the 69,437 nets has the same total capacitance in all three, and the summed resistance differs on three nets by less than 0.005%, where the extraction numbered their internal nodes in another order. The corners differ in the cell libraries alone. The SRAM macros have a typical view only, which every corner uses, so their figures at SS and FF are estimates.

The views' SPEF comes from the router's extraction, which is not the one that sign-off runs. On release 1.0's trial layout route_05 it gives 8% more capacitance in total than sign-off's extraction in run full4 (16% more on the median net) and about a third more resistance on the median net, so the models and the figures below are somewhat pessimistic against sign-off's timing. On release 2.4's layout (run full16) ``make views-check`` found every figure of the three models within 1.26 ps (SS), 0.58 ps (TT) and 0.42 ps (FF) of the block's own timing from the same SPEF.

The mode constraints are the ones that sign-off reads, drivers included. Release 2.2's void the timing from a rising edge of ``tck`` to ``tdo``: ``tdo`` leaves a latch that opens on the falling edge, and the only such path is the release of the TAP's reset into the gate that clears ``tdo``, which comes when the latch already holds 0. ``shift`` and ``capture`` hold both resets high by case analysis and time ``tck`` at 100 MHz with ``scan_clk``.

Clock insertion delay
---------------------

``clk`` enters at the centre of the north edge and reaches the test clock mux in the middle of the strip, where the core tree starts. ``scan_clk`` enters on the west edge and travels to the same mux, and ``tck`` drives the TAP column at the west end. Every figure below counts from an ideal edge at the slice's pin, since the models and the block's own timing are both read without the port drivers, and no figure mixes two corners.

.. include:: integration_figures_2.4.inc
   :start-after: .. clock-insertion-start
   :end-before: .. clock-insertion-end

The top must balance its own flops that talk to the slice against the mean register arrival of ``clk`` at each corner, so that the parser, core and buffer manager flops see their edge that long after the edge at the slice's ``clk`` pin. Any difference comes straight off the port budgets below, or adds to them. Every copy of the slice has the same latency, so the eight copies balance among themselves. The top's timer sees the same latency through the model's clock tree arcs, which carry the block's derates and so span a little more than the registers' own arrivals.

``scan_clk`` and ``tck`` come from one tester source in test, and the lockup latch on chain 0 covers the difference between their latencies, so the top only has to bring both to the slice's pins in phase. From release 2.0 on, each macro's clock is planned from its setup on both sides (run hold_04), so the macros are clocked earlier than the mean register and their own column is given apart.

Port budgets
------------

The specification's port budgets count from the mean clock arrival at the slice's registers. The constraints express each budget as an input or output delay against the register whose arrival lies nearest that mean. An input budget of 500 ps therefore means that the parser's data must reach the slice's pin at most 500 ps after the clock edge as it arrives at that register. An output budget of 560 ps means that the slice delivers its data 1,250 - 560 = 690 ps after that arrival, and the core has the remaining 560 ps to its own capture. The minimum delay is 0 in every case, so the slice holds any data that changes at its pin no earlier than that arrival.

With one corner loaded the nearest register differs from corner to corner, so the origin is given at each corner, and the hand-off constraints name the one found at SS. They also place a BUFx2 driver on every input, clocks included, so the origin that sign-off uses lies later than the mean arrival by that driver's delay (33 ps for ``clk`` at SS, measured on release 1.0's trial layout route_05).

.. include:: integration_figures_2.4.inc
   :start-after: .. port-budgets-start
   :end-before: .. port-budgets-end

``scan_in[0]`` counts from ``tck`` because chain 0 opens with the TAP's cells. In shift and capture the functional ports are timed against ``scan_clk`` at half its period, as a tester drives and strobes them.

Pins and layers
---------------

These are release 1.1's pins, which releases 2.0, 2.1, 2.2 and 2.4 keep exactly (``make v2-lef-match``, run full12, ``make v21-lef-match``, run full13, ``make v22-lef-match``, run full14, and ``make v24-lef-match``, run full16). Releases 2.1 and 2.2 place every signal port at its place in release 1.1's abstract in their floorplans. Signal pins are 24 by 84 nm, at the die edge. The supply pins are the M9 straps, which the bumps feed.

.. list-table::
   :header-rows: 1
   :widths: 12 10 46 32

   * - edge
     - layer
     - ports
     - span
   * - north
     - M5
     - ``clk``, ``rst_n``, ``in_valid``, ``in_data``, ``in_ready`` (100 pins)
     - x from 141.3 to 264.8 um, over the spine
   * - south
     - M5
     - ``out_valid``, ``out_data``, ``out_ready``, ``free_valid``, ``free_data``, ``free_ready`` (164 pins)
     - x from 144.3 to 261.7 um, over the spine
   * - west
     - M4
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (40 pins)
     - y from 5.5 to 96.2 um
   * - whole die
     - M9
     - ``VDD`` and ``VSS`` straps, 1.6 um wide, running the full height, each net every 6.4 um (``VDD`` from x = 5.28 um, ``VSS`` from x = 2.08 um)
     -

The abstract obstructs M1 to M9 over the whole die, so the top routes no signal across the slice.

Bumps and IR drop
-----------------

VDD and VSS come down from bumps at a 50 um pitch, alternating in both directions, each on a 16 um pad. Over the slice that is a grid of eight columns and two rows, with bump centres at x = 25, 75, ... 375 um and y = 25 and 75 um, VDD where the column and row numbers, counted from 0 at the south-west bump, add up to an even number. Each pad covers at least two M9 straps of its own net, and the M8 and M9 straps carry the current down to the block's own grid on M1, M2 and M5 to M7.

The specification's IR limit is 3% per rail at 1.25 times the larger of the reordering storm and BIST on all macros, with each 256x128 macro counted at 4 mW and each 256x64 at 2 mW. On release 2.4's layout (run full16) the block's own check found a worst static drop of 1.08% on VDD at 1.25 times the storm, with activity simulated on the routed netlist, and sign-off read 0.45% on its workload. The chip's own grid and bumps add their drop to the block's, so the top may spend about 1.92% of the supply, the limit less the block's worse figure, from its supply to the bump.

Resets
------

``rst_n`` and ``trst_n`` are asynchronous and each passes a reset synchronizer, so either can be asserted alone at any time. The core's flops have a synchronous reset, so ``clk`` must run while ``rst_n`` is low, and ``rst_n`` low across one rising edge of ``clk`` resets the core fully. The TAP's controller, instruction and BIST control flops clear asynchronously, so ``trst_n`` acts with ``tck`` stopped.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what it does alone
   * - ``rst_n``
     - resets the core domain: the pipeline, the queues, the occupancy map, the counters, the configuration registers, and the BIST controller and its status. ``in_ready``, ``out_valid`` and ``free_valid`` fall at once, so no port transfers from the first edge after ``rst_n`` falls. After release a 256-cycle sweep closes every flow, and ``in_ready`` rises one cycle after it. The TAP keeps its state.
   * - ``trst_n``
     - resets the TAP only. Alone, with ``tck`` running or stopped, ``trst_n`` low puts the TAP in Test-Logic-Reset at once, selects BYPASS, clears MBIST_CTRL and holds ``tdo`` low. The TAP stays in Test-Logic-Reset for two ``tck`` edges after ``trst_n`` rises. A BIST run in progress is aborted within a few core cycles, which clears the occupancy map and the queues and runs the sweep before ``in_ready`` rises again (262 cycles after the fall of ``trst_n`` in the testbench), but keeps the counters, the configuration and the BIST status. With no run in progress the core is untouched. Release 1.0 needed a ``tck`` edge for all of this.

In test mode both resets pass straight through their synchronizers, and the tester holds them inactive in shift and capture.

Test access
-----------

In service ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` are held low, as *tre_slice interface* states, and the TAP ports stay live, since memory BIST is run through them. How the tester drives the west-edge ports is described under Production test below and in ``tre_slice_test.json``.

Production test
---------------

The slice is tested by full scan and by memory BIST through the TAP. Both are described for the tester in ``tre_slice_test.json``, which ``make views`` writes from the chains as the routed layout wires them, and the scan patterns are in ``tre_slice.stil``, which the test description names with its pattern count, checksum and tester time. From release 1.3 the test description also gives the production test's steps with their tester times, its coverage with and without the BIST credit, what it leaves uncovered, and the port levels that the BIST step needs (``production_test`` and ``tap.bist.conditions``). The netlist simulations of scan shift, scan capture and BIST read their chains and TAP instructions from the test description, and the pattern replay reads the STIL file, so what is handed over is what they proved.

A part is tested in this order, with the tester times of release 2.4's pattern set (record atpg_06) at the 100 MHz shift clock and a 50 MHz ``tck``:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 14 34

   * - step
     - patterns
     - tester cycles
     - time
     - what it screens
   * - chain integrity
     - 2
     - 1,563
     - 15.6 us
     - every chain's shift path, the scan-enable tree, the lockup latch and the scan ports
   * - stuck-at scan patterns
     - 6,346
     - 4,937,965
     - 49.4 ms
     - the logic between the chains, and over the tester's shift the scan-enable pins of the scan cells (below)
   * - memory BIST through the TAP
     - 1 run
     - 249 TCK
     - 5.0 us
     - all ten SRAM macros and their pins, March C- (see Memory BIST)

The two scan steps are one STIL file and one tester run. The integrity patterns come first, each load overlaps the unload of the pattern before, and one last unload ends the set. The scan figures count 9 cycles of ``test_setup``, a 777-cycle load for each pattern, one capture cycle for each stuck-at pattern and the final unload. The BIST figure counts the whole TAP sequence of the table under Memory BIST, from the resets to the poll that reads done, 3,408 core cycles at 800 MHz after the start.

Coverage
~~~~~~~~

The faults are single stuck-at faults on every pin of every logic cell and macro and on the ports of the routed netlist, 529,852 in all and 335,638 after collapsing in release 2.4. Test coverage leaves out only the faults that no test can detect under the test constants: unused, tied, blocked by a tie, and proved redundant. Faults that only the unknown functional inputs or the unstrobed outputs hide stay in the denominator. The figures come from record atpg_06, collapsed, with release 2.2's of record atpg_05 in brackets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - test
     - test coverage
     - fault coverage
     - against the 98% bar
   * - scan test: chain integrity and the scan patterns, with the faults that the tester's shift shows
     - 97.04% (97.05%)
     - 86.36% (86.37%)
     - not met
   * - production test: the scan test and memory BIST, an estimate
     - 98.58% (98.47%)
     - 87.73% (87.63%)
     - met (judged here)

The 98% production bar is judged on the production test. Its memory BIST credit is an estimate, because it rests on the macros' simulation models, which are not characterized. From release 2.4 it also takes the faults of the cells that drive a macro input pin alone (hold and repair buffers), each forced and run through the BIST alone under both read models of the macros: 330 of 340 are detected (record atpg_06). The BIST credit holds only under the port conditions of Memory BIST below.

Scan
~~~~

In scan test ``scan_clk`` replaces ``clk`` at the test clock mux, and ``tck`` keeps clocking the TAP, whose flops open chain 0. The tester gives ``scan_clk`` and ``tck`` from one source, in phase, so that chain 0 sees one rising edge in both domains for every shift. The mux is a plain AND-OR, so ``test_mode`` must change only while ``clk`` and ``scan_clk`` are held low.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 44

   * - step
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``trst_n``
     - clocks
   * - enter
     - 0 to 1
     - 1
     - 1
     - 1
     - ``clk`` and ``scan_clk`` held low while ``test_mode`` rises
   * - shift
     - 1
     - 1
     - 1
     - 1
     - one pulse of ``scan_clk`` and ``tck`` together for each cell of the longest chain (777 in release 2.4), 10 ns period
   * - capture
     - 1
     - 0
     - 1
     - 1
     - one pulse of ``scan_clk`` and ``tck`` together
   * - unload
     - 1
     - 1
     - 1
     - 1
     - as shift, loading the next pattern at the same time

``scan_en``, ``scan_in``, ``tms`` and ``tdi`` change on the falling edge of the shift clock and are sampled on the rising edge. The simulations hold ``tms`` high and ``tdi`` low. In test mode both resets pass straight through their synchronizers, and the tester holds them inactive in shift and capture. The reset synchronizers' four flops are the only flops outside the chains.

Release 2.4's test description (the chain description of record atpg_06), which its ``scan-shift`` and ``scan-capture`` runs read, gives these chains:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - cells
     - data out against in
     - notes
   * - 0
     - 777
     - inverted
     - 33 cells on ``tck``, then the lockup latch ``scan_lockup_0_33``, then core cells
   * - 1 to 14
     - 777 each
     - inverted
     -
   * - 15
     - 776
     - not inverted
     -

Every scan cell is an SDFHx1, whose only output is inverted, and repair has put inverters on some scan paths as well, so the polarity is given cell by cell. Each chain lists its cells in shift order from ``scan_in[n]``, with these fields:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - field
     - meaning
   * - ``name``
     - instance name in the routed netlist
   * - ``clock``
     - ``core`` (``clk`` or ``scan_clk`` through the mux) or ``tck``
   * - ``load_inverted``
     - the cell holds the complement of the bit applied at ``scan_in``
   * - ``unload_inverted``
     - ``scan_out`` shows the complement of the bit that the cell holds

A cell's held bit is the value that the logic sees as that register, so a tester loads register value v into a cell by applying v, inverted when ``load_inverted`` is true. After a load of L shifts into a chain of L cells, cell k holds the bit applied at shift L - 1 - k, counting both from 0. Shorter chains take the leading bits of the longest chain's load as padding. The lockup latch passes data within the cycle and takes no shift of its own.

In capture the macros do not take part. Each wrapper's observe flops capture the macro's enable, write enable, address and write data pins, and the read data are replaced by the write-data observe flops, so the logic in front of and behind every macro is tested from the chains. The capture run loads four patterns that set up the queue-drain, probe, sweep and BIST paths to the macro pins, checks all 1,124 observe flops against the registers that drive their pins (4,496 observe bits in release 2.4, run full16), with bit 126 of each bank's write data driven by the queued word since release 2.2. From release 2.1 the two drain patterns also load the draining flow-context slot dirty and with no open job, since its queue drains first such a slot, and reads every other cell back for unknowns while the macro models read unknown.

The BIST compare reads the read data through the same bypass, so each wrapper's fail flop captures a known value too, and no cell of the chains unloads an unknown.

Scan patterns
~~~~~~~~~~~~~

The stuck-at patterns assume the slice in the chip, so only the west-edge test ports are tester pins: ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``scan_clk``, ``tck``, ``tms``, ``tdi`` and ``trst_n``. The chip holds ``rst_n`` high in test, and the tester holds ``trst_n`` high. The functional inputs are unknown and the functional outputs are not strobed, since the parser, the core and the buffer manager drive and read them. The macros take no part in capture, and their read data are unknown wherever a fault lets them past the bypass. Every unload bit that one of these unknowns can reach is masked (X in the STIL), and the rest are strobed.

The STIL file holds the signals and their groups, the shift and capture timing (one 10 ns cycle, inputs set at 0 ns, outputs strobed at 4 ns, the clocks pulsed between 5 and 9 ns), the 16 chains in shift order with each cell's inversion, the ``test_setup``, ``load_unload`` and ``capture`` procedures, and the patterns with their loads, the ``tms`` and ``tdi`` values of each capture, and the expected unloads with their masks. In release 2.4 the set has 6,348 patterns (2 chain-integrity, 1,915 random and 4,431 deterministic) and masks 1,075,453 of 78,911,988 unload bits.

A scan cell whose scan-enable pin is stuck at 0 takes its functional data during the shift, which the integrity patterns leave unknown. Over the ATPG patterns the chain state is known, so the tester's shift detects most of these faults, and the serial grade of the patterns in the tester's order credits them (record atpg_02).

Memory BIST
~~~~~~~~~~~

A run is started and read through the TAP with the instructions of *tre_slice interface*, TAP and memory BIST, whose codes, register lengths and status bits the test description repeats. In service ``test_mode`` and ``scan_en`` are low and ``tck`` runs at 50 MHz beside ``clk`` at 800 MHz. Instruction and data bits are shifted LSB first. Counts below start and end in Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - step
     - TAP activity
     - TCK cycles
   * - reset
     - ``trst_n`` and ``rst_n`` low for 4 TCK cycles with both clocks running, then ``tms`` high for 3 more edges and 2 idle cycles
     - 9
   * - wait
     - until ``in_ready`` is high, after the 256-cycle sweep
     -
   * - select MBIST_CTRL
     - TMS 1, 1, 0, 0, then TDI 0, 0, 0, 1 with TMS high on the last, then TMS 1, 0
     - 10
   * - start
     - TMS 1, 0, 0, then TDI 1, 0 with TMS high on the last, then TMS 1, 0
     - 7
   * - select MBIST_STATUS
     - as MBIST_CTRL, with TDI 1, 0, 0, 1
     - 10
   * - poll
     - 8 idle cycles, then a 16-bit data scan, until bit 0 (done) reads 1
     - 29 a poll
   * - result
     - pass when the status reads 0000000000000011, done and pass set and every fail bit clear
     -

In the ``bist-tap`` run on release 2.4's routed netlist (run full16), as on releases 2.2, 2.1, 2.0 and 1.0 (runs full14, full13, full12 and full6), done read 1 at 3,992 core cycles from the start of the simulation, 3,408 core cycles (4.3 us) after the Update-DR that started the run, and the whole sequence takes 249 TCK cycles. The exit criterion of the production test allows 1,000 core cycles more, 4,408 after the start, and a run that has not read done by then fails. A run covers all ten macros, and starting one in service frees every parked segment's handle on the free stream first and leaves every flow closed afterwards.

The BIST step needs these levels at the slice's ports, from the core reset until done reads 1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - level
   * - ``rst_n``
     - a core reset from the chip before the run: low for at least four ``tck`` cycles with ``clk`` running, then high
   * - ``in_valid``
     - low
   * - ``out_ready``, ``free_ready``
     - high
   * - ``test_mode``, ``scan_en``, ``scan_clk``
     - low
   * - ``clk``
     - running at 800 MHz

The core hands the macros to the BIST only once its pipeline and its output queues are empty. Either condition on the data ports alone would do, but with ``in_valid`` high and both ready inputs low the queues never empty and done never rises (``make bist-conditions``). The grade of the macro pins applies exactly the levels above, and its credit holds only under them.

The BIST grade forces every stuck-at fault of the macro pins (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out`` of each macro) in a simulation of this sequence on the routed netlist, under two models of the macro's read data on a write cycle: the old word, as the kit's model gives it, and the written word. A fault counts as detected only where both models read ``pass`` clear or a fail bit set. 4,256 of the 4,316 macro-pin faults are detected. The 60 left are ``clk`` stuck at 0 or 1 and ``ce_in`` and ``we_in`` stuck at 0 on every macro, whose readout stays unknown because the array starts unknown, ``ce_in`` stuck at 1, which March C- does not see, and ``we_in`` stuck at 1, which only the write-through model shows.

What is not covered
~~~~~~~~~~~~~~~~~~~

The production test does not cover the following:

- transition faults and timing at speed. Capture is one pulse of the 10 ns shift clock, so a slow path between two chains' cells goes unseen.
- the insides of the SRAM macros beyond what March C- with a solid background reaches, and the 60 macro-pin faults above. The BIST credit of the macro pins is an estimate on the macros' simulation models.
- the slice's functional boundary. The logic that only the functional inputs drive or only the functional outputs show (2,298 collapsed faults in release 1.3) can be reached only by a chip-level test, or by wrapper cells on those ports.
- a reset in capture. The resets are held high in test, so the stretch from ``rst_n`` to the reset registers, the gates on ``in_ready``, ``out_valid`` and ``free_valid``, the TAP's logic behind ``trst_n`` and the four reset-synchronizer flops outside the chains stay untested (221 of their 314 faults in release 1.2, record atpg_01, 149 of those tied or blocked by the held resets). The core's reset logic lies behind the reset registers, which are scan cells, so the scan patterns grade it (35,148 of its 35,366 faults detected, 99.98% test coverage).
