..
   ----------------------------------------------------------------------------
   interface.rst : ports, stream formats and registers of burst_rx
   ----------------------------------------------------------------------------

=================
burst_rx interface
=================

1 Ports
=======

The ports of burst_rx are listed below. Inputs on the west edge belong to the
input stream, the output stream and APB lie on the east edge, and scan, clock
and reset on the south edge.

.. table:: Ports

   ====================  ===  =====  =====  ==================================================
   Port                  Dir  Width  Clock  Function
   ====================  ===  =====  =====  ==================================================
   clk                   in   1             core clock, 117.5 MHz
   rst_n                 in   1             core reset, asynchronous assert, low active
   s_axis_tdata          in   64     clk    four bins, bin 4j+i in bits 16i+15:16i
   s_axis_tvalid         in   1      clk    input beat valid
   s_axis_tready         out  1      clk    input beat accepted
   s_axis_tlast          in   1      clk    last beat of a frame (beat 127)
   s_axis_tuser          in   5      clk    block exponent, read on beat 0
   m_axis_tdata          out  64     clk    message beat
   m_axis_tvalid         out  1      clk    output beat valid
   m_axis_tready         in   1      clk    output beat accepted
   m_axis_tlast          out  1      clk    last beat of a message
   pclk                  in   1             APB clock, 50 MHz, asynchronous to clk
   presetn               in   1             APB reset, asynchronous assert, low active
   apb_addr              in   12     pclk   byte address, bits 1:0 ignored
   apb_sel               in   1      pclk   select
   apb_enable            in   1      pclk   access phase
   apb_write             in   1      pclk   write
   apb_wdata             in   32     pclk   write data
   apb_rdata             out  32     pclk   read data
   apb_ready             out  1      pclk   transfer done
   apb_slverr            out  1      pclk   transfer error
   apb_irq               out  1      pclk   interrupt, level
   scan_en               in   1             scan shift enable
   test_mode             in   1             test mode, bypasses the reset synchronisers
   scan_in               in   16            scan chain inputs, chain 15 on pclk
   scan_out              out  16            scan chain outputs
   ====================  ===  =====  =====  ==================================================

2 Input stream
==============

A frame is 128 beats of four bins each (bins 4j to 4j+3 in beat j), with the
block exponent on ``s_axis_tuser`` of beat 0 and tlast on beat 127. I is in the
low byte and Q in the high byte of each 16-bit bin, both two's complement. Bin
phases are referred to the centre of the frame (specification, section 3.1). A
frame with tlast on another beat, or without tlast on beat 127, is discarded and
counted (specification, section 3.1). The slice takes at most one beat in four
cycles, so a frame takes at least 512 cycles.

3 Output stream
===============

A message is one header beat followed by L / 8 soft-bit beats, tlast on the
last. The header and soft-bit formats are given in the specification,
section 8.3. ``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid``
is high and ``m_axis_tready`` low.

4 Registers
===========

Registers are 32 bits wide at word addresses. Unlisted bits read as 0 and
ignore writes. An access to an unlisted address completes with ``apb_slverr``
set and read data 0; a write to a read-only register is ignored and completes
without error. Every access while the core is in reset completes with
``apb_slverr`` set and read data 0.

.. table:: Register map

   =======  =====================  ======  ============  ==========================================
   Offset   Name                   Access  Reset         Fields
   =======  =====================  ======  ============  ==========================================
   0x00     ID                     RO      0x42525801    identification
   0x04     BUILD                  RO      see fields    3:0 LANES, 15:8 queue depth (16), 23:16 burst table entries (64)
   0x08     CTRL                   RW      0x00000001    0 ENABLE: accept the input stream
   0x0C     IRQ_STATUS             W1C     0             0 MESSAGE, 1 MALFORMED, 2 CAND_DROPPED, 3 BURST_DROPPED
   0x10     IRQ_ENABLE             RW      0             same bits as IRQ_STATUS
   0x14     DETECT                 RW      0x00006063    2:0 LEAK (3), 7:4 ENERGY_SHIFT (6), 15:8 THRESHOLD (96)
   0x18     SEARCH                 RW      0x0000031C    5:0 DUE_DELAY (28), 10:8 SEARCH_COUNT (3)
   0x1C     CORR_THRESHOLD         RW      0x00002EE0    19:0 (12000)
   0x20     PAYLOAD                RW      0x00000008    5:0 LEN8, payload length L / 8, used as 4 to 32
   0x24     COMBINE                RW      0x04000003    4:0 MATCH_DISTANCE (3), 27:16 MATCH_WINDOW (1024)
   0x30     FRAME_COUNT            RO      0             15:0 complete frames since reset, mod 2^16
   0x34     SEARCH_CYCLES          RO      0             15:0 cycles of the most recent search
   0x40     MALFORMED_COUNT        RO      0             15:0
   0x44     CAND_POSTED_COUNT      RO      0             15:0
   0x48     CAND_DROPPED_COUNT     RO      0             15:0 dropped, queue full
   0x4C     CAND_DUPLICATE_COUNT   RO      0             15:0 dropped, within 2 bins
   0x50     SEARCHES_DONE          RO      0             15:0
   0x54     WINNER_REJECTED_COUNT  RO      0             15:0
   0x58     BURST_ALLOCATED_COUNT  RO      0             15:0
   0x5C     BURST_DROPPED_COUNT    RO      0             15:0
   0x60     MESSAGE_COUNT          RO      0             15:0 messages whose last beat was sent
   =======  =====================  ======  ============  ==========================================

Counters are 16 bits and wrap. An IRQ_STATUS bit is set by its event and
cleared by writing 1, and an event in the same cycle as the clearing write
leaves the bit set. Bit 0 (MESSAGE) is set when a message's last beat is sent.
``apb_irq`` is high while any bit is set in both IRQ_STATUS and
IRQ_ENABLE, two to three pclk cycles after the core sets it. A configuration
write takes effect in the core cycle after the write is accepted. PAYLOAD.LEN8
reads back as written; values below 4 act as 4 and above 32 as 32.

Write SEARCH and PAYLOAD only while no candidate is queued, no burst is active
and no message waits; otherwise the searches, lengths and soft bits of those
candidates, bursts and messages are free. The core reads SEARCH_COUNT at each
search, L at each payload frame and the message length from PAYLOAD when it
forms a message.

5 Register access timing
========================

An access is carried to the core by a four-phase handshake. The bridge holds
address, data and direction, raises its request, and completes the APB transfer
with ``apb_ready`` when the core's acknowledge arrives. An access therefore
takes a few clk and pclk cycles of wait states.
