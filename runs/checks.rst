.. ============================================================================
.. checks.rst  Own checks seen to fail on a bad input
.. ============================================================================

=====================================
Own checks on bad inputs
=====================================

Every check that the project writes was run once on a planted fault, the
first two in a clean clone at commit d4b7a8b and the scan and reset checks
on the working tree of that commit, and each failed as Table 1 shows. The
floorplan check and the flow's stop checks keep their fault runs as make
targets, and CI runs them at every landing. The clock, gated-share and
power-ratio faults run in ``make signoff``, and were seen in run full-1 at
daf5f8d; the verdict script was tried by hand on a verdict list with and
without its pending row. The read-back and fill checks failed as planted in
run views-1. The scan faults were run again on the placed database of
full-3 once the capture probe took wide cones to the SAT solver. The fill
bound's faults were seen in run fill-bound-1, and the view comparison and the
restart checks in the commits that the table names.

.. list-table:: Table 1. Fault demonstrations
   :header-rows: 1

   * - Check
     - Planted fault
     - Result
   * - ``make cases-check``
     - one committed line of the lock case's expected results changed
     - exit 2, ``tests/cases/lock/expect.hex | 2 +-``
   * - ``model/selftest.py``
     - band-pass weights of the reference model with the sign inverted
     - exit 1, ``AssertionError`` in ``check_weights``
   * - ``make check-floorplan-fault``
     - ``g_sram[1]`` turned to R0 in a copy of the placed database
     - three items fail (orientation, keep-outs, A_DOUT distance); the
       target passes only because they fail
   * - ``make check-flow-faults``
     - a stale port name, missing ``ycc_`` output delays, overlapping SRAMs, an
       SRAM off the grid or outside the core, a disconnected VDDARRAY! pin
     - each stops with its own message (FLW-0901 to FLW-0904)
   * - ``make scan-shift-fault``
     - in a copy of the placed netlist of full-3, chain 5 cut at position
       200, chain 6 short of one flop, the lite_rst_n port register tied
       high, the first port register behind a leaf gate tied low
       (u_input.port_data[2]), and the first flop whose cone went to the SAT
       solver tied high (u_framestore.reserve_count[2])
     - chain 5 "pattern never came back", chain 6 "came back after 1680
       cycles" with 1681 flops, and one wrong capture for each tied
       register, 3 of 462 checks; the target passes only because exactly
       these fail
   * - capture probe, check of the SAT model
     - a copy of ``scripts/scan_capture.tcl`` that gives the solver
       sg13g2_nand2_1 as an OR gate (not kept)
     - the chain trace stops with "the SAT model of m_axi_wready fails on
       the cone's cells"
   * - ``make reset-xcheck-fault``
     - three patches under ``tests/faults/``: the reset of yc_blend's flag
       banks removed, the line-buffer window no longer blanking lines not
       yet written, and the reset of the Cb/Cr history banks removed
     - ycc_line_start, ycc_frame_start and ycc_c_is_cr unknown from cycle
       90 to 131; 438 results with Y or C unknown, 370 after the first 2D
       of a channel; Y or C unknown in the first 2D results of a channel
       (at 485506e)
   * - testbench
     - signoff's mutants: one bit of an operator, condition, constant or
       register inverted or stuck
     - 28 of 30 and 20 of 20 caught at 7924829
   * - ``make check-clocks-fault``
     - one SRAM clock pin moved to the latest register clock net, in the
       routed database of full-1
     - that SRAM "clock -0.149 ns ahead of its 359 registers"; the target
       passes only because that item fails
   * - ``make gated-share-fault``
     - every clock gate bypassed, its loads moved to its clock input, and
       every flop's clock taken as toggling with its port in the workload's
       activity (the routed database of full-1 with the activity of its
       sign-off power run)
     - "0 of 11769 flops stopped in the workload, 0.00%"
   * - ``make power-ratio-fault``
     - the workload's own report given as the idle one
     - "idle standard-cell power is 100.00% of the workload's"
   * - ``scripts/own_verdict.sh``
     - a failed own check with no pending row, and then with one
     - exit 1 with "FAIL gated-share", then exit 0 with "PENDING
       gated-share"
   * - ``make read-back-fault``
     - comp_data[0] moved to the east edge of a copy of the abstract, and
       ycc_valid's clock to output 1 ns later in a copy of the slow model
       (views-1)
     - "comp_data[0] on the east side, west given" and "ycc_valid setup:
       model 2.145, block 3.223 ns"; the moved pin also lies under an
       obstruction; the target passes only because exactly these fail
   * - ``scripts/metal_fill.py --check``
     - the unfilled stream of fill-2, and that stream with the kit's metal
       fill alone
     - exit 1, "no fill on Activ, Metal1, Metal2, Metal3, Metal4, Metal5,
       TopMetal1", and exit 1, "no fill on Activ"
   * - ``make fill-bound-fault``
     - full-4's unfilled stream (``6_1_merged.gds``) as the filled GDS, and
       full-4's fill written as the kit's fill objects, which the
       extraction skips
     - "fill shapes: none on Metal1, Metal2, Metal3, Metal4, Metal5,
       TopMetal1" alone; total wire capacitance +0.00% at every corner and
       every sample net +0.00%, with capacitance failures alone; the target
       passes only because exactly these fail
   * - ``make views-compare-fault``
     - release 1.1's LEF with comp_data[0] one Metal3 track higher and irq
       renamed to irq_n, and its slow model without the setup arc of
       comp_frame_start (at eb9e90c)
     - four failures: "pin irq is missing", "pin irq_n is new", the moved
       shape of comp_data[0], "arc comp_frame_start setup_rising from clk
       is missing"; the target passes only because exactly these fail
   * - bench, restart sequence
     - the lock run with ``+restart`` at a read latency of 20 cycles, and a
       copy of the bench that never allows a meeting (not kept), at 8b17fd3
     - "no frame-store write met a read", and three "write of ... while a
       read of it is in flight" errors; ``+read_order=sideways`` is refused
   * - ``make reset-xcheck-fault``, restart phase
     - the four-state restart phase at a read latency of 40 cycles (at
       0fb86d0)
     - "no frame-store write met a read" with no output unknown; the
       target passes only because this fails as well as the three patches
