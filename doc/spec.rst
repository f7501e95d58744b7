.. ============================================================================
.. spec.rst  Specification of the sandspit_yc Y/C separator
.. ============================================================================

=====================================
sandspit_yc Y/C separator
=====================================

1. Design
=========

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It accepts time-multiplexed 10-bit composite samples of
four channels at up to one sample per cycle of a 115 MHz core clock, separates
each channel into luma and chroma with a motion-adaptive blend of a 2-D comb
and a frame comb, and delivers 10-bit Y with Cb/Cr 4:2:2. Each channel carries
NTSC-M or PAL-B/G/D/I, sampled at four times the subcarrier and burst-locked.

The block is one flat level in IHP SG13G2 with eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. Frame stores lie in external DRAM
behind a 64-bit AXI4 master. Registers are reached over AXI4-Lite on a clock
of half the core rate. The ports and registers are specified in the
sandspit_yc interface document.

The requirements estimate about 32,000 standard cells. The planned size is
corrected to 36,361 logic cells (buffers, ties and SRAMs left out), which
the first synthesis gave at BPF_TAPS = 11, the accepted setting nearest the
estimate (run synth-taps). No tap setting reaches 32,000, because the plan's
unit table counted flops and not the line buffer's window and SRAM
scheduling multiplexers, which dominate the front end. The count measured
after the area recovery is 35,757 logic cells (run record Area recovery,
trial area-9), and 35,956 with the line-buffer mend of section 4.2 (commit
1b4972e).

Table 1 gives the fixed names.

=============================  ==============================================
Item                           Name
=============================  ==============================================
Top module, sign-off level     ``sandspit_yc``
Core clock                     ``core_clk`` on port ``clk``, 8.70 ns
Register clock                 ``lite_clk`` on port ``lite_clk``, 17.40 ns
Resets                         ``rst_n`` (core), ``lite_rst_n`` (registers),
                               active low, synchronous
Modes                          ``func``, ``shift``, ``capture``
Sizing parameter               ``BPF_TAPS`` (T), odd, 11 to 19
=============================  ==============================================

Throughout this document H = (T - 1)/2 is the band-pass half-width and
M = floor(H/2) is the number of chroma taps on each side of the centre.
D = H + 4 is the latency in samples of the channel's own stream.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Both clocks enter as ports. lite_clk is core_clk divided by two in the chip's
clock generator, and every rising edge of lite_clk coincides with a rising
edge of core_clk at the block boundary. Paths between the clocks are
synchronous and fully timed. A core signal that the register domain samples
is held for at least two core cycles, because lite_clk samples only every
other core edge. Both clock trees are built to the same insertion delay of at
most 2.7 ns.

2.2 Resets
----------

Each reset acts on its own domain only, and both are synchronous. Like every
other input, each reset is registered at the block boundary, so the block
enters and leaves reset one cycle of its clock after the port. The AXI4
master and ycc_valid are reset by the port and the registered reset
together, so they enter reset at the first rising edge of clk at which rst_n
is low, with the DRAM controller, and leave it one cycle after the port.
Their valid and ready output registers are on the free-running clock
(section 9). No AXI4 valid is then high while the controller is in reset,
however short the reset. The composite port register has no reset and loads
every sample of an enabled channel, so a sample in the first cycle after
rst_n rises is taken. The minimum width of rst_n is one cycle.

rst_n clears the pipeline valid bits, stall_q, the channel-active bits, the
input buffer, the line-buffer and frame-store positions, the reader and
writer queues, the read buffers, the frame-valid bits, the per-channel
shadow settings, the per-channel filter banks, the counters and the AXI4
master. After rst_n a channel restarts only at a frame_start, as at a
channel start. rst_n is also the ARESETn of the AXI4 interface, so the DRAM
controller's port is reset with it. SRAM contents are kept. Pipeline data
registers have no reset, because no result reads them before a valid slot
has loaded them. A filter bank is cleared through its fill count, the number
of entries loaded since rst_n held at the bank's depth. An entry beyond the
count reads as zero, so the bank's data registers have no reset. The frame-back
slot and base of a line are read only while the line's valid bit is set, and
have no reset either. Every result that leaves with ycc_valid high is therefore
defined, including the first 2D results of each channel after rst_n
(section 5.6).

lite_rst_n returns every register to its reset value, which disables all
channels at once. Samples already accepted are still processed with their
shadow settings (section 7.4), so a register reset never moves a DRAM
address. The AXI4-Lite valid and ready output registers and irq are reset by
the port and the registered reset together, so they are low from the first
rising edge of lite_clk at which lite_rst_n is low, with a master that is
reset with it. The registers themselves follow the registered reset only,
which keeps the enable timing of section 6.1, and a write whose handshake
falls on an edge at which lite_rst_n is low is not taken. An event that meets
lite_rst_n, or the lite_clk cycle after it, may be lost.

While a domain is in reset, none of its ports accepts a transfer. During
rst_n, comp_valid is ignored, ycc_valid is low and every AXI4 valid and ready
output is low. During lite_rst_n every AXI4-Lite valid and ready output is low
and irq is low.

2.3 Modes
---------

Table 2 gives the modes.

=======  =====================================  ==============
Mode     Clocks                                 Held inputs
=======  =====================================  ==============
func     core_clk 8.70 ns, lite_clk 17.40 ns    scan_en = 0
shift    both clocks 40 ns (25 MHz)             scan_en = 1
capture  core_clk 8.70 ns, lite_clk 17.40 ns    scan_en = 0
=======  =====================================  ==============

Scan is full scan with synchronous reset, in eight chains from scan_in[7:0]
to scan_out[7:0]. Chains 0 to 6 hold core_clk flops and chain 7 holds
lite_clk flops, so no chain crosses a clock. Clock gates pass the clock while
scan_en is high. Capture is at speed. The chains are stitched in layout, so
scan_out is tied low in the RTL.

3. Data flow
============

A slot is one stored sample of one channel. It leaves the input buffer,
collects its five-line window from the line buffer and its frame-back sample
from the frame store, and passes through every stage with its channel tag.
Each stage keeps the per-channel state of its filters in four register banks,
reads the bank of the slot's channel and writes back only that bank.

Table 3 lists the units in data-flow order.

=================  ===========================================================
Module             Function
=================  ===========================================================
``yc_input``       port register, channel filter, 64-entry input buffer,
                   drop counts
``yc_linebuf``     eight SRAMs, word assembly, current, next and line-head
                   words of every line, five-line window
``yc_framestore``  AXI4 writer, reader four words ahead, read buffers,
                   frame validity, shadow settings
``yc_stall``       the registered stall
``yc_comb2d``      band-pass on five lines, correlations, C of the 2-D comb
``yc_framecomb``   C of the frame comb and the frame difference
``yc_motion``      low-passed frame difference, chroma mismatch, blend factor
``yc_blend``       blend, Y, demodulation, Cb/Cr low-pass, rounding,
                   saturation, output register
``yc_csr``         AXI4-Lite slave and registers, on lite_clk
``yc_sram``        wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
``yc_clock_gate``  wrapper of sg13g2_slgcp_1
=================  ===========================================================

4. Channel stream
=================

4.1 Slots, columns and lines
----------------------------

The functional definition below is per channel. It depends only on the
channel's stored slots in order, on its shadow settings and on the DRAM
contents, never on cycle timing, except where section 7 says so.

Every slot carries the sample x (10 bits), the flags line_start, frame_start,
phase (2 bits), vswitch and lock, and a drop mark (section 6.2). A sample
with frame_start is treated as a line start too.

Per channel the block counts the column of each slot within its line and the
line within its frame:

* a slot with frame_start starts a frame: line 0, column 0;
* a slot with line_start and without frame_start starts the next line:
  column 0, and the line count increments, saturating at 639;
* any other slot takes the next column, saturating at 1536.

Column 1536 means past the end of the store. Word w of a line holds columns 6w
to 6w+5, so words 0 to 255 cover columns 0 to 1535. A line start that finds
the line count at 639 marks that line and the rest of its frame as overrun,
and so does a column that reaches 1536. The partial last word of line 639 is
still written. Nothing is written to SRAM past word 255, and nothing is
written to DRAM past word 255 or in an overrun frame.

A channel start is the sample with frame_start that makes the channel active
(section 6.1). It clears the channel's line and column counts, its count of
lines written and its frame slot, and leaves the newest line empty. Filter
state is not cleared.

The newest line is line n. The window of a slot holds the samples at the
slot's column of lines n to n-4. The centre line is n-2.

4.2 Line store and window
-------------------------

The line buffer keeps, per channel, four stored lines L1 to L4 (lines n-1 to
n-4), each as up to 256 words with a length in words. A word holds six
samples and the context of its first sample, as Table 4 gives.

===========  ==================================================
Bits         Content
===========  ==================================================
[10i+9:10i]  sample 6w+i, i = 0 to 5
[60]         phase of sample 6w, bit 0
[61]         phase of sample 6w, bit 1
[62]         vswitch of sample 6w
[63]         lock of sample 6w
===========  ==================================================

The fields of samples that a partial last word did not receive are 0. A blank
word is all zeros.

The window of a slot at column k with word w = floor(k/6) is:

* v0 = the slot's own sample;
* vj, for j = 1 to 4, is sample k - 6w of word w of Lj, or 0 when Lj is not
  yet written since the channel's start, when w is beyond Lj's last word, or
  when k = 1536.

The centre context of the slot is taken the same way from word w of L2:
centre lock, centre vswitch and the centre phase ph = (word phase + k - 6w)
mod 4, all 0 for a blank word.

The newest line's samples are assembled into words. When a word is complete
(its sixth sample) or the line ends (the next line start of the channel),
word w of the newest line is stored. A slot that starts a line first
completes the old newest line, if it holds any sample: its partial last word
is stored, the lengths shift (L1 takes the old line's length in words) and
the count of lines written since the channel's start increments, saturating
at 4. The slot then reads its window. In every slot the window is read
before the slot's own word is stored, so vj is always from line n-j.

The store keeps, at each word w, the words w of the four newest lines since
the channel's start that reach w (lines of more than w words), in four places,
newest first. Storing word w of the newest line moves the word of place i to
place i+1 for i = 3, 2, 1, and the new word enters place 1. Line n-j, if it
reaches w, is then in place p, the number of lines among n-1 to n-j that reach
w. Where all four lines reach w, place j holds Lj. After a line shorter than
the one before it, the longer lines past its end keep their places. A place
that holds no line of the window is not read, and its word moves as a blank
word.

4.3 Frame-back sample
---------------------

The frame-back sample f of a slot is sample k - 6w of word w of the frame
store's line (frame slot b, line l) where l is the centre line's line number
and b is the frame slot one frame back (NTSC) or two frames back (PAL) from
the centre line's frame slot (section 7.2). The frame-back flag fbv is 1 when
all of these hold:

* the channel's shadow mode is 3-D;
* the centre line exists (two or more lines written since the start), is
  not overrun, and contains no slot with the drop mark (section 6.2);
* the frame slot b was valid when the centre line arrived as the newest line
  (section 7.5);
* w is at most the centre line's last word, and k < 1536;
* the centre lock is 1;
* the read of that word returned OKAY.

When fbv is 0, f is 0.

5. Separation
=============

5.1 Notation
------------

For a slot t of a channel, xj(t) is its window sample vj, f(t) and fbv(t) its
frame-back sample and flag, and ph(t), vs(t), lk(t) its centre phase,
vswitch and lock. Slot indices count the channel's own slots. Division is
written as an arithmetic right shift, which rounds toward minus infinity.
abs(a) is the absolute value and sat10(a) clamps a to 0..1023.

The results for slot tau = t - H are computed when slot t arrives, and the
output that leaves with slot t is for slot t - D. The standard, threshold and
shift that these computations use are the shadow settings that slot t
carries, while fbv, which holds the mode, is slot tau's own.

5.2 Band-pass
-------------

The band-pass of line j at slot tau has taps at even offsets only, with
binomial weights of sign alternating at each step of two samples, so that its
gain at the subcarrier is exactly 4^M:

  Bj(tau) = sum over m = -M..M of (-1)^m * C(2M, M+m) * xj(tau + 2m)

For T = 15 (M = 3) the weights at offsets -6 to 6 are -1, 6, -15, 20, -15,
6, -1. Bj fits in 16 bits signed for M = 3 and 18 bits signed for M = 4.

5.3 2-D comb
------------

The lines of inverted chroma are up = 1 and dn = 3 for NTSC and up = 0 and
dn = 4 for PAL. The centre line is 2. All values below are at slot tau, and
chroma values are in quarter-LSB units (four times the chroma in samples).

  e_up = | B2 + Bup |          e_dn = | B2 + Bdn |

The vertical chroma Cv is:

* 2 * (x2 - xup) when 2 * e_up <= e_dn;
* else 2 * (x2 - xdn) when 2 * e_dn <= e_up;
* else 2 * x2 - xup - xdn.

The horizontal chroma is Ch = (B2 + 2^(2M-3)) >> (2M - 2).

The vertical error is ev = min(e_up, e_dn) >> 2M, and the horizontal error is
eh = abs(x2(tau - 2) - x2(tau + 2)). The vertical weight wv is 4 when
2 * ev <= eh, else 3 when ev <= eh, else 1 when ev <= 2 * eh, else 0.

  C2d = (wv * Cv + (4 - wv) * Ch + 2) >> 2

5.4 Frame comb and motion
-------------------------

  dl(tau) = x2(tau) - f(tau) when fbv(tau), else 0
  Cf      = 2 * dl(tau)
  ml      = | dl(tau) + dl(tau - 2) |
  mc      = | Cf - C2d | >> 2
  m       = max(ml, mc)

With the channel's motion threshold thr (0 to 255) and motion shift sh (0 to
7), the blend factor is

  k = 16 - min(16, max(0, m - thr) >> sh)   when fbv(tau), else 0

so k is 16 for a still picture and 0 for full motion, in five bits.

5.5 Blend, Y and Cb/Cr
----------------------

  C(tau) = (k * Cf + (16 - k) * C2d + 8) >> 4
  Y(tau) = sat10((4 * x2(tau) - C(tau) + 2) >> 2)

The demodulated chroma d(tau) is s * C(tau), where s is +1 for ph = 0 and 1
and -1 for ph = 2 and 3, negated once more when ph is 1 or 3 and vs(tau) is
1. Samples with ph 0 and 2 carry Cb, and samples with ph 1 and 3 carry Cr.
The low-pass takes the five samples two apart, which carry the same
component:

  Cout(p) = sat10(512 + ((d(p-4) + 4*d(p-2) + 6*d(p) + 4*d(p+2) + d(p+4) + 32) >> 6))

5.6 Output
----------

The output that leaves with slot t is for p = t - D: ycc_y = Y(p),
ycc_c = Cout(p), ycc_c_is_cr = 1 when ph(p) is 1 or 3, ycc_channel = the
channel, ycc_line_start = the line start flag of slot p, and ycc_frame_start
= 1 when slot p starts a line and the centre line of slot p exists and is
line 0 of its frame.

Every stored slot leaves exactly once, including the first D of a channel.
Terms at slot indices before a channel's first slot are what its banks hold:
zero after rst_n, which is also the reference model's starting state, and
the state before a disable for a channel that is started again. The first
D results of a channel after rst_n therefore carry the filter response to
its first samples against zeros, and line start, frame start and c_is_cr
of 0.

5.7 Latency
-----------

The result for centre-line position p leaves with the channel's slot p + D,
where D = H + 4: the band-pass half-width plus the Cb/Cr low-pass half-width,
in both standards. For T = 15, D = 11. The pipeline adds P cycles from the
input buffer to the ``ycc_`` register, and D + P is at most 32 samples in the
worst case of back-to-back slots of one channel (P at most 19 at T = 19).

6. Input buffer
===============

6.1 Acceptance
--------------

The composite port is registered. A sample is accepted when comp_valid is
high, rst_n is high and its channel is active. A channel becomes active at a
sample with frame_start while its enable bit is set, and inactive at once
when its enable bit clears (by a write or by lite_rst_n). Samples of an
inactive channel are ignored and not counted.

The buffer holds 64 entries of an 18-bit sample (data, channel, line start,
frame start, phase, vswitch, lock), a drop mark and a channel-start mark.
The enable bit that decides a sample is the one held in the core cycle
before the sample reached the port register. One entry leaves as a
slot in every cycle that the buffer is not empty and stall_q is low.

Edge c is the c-th rising edge of clk, and cycle c follows it. The core copy
en(n) of channel n's enable bit is taken from the register domain at every
edge. A sample of channel n on the pins in cycle c-1 is captured by the port
register at edge c when comp_valid and en(n) are both 1 in cycle c-1, and it
is accepted in cycle c when

  rst_q(c) = 1  and  (active(n, c) = 1  or  frame_start = 1)

where rst_q is the registered rst_n and active(n, c) is the channel's
active bit in cycle c.

6.2 Drops
---------

When an accepted sample finds the buffer full, it is dropped and counted in
the channel's drop counter, and the channel's drop interrupt is raised. The
line start and frame start flags of dropped samples are carried to the next
stored sample of that channel, and so is the channel-start mark. That sample
is stored with the drop mark. So later lines stay aligned, and a line that
lost samples is shorter by their number. A disable ends flags and marks that
are still pending.

A line that contains a slot with the drop mark is damaged: as a centre line it
uses the 2-D result alone (section 4.3), and its frame is not valid
(section 7.5). Samples after a drop in the damaged line sit that many
columns early, and the lines next to it use them so in their 2-D terms. When several whole lines are dropped, their starts merge into
one and the line count of the frame falls behind. That frame is damaged, and
the next frame start realigns the count.

While a slot waits for a frame-back word (section 7.7), the buffer stores 64
to 66 samples after that slot before the first drop: its 64 entries and the
slots that left it before stall_q held them. Which number in that range is
free.

7. Frame store
==============

7.1 Address map
---------------

A word's DRAM address is

  BASE + channel * 4 MiB + slot * 1.25 MiB + line * 2 KiB + word * 8

where BASE is the shadow base register (16 MiB aligned). A line is written
with the base of its own frame, and its frame-back words are read with the
same base, captured with the line. NTSC uses frame
slots 0 and 1 and PAL slots 0, 1 and 2. Nothing is written or read past word
255 or line 639, so a frame can never reach another channel's store. Every
access is a single beat of 64 bits (LEN 0, SIZE 3, BURST INCR, all strobes),
with ID equal to the channel.

7.2 Frame slots
---------------

At each frame start of a channel, its frame slot advances by one, modulo 2
for NTSC and 3 for PAL. At a channel start, and when the shadow standard or
base changes, the slot returns to 0. The frame-back slot of a line in slot s
is (s + 1) mod 2 for NTSC (one frame back) and (s + 1) mod 3 for PAL (two
frames back).

7.3 Writer
----------

Every stored word of the newest line (section 4.2) is also written to the
frame store at its line and word in the current frame slot, unless the frame
is overrun. The writer keeps a queue of four words. A word that finds the
queue full is not written, and its frame is cut short. At most 255 writes
are issued without a write response, and the writer waits at that count.

7.4 Shadow settings
-------------------

The core keeps a shadow of each channel's standard, mode, motion threshold,
motion shift and of the base, loaded when the channel's frame-start slot
leaves the input buffer. The slots of a frame use the shadow of its start.
A register write or lite_rst_n therefore changes nothing until the next frame
start.

7.5 Frame validity
------------------

Each channel keeps a valid bit per frame slot. At a frame start the frame that
ends becomes valid in its slot when it started at a frame start while the
channel was active (the frame that a channel start begins included) and was
not overrun, damaged by a drop, cut short, or answered with a write error. The
slot that the new frame will write becomes not valid. A channel start, a
standard or base change, and any error response of the channel (read or write)
make every slot of the channel not valid. A write error also marks the frame
being written when the response arrives. Each frame that ends not valid is
counted in the channel's bad-frame counter and raises the bad-frame interrupt.
A frame that ends valid is not counted when a standard or base change at the
same frame start clears its slot, nor is a frame that a disable cuts off. An
error response also raises the AXI error interrupt.

A line captures the valid bit of its frame-back slot when it arrives as the
newest line, after the frame start's own updates of the valid bits, and uses
it when it is the centre line two lines later. An error response to a read
that no slot uses can arrive while a slot waits for a later read of that ID.
Its invalidation and the capture of a valid bit by that slot's line are not
ordered, and which of the two comes first is free.

7.6 Reader
----------

The reader fetches, per channel, the frame-back words of the centre line and
then of line n-1, which is the next centre line, in order from word 0 to the
line's last word. A line whose frame comb cannot be used (section 4.3 without
the lock and response conditions) is not fetched. The reader keeps at most
four words of the channel requested ahead of the slot's current word (at a
line end, word 0 of the next centre line), at most four reads of each ID
outstanding and sixteen in all, and five words per channel in a read buffer
tagged with line and word. At each line start of the channel, words of the old
centre line still buffered or in flight are discarded. At a channel start
every word of the channel still buffered or in flight is discarded, and no
line of the new frame is fetched until a frame of its own is valid (section
7.5), so a read issued before the start never gives a result. Such a read can
still be out when the new frame writes the same word.

A word lasts 38.9 cycles of a channel at the PAL rate and 24 cycles when the
pipeline drains a backlog with four channels interleaved, so four words ahead
(96 cycles or more) cover the round trip of 86 cycles (80 of DRAM latency and
6 of registers). The DRAM controller must accept sixteen outstanding reads.
A controller that holds ARREADY low stalls the pipeline but never changes a
result. At the full PAL load, a hold that goes about 90 cycles past the
four words' lead fills the input buffer, and further samples are dropped.

The lead runs out at a line start in two cases: when the newest line ends
well before its centre line, and when two line starts of a channel come
within a few slots. The reader then fetches the new centre line's first
words at the line start and the slot waits a round trip. Lines of one or two
words in all four channels with the frame comb in use can overflow the
input buffer this way.

7.7 Stall
---------

stall_q is a single register. It is set when the slot that has just left the
input buffer needs a frame-back word that the reader will fetch (fbv without
the lock and response conditions) and that is not yet in the read buffer. It
clears in the cycle after the word arrives. While it is high the whole
pipeline, the SRAM enables and the pipeline's gate enables hold, and the
input buffer keeps accepting and the AXI4 master keeps running. A slot whose
word is never fetched uses the 2-D result and never stalls.

8. Line buffer memories
=======================

SRAM 2c holds places 1 (address bit 8 = 0) and 2 (bit 8 = 1) of channel c
(section 4.2), and SRAM 2c+1 holds places 3 and 4. Address bits [7:0] are the
word. For every six slots of its channel an SRAM makes up to four accesses: it
reads both its places at word w+1, writes the new word into its first place
and the word that its first place held into its second. A place is read only
where it holds a line of the window. Word 0 is never read at a line start,
because the four word-0 writes of every line are captured in line-head
registers and are exactly the next line's word 0. The last, partial word of a
line is written in the spare accesses of the next line's first words, so a
line boundary needs at most six accesses in seven slots.

A_BM is tied high, the BIST inputs low and A_DLY high. A_DOUT goes straight
into a register beside the SRAM, because its clock to output is 6.48 ns at
the slow corner. Each SRAM is clocked 0.5 to 1.1 ns ahead of its registers.

9. Clock gating
===============

core_clk is gated at two levels. A root gate per unit is the first cell of
that unit's branch of the tree, and the leaf gates of the unit hang below
it. Every gate is a yc_clock_gate with scan_en as test enable. The seven
root gates stand in the top module as u_root_gate_input,
u_root_gate_linebuf, u_root_gate_framestore, u_root_gate_comb2d,
u_root_gate_framecomb, u_root_gate_motion and u_root_gate_blend. Each is
enabled by run_q and drives the clock input of its unit. lite_clk has no
root gate.

Table 5 lists the enables. A leaf gate of a register with a reset has the
reset in its enable, so that the reset acts while the register's own load
condition is false.

=====================================  ======================================
Gate                                   Enable
=====================================  ======================================
root, per unit                         run_q
leaf, pipeline data                    slot valid, tag match and not stall_q
leaf, filter banks and positions       slot valid, tag match and not
                                       stall_q, or reset
leaf, valid bits                       not stall_q
leaf, settings and shadows             the load condition of the register,
                                       or reset
leaf, port register                    comp_valid and the core copy of the
                                       channel's enable
leaf, input buffer entry               write of an accepted sample to that
                                       entry
leaf, reader, writer and AXI4 master   their own handshakes, never stall_q
leaf, counters                         increment, or reset
=====================================  ======================================

Only these registers are on the free-running clock: the reset boundary
register, the core copies of the enable bits, run_q with its count of quiet
cycles, stall_q, the AXI4 valid and ready output registers of the master,
and ycc_valid. Every other core_clk register is behind a root gate.

run_q is set in every cycle in which any of these work terms holds, and it
falls after four consecutive cycles, counted on the free-running clock, in
which none holds:

* rst_n is low at the port, or the registered rst_n is low;
* a channel's enable bit is set in the register domain;
* the port register holds a sample, or the input buffer is not empty;
* a pipeline valid bit is set;
* the writer queue holds a word, or a write or read is issued and not yet
  answered;
* a drop, bad-frame or AXI4 error event is still held for the register
  domain.

A response is answered once it has passed the AXI4 input register. The
enable term is taken from the register domain on lite_clk, which is the
core copy one cycle early, so the root gates pass the edge that captures a
channel's first sample (section 6.1). The port term opens the root gates for
the edge at which the registered reset acts, so a one-cycle rst_n resets
every register. A shadow setting is never a work term. A channel that is
disabled in mid-line leaves its partial word and the moves listed for it
unstored, as a channel start does, and they are not work.

The valid bits are loaded in every cycle that stall_q is low, so an empty
cycle clears them and a stall holds them, and ycc_valid is loaded every
cycle with the last stage's valid and not stall_q, so a held slot leaves
exactly once. The composite port register loads every sample of an enabled
channel, with no reset term, and acceptance is decided at its output
(section 6.1). The frame store's read-data register loads only with RVALID.
At least 90% of flops are behind a leaf gate, counted from the workload
run's activity on the final netlist.

When all channels are disabled and the block has drained, run_q is low and
every tree below a root gate stops. Only the free-running registers, the
root gates' clock pins and the register domain on lite_clk then toggle.

In the layout the root gates stand beside the clk port, so the part of the
tree above them (the port, one port buffer and the root gates) is a few
cells long. The port buffer drives the seven root gates and the free-running
tree, eight loads at most, and no delay cell or other buffer is placed
between it and a root gate. Each root gate's tree is built and balanced
below it, and the SRAM clocks tap the line buffer's branch below its root
gate. The free-running registers have their own tree, balanced to the gated
registers' mean arrival like every other tree, so reset and scan paths see
no extra skew. The enables reach the gates within one cycle: run_q is
launched at the free-running registers' clock arrival and must meet the
root gates' latch, which sees the clock about 2 ns earlier, and stall_q must
meet the leaf gates, which see it up to 1 ns earlier than the registers
(section 11).

10. Floorplan
=============

The outline is a 3:2 landscape rectangle. The core area is the synthesized
standard-cell area plus the SRAM area (eight macros of 784.48 by 191.34 um,
1.20 mm^2), divided by the starting utilization of 52%. Utilization is
measured the same way: synthesized standard-cell area plus SRAM area over
the core area.

The RTL is frozen at this outline. Its synthesis gives 860,097 um^2 of
standard cells, so the core is 2438.40 by 1629.18 um (3.973 mm^2) at 51.9%,
because the width and height are rounded up to whole sites and rows. The
die adds margins of 10.08 um at the sides and 7.56 um at top and bottom,
which keeps the 3:2 outline, and is 2458.56 by 1644.30 um (4.043 mm^2). An
RTL change after the freeze needs a reason from a report, a review or a
failing test, and keeps the outline. The changes for idle power, the reset
of the filter banks and the window selects (sections 2.2, 5.6 and 9) brought
the standard cells to 922,065 um^2, so the starting utilization at the
frozen outline was 53.4%. The area recovery that followed, for that reason,
clears the filter banks through fill counts instead of a reset on every bit
(section 2.2), keeps one copy of the window selects per channel instead of
one per window lane, and leaves the frame-back slot and base of a line
without reset. It brings the standard cells to 862,593 um^2 and the starting
utilization back to 51.9% (run record Area recovery, trial area-9). The
line-buffer and AXI4-Lite mends (sections 4.2 and 2.2) bring them to
864,479 um^2, 52.0% (commit 1b4972e, ``make area-report``).

The SRAMs form four facing pairs in the corners, one pair per channel
(north-west channel 0, north-east 1, south-west 2, south-east 3). In a north
pair the outer SRAM is flush with the north core edge in R0 and the inner one
is in MX, so the pins of both face a shared channel of 150 um that holds that
channel's line-buffer registers and the hold delay cells. A pair is then
533 um tall. South pairs are mirrored. The halo is 10 um on the pin side and
40 um elsewhere. Every A_DOUT register stands within 100 um of its pin.

The composite input is on the west edge, Y/CbCr on the east, AXI4 on the
north between the pairs, and AXI4-Lite, clocks, resets and scan on the south
between the pairs. The grid has Metal1 rails, horizontal Metal5 straps that
also cross the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps that
are the block's supply pins. TopMetal2 is left to the chip. Signals use
Metal1 to Metal5.

11. Budgets
===========

Table 6 gives the paths that set the floorplan and pipeline, at the slow
corner with 5% derates.

==========================  ==================================================
Path                        Budget
==========================  ==================================================
SRAM A_DOUT to register     6.48 ns x 1.05 + setup, with the SRAM clock
                            0.5 ns early, leaves about 2 ns
SRAM inputs, slow corner    hold 1.06 ns on A_DIN, covered by the early clock
                            and delay cells
SRAM inputs, fast corner    hold 0.41 ns
stall_q to farthest enable  about 6 ns after 1 ns of clock skew
run_q to root gate enable   about 6 ns after 2 ns of clock skew
Composite in, Y/CbCr out    4.9 ns and 4.5 ns inside the block
Composite to port gate      about 3.7 ns to the port register's gate enable
RVALID to read-data gate    about 2.5 ns to the gate enable
rst_n to free-running       about 4.1 ns to run_q and the free-running AXI4
                            registers, half the period less uncertainty
AXI4                        3.7 ns inside, register slices on every input
==========================  ==================================================
