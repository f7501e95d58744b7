.. ============================================================================
.. interface.rst  Ports and registers of sandspit_yc
.. ============================================================================

=====================================
sandspit_yc interface
=====================================

1. Ports
========

Every port is registered at the block boundary, and no input reaches an
output without a register. Table 1 lists the clock, reset and test ports.

================  =====  =====  ==========================================
Port              Dir    Width  Description
================  =====  =====  ==========================================
clk               in     1      core clock, 115 MHz
lite_clk          in     1      register clock, clk divided by two
rst_n             in     1      core reset, active low, synchronous to clk,
                                registered at the boundary
lite_rst_n        in     1      register reset, active low, synchronous to
                                lite_clk, registered at the boundary
scan_en           in     1      scan shift enable
scan_in           in     8      scan chain inputs
scan_out          out    8      scan chain outputs (tied low in RTL)
irq               out    1      interrupt, on lite_clk, active high
================  =====  =====  ==========================================

Table 2 lists the composite input, sampled on clk. A sample is presented for
one cycle with comp_valid high. There is no ready: the block stores or drops
every sample of an active channel.

==================  =====  ==================================================
Port                Width  Description
==================  =====  ==================================================
comp_valid          1      sample present
comp_data           10     composite sample, unsigned
comp_channel        2      channel 0 to 3
comp_line_start     1      first sample of a line
comp_frame_start    1      first sample of a frame (a line start too)
comp_phase          2      subcarrier phase of the sample in quarter cycles
comp_vswitch        1      PAL V-axis sign of the line (0 for NTSC)
comp_lock           1      subcarrier lock of the line
==================  =====  ==================================================

Table 3 lists the Y/CbCr output, driven from registers on clk. A result is
presented for one cycle with ycc_valid high, and is never held or repeated.
The other outputs keep their last value while ycc_valid is low, except
during rst_n, when they may change.

==================  =====  ==================================================
Port                Width  Description
==================  =====  ==================================================
ycc_valid           1      result present
ycc_y               10     luma
ycc_c               10     Cb or Cr, offset binary (512 is zero)
ycc_c_is_cr         1      1 when ycc_c is Cr
ycc_channel         2      channel
ycc_line_start      1      first result of a centre line
ycc_frame_start     1      first result of a frame's first line
==================  =====  ==================================================

The AXI4 master on clk carries the frame stores. Its address is 32 bits, its
data 64 bits and its ID 2 bits, equal to the channel. Every transfer is a
single beat (AxLEN 0, AxSIZE 3, AxBURST INCR, WSTRB all ones, WLAST 1), so
no burst crosses a 2 KiB line. Inputs pass through register slices. Table 4
lists the ports.

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
m_axi_awid          out    2      write ID, the channel
m_axi_awaddr        out    32     write address
m_axi_awlen         out    8      0
m_axi_awsize        out    3      3
m_axi_awburst       out    2      1 (INCR)
m_axi_awvalid       out    1
m_axi_awready       in     1
m_axi_wdata         out    64     one frame-store word
m_axi_wstrb         out    8      all ones
m_axi_wlast         out    1      1
m_axi_wvalid        out    1
m_axi_wready        in     1
m_axi_bid           in     2
m_axi_bresp         in     2      OKAY (0) or an error
m_axi_bvalid        in     1
m_axi_bready        out    1
m_axi_arid          out    2      read ID, the channel
m_axi_araddr        out    32     read address
m_axi_arlen         out    8      0
m_axi_arsize        out    3      3
m_axi_arburst       out    2      1 (INCR)
m_axi_arvalid       out    1
m_axi_arready       in     1
m_axi_rid           in     2
m_axi_rdata         in     64
m_axi_rresp         in     2      OKAY (0) or an error
m_axi_rlast         in     1
m_axi_rvalid        in     1
m_axi_rready        out    1
==================  =====  =====  ===========================================

The master issues at most four reads of each ID and sixteen in all, and at
most 255 writes without a write response. It expects read data of one ID in
request order. Responses of different IDs may interleave in any order. Write
responses are only counted for errors, and bready is high whenever the block
is out of reset, that is from the second rising edge of clk after rst_n
rises. Every AXI4 valid and ready output is low from the first rising edge
at which rst_n is low. The write address and data of a word are presented
together and may be accepted in either order. The DRAM controller must
accept sixteen outstanding reads.

The AXI4-Lite slave on lite_clk carries the registers. Its address is 12 bits
and its data 32 bits. Table 5 lists the ports.

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
s_axil_awaddr       in     12     write address (bits [1:0] ignored)
s_axil_awvalid      in     1
s_axil_awready      out    1
s_axil_wdata        in     32
s_axil_wstrb        in     4      byte enables
s_axil_wvalid       in     1
s_axil_wready       out    1
s_axil_bresp        out    2      always OKAY
s_axil_bvalid       out    1
s_axil_bready       in     1
s_axil_araddr       in     12     read address (bits [1:0] ignored)
s_axil_arvalid      in     1
s_axil_arready      out    1
s_axil_rdata        out    32
s_axil_rresp        out    2      always OKAY
s_axil_rvalid       out    1
s_axil_rready       in     1
==================  =====  =====  ===========================================

The slave takes a write when both s_axil_awvalid and s_axil_wvalid are high
and no write response is pending, raising s_axil_awready and s_axil_wready
together for one cycle. The write response follows in the next cycle and is
held until s_axil_bready. A read is taken when no read response is pending,
and its data follows in the next cycle, held until s_axil_rready. Reads and
writes are independent. A read and a write of one register in the same cycle
return the old value.

2. Registers
============

Table 6 lists the registers. Offsets are bytes. Unmapped offsets and
reserved bits read as zero and ignore writes. Read-only fields ignore
writes. Bytes with a clear strobe are not written.

======  =============  ====  ===========  =======================================
Offset  Name           Type  Reset        Fields
======  =============  ====  ===========  =======================================
0x000   ID             RO    0x59430001   block identity
0x004   CTRL           RW    0x00000000   [3:0] channel enable
0x008   BASE           RW    0x00000000   [31:24] frame-store base, 16 MiB
                                          aligned; [23:0] read as 0
0x00C   IRQ_STATUS     W1C   0x00000000   [3:0] drop, [7:4] bad frame,
                                          [11:8] AXI4 error, one bit a channel
0x010   IRQ_ENABLE     RW    0x00000000   [11:0] enables of IRQ_STATUS bits
0x014   STATUS         RO    0x00000000   [3:0] channel active
0x018   BUFFER_PEAK    RO    0x00000000   [6:0] highest input-buffer
                                          occupancy since rst_n
0x020   CH0_CFG        RW    0x00021000   see Table 7
0x024   CH0_DROPS      RO    0x00000000   [15:0] dropped samples, saturating
0x028   CH0_FRAMES     RO    0x00000000   [15:0] bad frames, saturating
0x030   CH1_CFG ...                       as channel 0, at 0x030 to 0x038
0x040   CH2_CFG ...                       as channel 0, at 0x040 to 0x048
0x050   CH3_CFG ...                       as channel 0, at 0x050 to 0x058
======  =============  ====  ===========  =======================================

Table 7 gives the fields of CHn_CFG. The core takes them into the channel's
shadow at the channel's next frame start.

=======  ===========  ======  ===============================================
Bits     Name         Reset   Description
=======  ===========  ======  ===============================================
[0]      standard     0       0 NTSC (frame comb one frame back), 1 PAL (two)
[1]      mode         0       0 motion-adaptive 3-D, 1 2-D comb only
[15:8]   threshold    0x10    motion threshold thr
[18:16]  shift        2       motion shift sh
=======  ===========  ======  ===============================================

irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. An event sets
its IRQ_STATUS bit. When an event and a write of one to the same bit meet in
one cycle, the bit stays set. The counters, STATUS and BUFFER_PEAK live in
the core domain: rst_n clears them and lite_rst_n does not. A counter moves at most every
other core cycle, by one or two, so a read sees a value that it held.

3. Resources that requests share
================================

Table 8 gives the outcome wherever two requests can meet on one address or
resource.

===========================================  ====================================
Case                                         Outcome
===========================================  ====================================
AXI4-Lite read and write of one register     the read returns the old value
in one cycle
IRQ_STATUS write of one and a new event on   the bit stays set
the same bit
CTRL enable set and a frame start of that    the sample is accepted only if the
channel in one cycle                         enable was set in an earlier cycle
CTRL enable cleared while slots of the       they finish with their shadow
channel are in the buffer                    settings and all leave
CHn_CFG or BASE written mid-frame            takes effect at the next frame start
                                             of the channel
CHn_CFG or BASE written within two core      takes effect at that frame start or
cycles of a frame-start slot leaving the     the next; which one is free
input buffer
Input buffer full                            the arriving sample is dropped,
                                             counted and marked (spec section 6)
Frame-store write and read of one address    a read whose word a slot uses
while the channel runs                       never meets a write of that word in
                                             frames of three lines or more. A
                                             prefetch that no slot uses can, and
                                             its data is discarded, so the order
                                             is free
Frame-store read and the new frame's write   can occur; the order is free, and
of one word, in frames of one or two lines   the slot uses the data that the read
                                             returns
Frame-store write after a channel start and  can occur when the first lines after
a read of the same word issued before it     the start are short (bench case
                                             restart: three words of frame slot
                                             0, line 2). The read's data is
                                             discarded when it arrives, so the
                                             order is free: every result,
                                             counter, interrupt and request is
                                             the same with the data from before
                                             or after the write
Reads of different IDs                       any order among IDs, request order
                                             within an ID
Write queue full                             the word is not written and its
                                             frame is not valid
===========================================  ====================================
