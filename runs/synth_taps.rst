.. ============================================================================
.. synth_taps.rst  Cell counts of the first synthesis by BPF_TAPS
.. ============================================================================

=====================================
First synthesis against BPF_TAPS
=====================================

The whole RTL at commit 55c5b21 was synthesized by the flow's Yosys step
(flat, ABC in area mode, slow-corner Liberty) once for each accepted tap
count, with ``VERILOG_TOP_PARAMS="BPF_TAPS T"`` and one flow variant each
(``build/flow/results/ihp-sg13g2/sandspit_yc/tapsT``). Logic cells leave out
buffers, ties and the eight SRAMs, as the planned size of 32,000 does.

.. list-table:: Table 1. Synthesized cells by tap count
   :header-rows: 1

   * - BPF_TAPS
     - All cells
     - Buffers, ties, SRAMs
     - Logic cells
     - Flops
     - Area (um^2, SRAMs included)
   * - 11
     - 44,591
     - 8,230
     - 36,361
     - 11,715
     - 2,068,621
   * - 13
     - 46,874
     - 8,613
     - 38,261
     - 12,432
     - 2,116,990
   * - 15
     - 47,596
     - 8,646
     - 38,950
     - 12,696
     - 2,134,448
   * - 17
     - 49,652
     - 9,087
     - 40,565
     - 13,403
     - 2,183,151
   * - 19
     - 50,386
     - 9,081
     - 41,305
     - 13,667
     - 2,199,687

No setting reaches 32,000 logic cells. BPF_TAPS = 11 comes nearest, at
36,361 cells (14% over the plan), so it is the default from here on. The
front end (line buffer, frame store and input buffer) holds about 30,000 of
the cells at every setting, against the plan's estimate of about 6,500 flops
for those units. The plan's unit table counted flops, and the line buffer's
window and SRAM scheduling multiplexers, which it did not count, dominate.
The design was neither padded nor cut.
