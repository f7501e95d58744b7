.. ============================================================================
.. cts1.rst  First clock-tree and global-route trial
.. ============================================================================

=====================================
First clock tree and global route
=====================================

1. Run
======

The run took the placed database of place-3 (commit 7924829) in a flow
variant of its own (``FLOW_VARIANT=dev``) through ``make cts`` and
``make route``, six threads, with the clock-tree, routing and finishing
hooks that are committed with this record. Detailed routing was
still in its first iteration, with 17,771 violations at 70%, when this
record was written, so no DRC count, routed timing or GDS is given.

2. Clock tree
=============

The SRAM clock pins are taken off the tree before it is built and hung on
earlier taps afterwards, so that each SRAM leads its registers as the
budget asks. The stall register is clocked from the trunk. The tool's lines::

    cts_prepare: 8 SRAM clock pins cut from the tree
    cts: u_stall.stall_q$_SDFF_PN0_ clocked from clknet_0_clk, 101 um away, gates at 1.510 ns
    cts: u_linebuf.g_sram\[0\].u_sram.u_mem leads its registers by 0.860 ns
    ...
    cts: u_linebuf.g_sram\[7\].u_sram.u_mem leads its registers by 0.773 ns
    4_3_repaired: setup WNS 0.069 ns, TNS 0.0 ns, hold WNS 0.050 ns
    4_3_repaired: core_clk insertion mean 2.207, min 0.500, max 2.574 ns, skew 2.074 ns over 11654 pins
    4_3_repaired: lite_clk insertion mean 2.181, min 2.148, max 2.208 ns, skew 0.059 ns over 122 pins

The SRAMs lead by 0.77 to 0.87 ns, inside the budget of 0.5 to 1.1 ns. The
skew figure of core_clk counts the SRAM pins, whose early clock is the
design. The mean insertion of the two clocks is matched within 30 ps and is
under the 2.7 ns limit.

3. Global route
===============

Global routing with 30 congestion iterations ended with no overflow::

    Metal2          605810        215298           35.54%             0 /  0 /  0
    Metal3          806994        316379           39.20%             0 /  0 /  0
    Total          2897216        665290           22.96%             0 /  0 /  0
    5_1_global_route: setup WNS 0.007 ns, TNS 0.0 ns, hold WNS -0.044 ns
    5_1_global_route: core_clk insertion mean 2.309, min 0.536, max 2.684 ns

Setup is met with global-route parasitics at the slow corner. Hold misses by
44 ps after the tree's wires were estimated; the flow's hold repair runs
again after detailed routing.

.. figure:: cts1_grt.png

   Figure 1. Placement after the clock tree and global route.

4. Weaknesses found
===================

These were seen in this run and are still open:

* Hold is -0.044 ns at the fast corner, because no hold repair follows the
  antenna repair (370 jumpers and 83 diodes cleared 331 violations).
* lite_clk is matched to core_clk at the slow corner only. At the fast
  corner it is 0.2 ns early, since the delay cells scale differently.
* Against the fast corner's mean register arrival the SRAMs lead by only
  0.12 to 0.31 ns.
* stall_q is clocked from the root net 1.7 ns ahead of the registers, not
  the planned 1 ns, and its D input is among the worst setup paths
  (+0.026 ns).
* The SRAM clock taps run 260 to 490 um across leaf and delay nets.
* The clock gates arrive at 1.51 ns on average with two buffer levels below
  them, so they are not at the first levels of the tree.
* ``-allow_congestion`` in GLOBAL_ROUTE_ARGS was not needed, and the comment
  above it is wrong. It was left because a change to the flow settings
  reruns every stage.
* The register-only clock spread is 0.67 ns (1.89 to 2.56 ns at slow). The
  skew figure of the report includes the planned offsets of stall_q and the
  SRAMs.
* Detailed routing cleared violations slowly: 45,363 after its first
  iteration and 20,860 after its second, about 20 minutes each.

5. Not checked
==============

Detailed routing, antennas on the routed wires, fill, GDS, extraction and
every sign-off check after ``--early`` were not run to their end. The
largest core_clk insertion (2.684 ns) is close to the 2.7 ns limit and must
be watched after routing.
