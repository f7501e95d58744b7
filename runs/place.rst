.. ============================================================================
.. place.rst  Placement runs at BPF_TAPS 11
.. ============================================================================

=====================================
Placement runs
=====================================

1. Runs
=======

Each run is ``make place`` (synthesis, floorplan, placement, eight threads)
at the commit that Table 1 of the run table gives, with BPF_TAPS = 11. The
floorplan comes from the synthesized area at 52% starting utilization: core
2436.96 x 1625.40 um and die 2457.12 x 1640.52 um at 7924829. The placed
timing is the flow's own report at the slow corner with ideal clocks, 5%
derates and 0.26 ns of uncertainty, with scan flops and clock gates in.
Placement does no setup repair in this flow, so these figures show the RTL's
paths.

2. place-1 at 86f9a7c
=====================

The worst paths ran from the window stage's column offset to the window
registers, eleven endpoints in all::

    Startpoint: u_linebuf.fetch_offset[1]$_DFF_P_
    Endpoint: u_linebuf.slot_x1[0]$_DFF_P_
         0.475 v u_linebuf.fetch_offset[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         3.146 ^ _39430_/Y (sg13g2_inv_1)          fan-out of the decode
         6.253 ^ place30518/X (sg13g2_buf_1)       fourth buffer in a chain
         8.434   data arrival time
        -0.433   slack (VIOLATED)

One offset register and its decode selected the sample of every line of
every channel (4 x 4 x 10 six-way multiplexers), and the buffer chains that
repair_design built for that fan-out took 3.6 ns. The register outputs of
the two resets, which an earlier trial had shown as the worst paths, were
gone, since both resets are registered at the boundary from this commit.

3. place-2
==========

A one-hot offset register for each channel, loaded only by that channel's
slots so that synthesis cannot merge the copies, moved the worst path to
``u_linebuf.fetch_word[0]``, the ping-pong parity of the word registers.
Synthesis had merged it with ``fetch_parity`` and with the frame store's own
``fetch_word[0]``, so one flop selected 4 x 4 x 64 word bits and the frame
store's tag compare. WNS was -0.456 and TNS -1.04 over seven endpoints, five
of them ``u_framestore.slot_frame_back``.

4. place-3 at 7924829
=====================

Each channel now also keeps its own parity, first-word, past-end and
line-head selects, and the sample is picked from each candidate word before
the word is chosen, so the word select acts on ten bits a line. Timing is
met at placement::

    placed timing: worst setup slack 0.191 ns, worst hold slack -0.331 ns (ideal clocks)
    Startpoint: u_framestore.fetch_channel[1]$_DFF_P_
    Endpoint: u_framestore.slot_frame_back[5]$_SDFF_PN0_
         0.191   slack (MET)

The four worst paths now end at the frame store's frame-back sample
register, after the channel multiplexer of the read buffer, its tag compare
and the six-way sample select. The hold misses are at the SRAM A_DIN pins
and wait for the early SRAM clock branch of the tree. Two slew violations
remain from repair_design. The floorplan check and ``signoff run --early``
pass on this database (73,767 timed endpoints, two exceptions, both the
scan_en case analysis). The same run repeated from a changed flow setting
gave the same slack, so the flow is repeatable at eight threads.

.. figure:: place3.png

   Figure 1. place-3: SRAM pairs in the corners with their line-buffer
   registers in the pair channels, logic in the centre band and the gaps.

5. Not run
==========

Clock trees, routing and sign-off timing were not run in these records.
