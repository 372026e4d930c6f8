tap_trst_01: the TAP reset with tck stopped, on release 1.0 and on the patched RTL
==================================================================================

Release 1.0 passes ``trst_n`` through the reset synchronizer on ``tck`` and resets the TAP synchronously, so a ``trst_n`` pulse with ``tck`` stopped leaves the controller, the instruction and MBIST_CTRL where they were until ``tck`` runs again. The fix clears those flops asynchronously from the synchronizer's output (``eco/tap_reset_rtl.patch``), and the testbench's ``tap_reset`` run gains a case for it (``eco/tap_reset_tb.patch``).

The case
--------

The bench sees the slice at its ports only, so it reads the TAP's reset through what the reset does there. It starts a BIST run through MBIST_CTRL, waits until the run holds the macros (``in_ready`` low 1,000 cycles in), moves the TAP to Shift-DR of MBIST_CTRL, where ``tdo`` shows the start bit, and stops ``tck`` low. It then pulses ``trst_n`` low for 16 core cycles. From the fall of ``trst_n``, and while ``tck`` stays stopped:

- ``tdo`` must be low in every core cycle.
- The run must be aborted, seen as ``in_ready`` high within 300 cycles. Two synchronizer edges, the abort, the release of the macros and the sweep of 264 cycles make 268.
- Traffic of 300 words must pass, and ``tck`` stays stopped for 6,000 cycles, longer than a whole run.

When ``tck`` runs again with ``tms`` low, a DR scan must pass through the BYPASS bit, the first instruction scan must capture 0001, MBIST_CTRL must read 00 and MBIST_STATUS must read 0, since the aborted run never set ``done``.

What the ports cannot show is listed too. While ``tck`` is stopped the instruction and MBIST_CTRL have no effect at the ports, and release 1.0 also clears them at the first ``tck`` edge, so the checks after ``tck`` resumes pass on release 1.0 as well. The failure on release 1.0 comes from the TAP state (``tap_reset`` never reaches the core, so the run is not aborted) and from MBIST_STATUS, which shows the finished run. The macro grant itself is not visible either. The case relies on the 514 cycles that the flush of an empty table takes before the grant, so after 1,000 cycles about 2,000 cycles of March C- remain.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - design
     - simulator
     - result
   * - release-1.0 RTL, patched testbench
     - Verilator
     - BENCH FAIL at 8,599 ns, ``trst_n`` fell at cycle 6,578
   * - release-1.0 RTL, patched testbench
     - four-state
     - BENCH FAIL at 8,578 ns, ``trst_n`` fell at cycle 6,561
   * - release-1.0 routed netlist (full6), patched testbench
     - four-state, ``make eco-tb-netlist``
     - BENCH FAIL at 8,578 ns, the same check
   * - patched RTL, ``tap_reset``
     - Verilator, four-state
     - BENCH PASS, ``in_ready`` high 262 cycles after the fall of ``trst_n``
   * - patched RTL, all twelve runs
     - Verilator
     - BENCH PASS

The failure on release 1.0 reads, in all three runs::

    BENCH FAIL: test=tap_reset cycle=6879 time=8599000: in_ready still low 301 cycles after
    trst_n fell with tck stopped, expected the BIST run aborted and in_ready high within 300

On release 1.0 the run went on to its end and ``in_ready`` rose 2,277 cycles after ``trst_n`` fell. With the bound lifted in a scratch copy of the bench, the MBIST_STATUS check failed on the release-1.0 RTL and netlist with ``MBIST_STATUS 0000000000000011``, done and pass of the finished run. The other checks of the case were each seen to fail on a scratch mutant: ``tdo`` low on a release-1.0 TAP whose reset does not force ``tdo`` low, the BYPASS bit on a patched TAP without the instruction's reset (``d4`` shifted out), and MBIST_CTRL on a patched TAP without the control register's reset (``01``). The capture of 0001 and the time-outs of the bench's own tasks were not seen to fail.

The run on the ECO's routed netlist is part of the ECO's own checks (run eco_01).
