.. ============================================================================
.. full10.rst  Tenth full pass: the layout of the line-buffer mends
.. ============================================================================

==================
Tenth full pass
==================

1. Run
======

Run full-10 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a
clean clone of 1b4972e with the locked files beside it and an empty build
folder, started at 23:42 on 2026-12-23. It lays out the mends of DR-29 (the
line-buffer window after a shorter line) and DR-30 and DR-31 (AXI4-Lite
outputs and writes at lite_rst_n) of the design review, at the frozen
outline and pins and with the clock power recovery of commit ee4be7a (run
full-9). Two earlier runs of the mends were
stopped, and section 2 gives why.

2. Stopped runs
===============

Run full-10a (5a43a31, the first form of the mends) was stopped in detailed
routing. Its slow-corner setup, in ns::

    placed (ideal clocks)          -0.207  m_axi_wready to writes_open[7]
    after the tree and its repair  -0.414  stall_q to a capture gate of channel 3
    global route                   -0.507  m_axi_wready to g_queue[3].ready_q

The repair after the tree had built chains of 23 and 11 sg13g2_buf_1 on
the m_axi_wready paths to ready_q and writes_open, 2.3 and 1.3 ns of delay
on paths with +2.96 ns of hold slack, and global routing's repair did not
remove them. From ad3f471 on, the repair after the tree sizes, swaps pins
and clones but inserts no buffer (``flow/cts_skew.tcl``).

Run full-10b (ad3f471, with that repair and the DR-31 write mend) reached
setup +0.245 ns and hold +0.050 ns after the tree, and +0.036 ns and +0.050
ns after global routing, placed at -0.121 ns on scan_en (ideal clocks). It
was stopped in detailed routing because its synthesized standard cells,
873,813 um^2, gave a starting utilization of 52.22%, over the 52% that
``make check-floorplan`` holds. The per-channel window selects of that form
cost about 6,300 um^2 in the line buffer. Commit 1b4972e picks the window
lines once after the channel select, from four registered reach bits, and
samples the line heads before their one-word shift instead of through a
64-bit multiplexer per place, which gives 864,479 um^2 (52.0%).
