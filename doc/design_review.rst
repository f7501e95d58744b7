.. ============================================================================
.. design_review.rst  Review findings of the sandspit_yc plan
.. ============================================================================

=====================================
sandspit_yc design review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults that they
could show. Table 1 keeps each finding with the change that followed and the
bench run or flow run that covers it. Bench runs are named by their case
(``+case=NAME``), and flow runs by their record in ``runs/``.

DR-15 to DR-24 come from a later review of the two-level clock gating
(specification 9), before its RTL, by a reviewer who had no part in it and
read only the requirements and the specification.

DR-25 was found after the RTL freeze, when a bench case was written to make
the meeting of Table 8 of the interface happen. It needed no RTL change.

DR-26 and DR-27 come from a review of the area recovery (commit 51a33dc,
run record Area recovery) by a reviewer who had no part in it, against the
requirements, the specification and the interface. DR-28 was found while
the case for DR-26 was written, and classified later by a probe in the
same simulation run.

DR-29 and DR-30 were found at the ports of release 1.3's RTL (51a33dc) after
its release, and were mended at commit 0bf239e. DR-31 comes from a review of
those mends by a reviewer who had no part in them, against the
requirements, the specification and the interface. The review ran 59 random
streams of a stand-alone line-buffer bench (about 18 million slots, line
lengths 1 to 1,550, channel starts, rst_n, drops, random stall_q) against
its own coding of specification 4.2 with no mismatch, and a formal
comparison of yc_csr with its earlier version. It did not prove the
store's placement invariant formally. It also found that the four-state
reset check no longer built at 0bf239e, mended at 5a43a31 before the
layout run. Two of its cases failed alike on the RTL before and after the
mends and were not investigated further: a CTRL disable and re-enable
while samples keep arriving (one sample differs at the enable change),
and 3-D lines of 1 to 13 samples at a load of 0.67, where the case
generator's buffer estimate foresaw no drop and the bench saw 691.

.. list-table:: Table 1. Findings, fixes and coverage
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A frame-store reader one word ahead stalled on every word against a
       round trip of 86 cycles. Four PAL channels then drained 0.28 samples
       a cycle against 0.617 arriving, and the input buffer overflowed after
       about 190 cycles.
     - Four words requested ahead per channel, sixteen reads outstanding
       (four per ID), five-word read buffers tagged with line and word
       (specification 7.6).
     - Bench run ``workload``: 80-cycle read latency from a cold start,
       ``FIGURE dropped_samples`` = 0, peak buffer occupancy printed.
   * - DR-2
     - serious
     - Pipeline registers held by gates enabled by slot valid kept a slot
       after an empty cycle, so it left twice, and during a stall
       ycc_valid stayed high.
     - Valid bits load every cycle unless stall_q; data registers and banks
       load on valid, tag match and not stall_q; ycc_valid is the last
       valid and not stall_q (specification 9).
     - Bench runs ``stalls`` and ``mixed``: every expected result matched
       once, none missing and none extra.
   * - DR-3
     - serious
     - A dropped sample shortened its line, the reader waited for a word
       never requested, stall_q stayed high and all channels dropped every
       sample until reset.
     - Drops carry their line and frame flags, read words carry line and
       word tags, the reader fetches exactly the centre line's stored
       length and discards at the line start, and a slot stalls only for a
       word that will be fetched (specification 6.2, 7.6, 7.7).
     - Bench run ``overflow``: later frames checked bit-exact, no reset;
       run ``mixed`` with lines of changing length.
   * - DR-4
     - serious
     - lite_rst_n or a base write in mid-frame moved the frame-store
       address of samples already accepted.
     - Per-channel shadow of base, standard, mode and filter settings,
       loaded at the frame-start slot; disable stops new samples at once
       (specification 7.4).
     - Bench runs ``reset_lite`` and ``settings``, with a DRAM model that
       fails on any access outside the programmed region.
   * - DR-5
     - serious
     - A missed frame flag ran the line count into channel 1's store, and a
       missed line flag ran past word 255 into the other SRAM line.
     - Word count saturates at 255 and line count at 639; nothing is
       written past them and the frame is not valid (specification 4.1).
     - Bench run ``flags`` with the same out-of-region check.
   * - DR-6
     - serious
     - At a PAL line end the next slot needed word 0 of four lines at once,
       and back-to-back slots needed eight accesses in seven cycles.
     - Line-head registers take the word-0 writes of every line, no read
       passes a line's last word, and the partial last word uses spare
       accesses (specification 8).
     - Bench run ``mixed`` (1,135 to 1,137 and 910 samples, one channel
       draining a backlog), with the RTL assertions on SRAM accesses.
   * - DR-7
     - serious
     - Two 40 um halos inside a 90 um pair channel left two rows for about
       450 flops, and A_DOUT registers could sit 780 um from their pins.
     - 150 um pair channel, 10 um halo on the pin side and 40 um elsewhere,
       every A_DOUT register within 100 um of its pin (specification 10).
     - The floorplan check of CI on the placed design, and the layout
       picture of the placement run in ``runs/``.
   * - DR-8
     - moderate
     - After a channel start, lines not yet written gave unknown lock,
       V-switch and phase, so ycc_c_is_cr was unknown with ycc_valid high.
     - A count of lines written since the start, and unwritten lines read
       as a blank word, as in the model (specification 4.2).
     - Bench runs from a cold start (every run) checked against the model.
   * - DR-9
     - moderate
     - An SRAM clocked 0.5 ns early still missed the slow-corner A_DIN hold
       of 1.06 ns.
     - SRAM clock 0.5 to 1.1 ns early and delay cells in the pair channel;
       hold budgeted at both corners.
     - Sign-off hold at both corners in the routed run full-1: no SRAM
       input misses.
   * - DR-10
     - moderate
     - The unit table undercounted per-channel state.
     - Sizes from per-channel formulas in BPF_TAPS, floorplan sized from
       the synthesized area until RTL freeze.
     - The cell counts of the first synthesis in ``runs/``.
   * - DR-11
     - serious
     - A slot whose frame-back word was late because the DRAM controller
       held ARREADY low would take the 2-D result, so the picture would
       follow DRAM traffic and no model could predict it.
     - Already met: the stall decision uses stream facts only (frame
       validity, setting and word against the centre line's length), and a
       slot stalls for every such word that is missing (specification 7.7).
     - Bench run ``settings``: ARREADY held 200 cycles with four channels
       on the frame comb, every defined result compared bit-exact.
   * - DR-12
     - serious
     - Channels that start at different times were said to need 94 input
       buffer entries, because each channel's first frame-back reads would
       stall the pipeline in turn.
     - Already met: the reader fetches the next centre line's words during
       the line before it (specification 7.6), so the first frame-comb
       slots of a channel do not wait a round trip.
     - Bench run ``settings``: four PAL channels started 55 to 85 cycles
       apart with unequal line lengths, 80-cycle read latency, no drop and
       every result bit-exact.
   * - DR-13
     - serious
     - A synchronous reset could miss registers behind closed clock gates.
       Testing it showed a different fault: the AXI4 master took rst_n a
       cycle after the DRAM controller, so after a one-cycle rst_n a valid
       was dropped without a handshake and a read accepted at that edge was
       lost.
     - Every reset register's gate is enabled by the reset (specification
       9). The AXI4 master and ycc_valid now enter reset with the port
       (specification 2.2). Y and C of the first results of a channel after
       rst_n precede its first sample and stay undefined (specification
       5.6).
     - Bench run ``reset_core``: one-cycle rst_n while stalled, 40-cycle
       rst_n in mid-traffic, one-cycle rst_n as ARREADY returns.
   * - DR-14
     - moderate
     - A dropped sample with comp_line_start would append the next line to
       the old one and move every later line to the wrong DRAM row.
     - Already met: the flags of dropped samples go with the next stored
       sample under a drop mark, so later lines keep their rows and only
       the damaged line is shorter (specification 6.2).
     - Bench run ``overflow``: a dropped line start and a dropped mid-line
       sample, with every later AXI4 write checked for its row and word.
   * - DR-15
     - serious
     - Root gates: with run_q taken from the core copies of the enables,
       the first edge through the root gates came one cycle after a
       frame-start sample of a newly enabled channel should have been
       taken, so the channel would start a frame late.
     - run_q takes the register-domain enables directly, one cycle ahead
       of the core copies (specification 9).
     - Bench run ``reset_lite`` (gating sequence): a frame start swept from
       three cycles before to two cycles after the first accepted one,
       every result bit-exact.
   * - DR-16
     - serious
     - Root gates: a one-cycle rst_n while idle ended before the first
       gated edge, so nothing behind the root gates was reset, and the AXI4
       ready outputs stayed high while the controller was in reset.
     - run_q is also set by the port rst_n. The AXI4 valid and ready
       output registers and ycc_valid are on the free-running clock
       (specification 2.2, 9).
     - Bench run ``reset_lite`` (gating sequence): rst_n of 1, 2 and 3
       cycles while idle and 20 cycles with channel 0 enabled, counters
       read back as zero, the restarted channel's results bit-exact from
       zero.
   * - DR-17
     - serious
     - Leaf gates of reset registers without the reset in their enable
       would keep filter banks, shadows and counters from clearing.
     - Already met in the RTL: every leaf gate of a register with a reset
       has the reset in its enable. Table 5 of the specification now says
       so.
     - Four-state reset simulation (``make reset-xcheck``): no unknown Y or
       C while ycc_valid is high; bench run ``reset_core``.
   * - DR-18
     - serious
     - The list of what rst_n clears left out stall_q and the channel
       active bits, so a reset during a stall could hold the pipeline.
     - Already met in the RTL; the list in specification 2.2 now names
       them.
     - Bench run ``reset_core``: one-cycle rst_n while stalled, every
       later result bit-exact.
   * - DR-19
     - serious
     - run_q held high by a shadow enable would never fall after a
       disable in mid-frame, since a disabled channel loads no shadow.
     - run_q uses the register-domain enables and named work terms of each
       unit, never a shadow (specification 9).
     - Bench run ``reset_lite`` (gating sequence): disable with slots in
       the buffer and enable while they drain. In the idle run run_q is
       low in 21,283 of 21,296 cycles. run_q is not seen at the ports; its
       fall after a disable is shown by the idle power (``make
       power-ratio``).
   * - DR-20
     - moderate
     - run_q could fall before the last AXI4 response and the event held
       behind it were processed.
     - run_q falls only after four cycles with no work term
       (specification 9).
     - Bench run ``reset_lite`` (gating sequence): SLVERR on the last read
       and last write before the drain, interrupt raised and cleared while
       idle.
   * - DR-21
     - moderate
     - The enables of the input buffer, read buffer, AXI4 master and
       counters were not stated, and specification 7.7 read as if every
       gate held during a stall.
     - Table 5 lists them; 7.7 says that the pipeline's gate enables hold.
     - Bench runs ``workload`` and ``settings`` (ARREADY held low), no drop.
   * - DR-22
     - moderate
     - A port register that loads only accepted samples would lose the
       sample in the first cycle after rst_n rises, if acceptance used the
       registered reset.
     - The port register loads on comp_valid and the channel's enable,
       with no reset term; acceptance is decided at its output.
     - Bench run ``reset_core``: a sample in the first cycle after each
       rst_n.
   * - DR-23
     - moderate
     - The arrival of the free-running registers was stated two ways.
     - The part above the root gates is a port buffer and the gates; the
       free-running registers have a tree balanced to the gated registers
       (specification 9).
     - Clock figures of each tree in the run record of the next full run.
   * - DR-24
     - minor
     - The composite input now feeds a leaf gate enable, with about 3.7 ns
       where 4.9 ns were budgeted.
     - Table 6 of the specification gives the row.
     - Sign-off setup at the slow corner, func mode.
   * - DR-25
     - moderate
     - The interface said that frame-store writes and reads of one address
       cannot occur. A channel disabled while four reads of frame slot 0,
       line 2 are out and enabled again at once, with first lines of 20
       samples, writes three of those words before the reads return.
     - Table 8 of the interface gives the case and its outcome, and
       specification 7.6 states that a channel start discards every word of
       the channel in flight. The read order is free, since no result uses
       such a read.
     - Bench case ``restart``, in runs ``lock`` (DRAM data from before the
       write) and ``flags`` (from after it), three meetings each, every
       result bit-exact; the four-state reset simulation.
   * - DR-26
     - moderate
     - The fill masks of the centre fbv in yc_framecomb and of the
       demodulation sign in yc_blend could be removed without a failing
       bench run. After an rst_n of one to three cycles the bank positions
       keep entries from before it, and results 4 to 13 of a channel that
       restarts with its frame comb in use differ. The bench's resets were
       4 or 40 cycles long, or came while the frame comb was not in use,
       and the four-state check hides the unknown fbv.
     - No RTL change. Case ``reset_comb``, run by ``make bench-extra``
       because the sign-off allows twelve bench runs: resets of one, two and
       three cycles in the last line of a frame while channels 0 and 1 use
       the frame comb, and short lines at the start of each restart frame,
       so that results within the bank depth read a centre line with
       samples. The demodulation-sign mask removed is a planted fault of
       ``make reset-xcheck-fault``.
     - ``make bench-extra`` passes, and ``make bench-extra-fault`` fails
       with either mask removed (planted faults ``fbv_mask`` and
       ``negate_mask``); ``make reset-xcheck-fault`` (``negate_mask``).
   * - DR-27
     - minor
     - The specification (sections 2.2 and 10), the README and a comment
       of the four-state bench still described the bank reset and 53.4%,
       and the trials that the commit cites had no record.
     - Specification 2.2 describes the fill counts and section 10 the
       recovery; the run record Area recovery gives every trial. The
       window selects go back to one copy per channel on a placed figure
       alone, against routed misses on those paths in runs full-1 and
       full-3.
     - The next full run judges the routed window paths.
   * - DR-28
     - moderate
     - Two frames after a reset in line 2, a long line followed by lines
       of one or two samples makes results leave 33 to 35 samples after
       their own, over the bench's limit of 32. The reader's lead runs out
       at two close line starts (specification 7.6), and two stalls of 65
       to 79 cycles come about 9 cycles apart. The bench counts samples at
       the port, so samples accepted during those stalls count too. In the
       same run, each late result had 15 to 22 samples of its own channel
       in the input buffer that were accepted while stall_q was asserted.
       With them excluded the 11 late results stand at 13 to 18 samples,
       and no result of the run is over 23, so requirement 4 holds in this
       case. Release 1.2 was seen to give the same 11 errors, without the
       probe.
     - None in the RTL, because requirement 4 counts the latency with
       stalls excluded. The miss belongs to the bench's port-level count,
       and ``reset_short`` stays a listed miss outside the sign-off's bench
       runs.
     - ``make latency-miss`` fails with the bench's 11 errors on 9433c19,
       and in the same run a probe bound into the design and a classifier
       explain all 11 by samples accepted during stalls.
       ``make latency-probe-fault`` shows the classifier failing on three
       planted logs.
   * - DR-29
     - serious
     - After a line shorter than the one before it, the window read the
       wrong lines past the short line's end for the next three lines.
       Channel 0 in NTSC 2-D with line P of 36 samples of 600, line A of
       36 of 200, line B of 6 and line C of 36 gave Y = 300 at columns 14
       to 27 of line C, where Y = 100 is due (centre line A, v1 = 0). The
       line store moved word w down only where the newest line stored a
       word w, while the lengths shifted as whole lines, so L2 still held
       line n-3 there. Drops that shorten a line, and lines that differ by
       a word or more, did the same.
     - The store keeps at each word the newest lines that reach it, and the
       window takes line n-j from the place that counts the lines among
       n-1 to n-j reaching that word (specification 4.2). Reads fill only
       the places in use. The SRAM schedule of specification 8 is kept.
       The model keeps whole lines, and the committed cases were
       regenerated from it (``errors``, ``overflow`` and the restart
       sequence changed).
     - Case ``short_lines`` (the sequence above, then frames of lines of 1
       to 91 samples on every channel), run by ``make bench-extra``;
       ``make bench-extra-fault`` fails it with the old window (planted
       fault ``window_place``, 4,061 errors).
   * - DR-30
     - moderate
     - s_axil_bvalid, s_axil_rvalid, s_axil_awready, s_axil_wready,
       s_axil_arready and irq kept their values for the first lite_clk
       cycle of lite_rst_n. A write response held with s_axil_bready low
       across a one-cycle lite_rst_n was taken by a master reset with it,
       for a write that it never issued. yc_csr reset them on the
       registered reset only.
     - They are reset by lite_rst_n and the registered reset together
       (specification 2.2). The registers stay on the registered reset, so
       the enable timing of specification 6.1 is unchanged.
     - Bench run ``reset_lite +gating`` of the locked testbench, which
       judges these outputs from the first edge of lite_rst_n and holds a
       write and a read response across it; ``make csr-reset``, which
       fails with the outputs on the registered reset alone (planted fault
       ``csr_port_reset``).
   * - DR-31
     - minor
     - A CTRL write whose handshake fell on the first lite_clk edge at
       which lite_rst_n is low was taken, so CTRL read 0xF for one lite_clk
       cycle before the registered reset cleared it, and the write got no
       response. The old RTL did the same.
     - yc_csr takes no write at an edge at which lite_rst_n is low
       (specification 2.2), at commit ad3f471.
     - ``make csr-reset``, which fails with the write taken (planted fault
       ``csr_write_edge``).

2. Surviving mutants
====================

The sign-off's mutant check inverts or sticks one bit of an operator,
condition, constant or register at a time. In run full-6 it caught 93.3%
and 90.0% of its two sets, against limits of 85% of 30 and 70% of 20, and
four mutants survived. On the RTL of the area recovery (commit 51a33dc) it
caught 90.0% and 90.0%, and a fifth mutant survived, drawn at the new work
term of run_q. On the RTL of the line-buffer and AXI4-Lite mends (commit
1b4972e) it caught 90.0% and 90.0% with the same five survivors (at
5a43a31 the check set the stall register aside and caught 93.3%). For
three of the survivors no port sequence tells the mutant from the design,
and two change only power. Table 2 gives each with its written argument
and the runs behind it.

.. list-table:: Table 2. Surviving mutants
   :header-rows: 1
   :widths: 18 52 30

   * - Mutant
     - Argument
     - Runs
   * - Stall register without its reset (``core_reset_n`` stuck at 1 in
       u_stall)
     - The register loads the frame store's waiting and request terms
       instead of 0. Whenever the registered reset is low, the frame store
       has been in reset since the edge before, so both terms are 0 and the
       register takes 0 in every reset cycle either way, also in a
       one-cycle rst_n during a stall.
     - Traced in every cycle of bench runs ``reset_core``, ``stalls``,
       ``overflow`` and ``reset_lite``, stall_q is the same in both.
   * - Line buffer's ``fetch_start`` stuck at 0
     - The moves that a disable or lite_rst_n left listed are kept and run
       after the restart. They write only places 2 to 4 at word W, the old
       line's last word, and at word W-1, and end before any stored word 1
       or later. After a restart a place at word W is read only when as
       many lines since the restart have stored word W, and each such store
       moves the places down by one, so a stale word never reaches a place
       that is read.
     - The ``settings`` case and the lite_rst_n restart of the gating
       sequence run stale moves, and every result stays exact.
   * - yc_comb2d work term stuck at 1
     - The root gates stay open, which changes power and no output.
     - The testbench cannot see it at the ports. The four-state check
       (``make reset-xcheck``) requires run_q to be low 300 cycles after
       every channel is disabled, and fails on this mutant (planted fault
       ``comb2d_busy``).
   * - Registered-reset term of ``unit_work_net`` stuck at 1 in the top
       level
     - run_q never falls, so the root gates stay open, which changes power
       and no output.
     - As above, planted fault ``run_stuck`` of ``make reset-xcheck-fault``.
   * - Frame store's work term ``fetch_valid || reserve_count != 0 ||
       m_axi_awvalid || m_axi_wvalid`` stuck at 0
     - run_q never changes, because each part of the term holds only in
       cycles in which another work term holds as well. The line buffer
       keeps its own fetch_valid with the same load and stall, behind a
       root gate with the same enable, and the frame store is in reset
       whenever the line buffer is, so the line buffer's copy is set
       whenever the frame store's is. An AXI4 write valid belongs to the
       newest write, which cannot have its response yet, because AXI4
       answers a write only after its address and its data are taken and
       rst_n resets the DRAM controller as well (specification 2.2). The
       count of unanswered writes is then at least 1. A reserved word is
       either in the fetch stage, where fetch_valid is set, or ready in the
       writer queue. A ready word waits only behind a write valid or at the
       limit of 255 writes, and it is issued in the first cycle in which
       neither holds it. With no write valid and no unanswered write, the
       head word can therefore be ready only in the cycle after its push,
       and the line buffer's slot_valid is set in that cycle. Reads in
       flight are a work term of their own and are not part of the mutated
       term.
     - A monitor of the term, attached for one trial and not kept in the
       repository, never saw it hold alone in the twelve bench runs, nine
       more with random ready and latency, and a case with WREADY held low
       while every channel was disabled (415 cycles with words reserved
       and a write valid). The mutant passed all of these runs. The
       argument leaves out only a DRAM controller that breaks AXI4 with a
       write response before the write's address or data is taken.

The restart case (Table 8 of the interface, DR-25) passes in both read
orders, and so does the four-state restart phase, but neither fails when
the read buffer's discard at a channel start is removed. That was a trial
on a copy of the RTL, which is not kept. The words that the discard
removes are freed at later line starts, before the new frame fetches
anything. That the read order is free rests on the traces of the two
orders, in which only the three read beats of the met words differ, and on
specification 7.6.
