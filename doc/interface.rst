Shinyanga-SIC interface
=======================

.. Register map and stream formats are fixed here first; the behaviour
   sections follow.

Streams
-------

Each stream beat carries one complex sample, I in TDATA[15:0] and Q in
TDATA[31:16], 16-bit two's complement. TUSER is 8 bits:

============  ======  ===================================================
bits          name    meaning
============  ======  ===================================================
3:0           subband subband of the frame
4             update  1 = update, 0 = freeze
7:5           frame   frame sequence number, modulo 8
============  ======  ===================================================

A reference frame is x_0 .. x_15 and a receive frame is d_0 .. d_15 of one
snapshot. The source gives both frames of one snapshot the same sequence
number and increments it by one for each snapshot. The residual port sends
16 beats per snapshot, port 0 first, with the TUSER of the snapshot's frames
and TLAST on the 16th beat.

Registers
---------

AXI4-Lite on ``axil_clk``, 8-bit byte address, 32-bit data. Unused bits read
as zero. An address not listed returns SLVERR, with read data zero, and a write to
it is ignored.

=======  ===============  ======  =========  ==========================================
offset   name             access  reset      fields
=======  ===============  ======  =========  ==========================================
0x00     ID               RO      0x53494301 identification
0x04     CONTROL          RW      0x0        bit 0 enable
0x08     CLEAR            WO      -          bits 15:0, 1 marks the subband for clear
0x0C     STATUS           RW1C    0x0        bit 0 framing error, bit 1 residual
                                             discard (sticky); bit 2 main domain in
                                             reset (live, read only)
0x10     SATURATION       RW1C    0x0        bits 15:0, sticky saturation per subband
0x20     EXPONENT_LO      RW      0x66666666 k of subbands 0 to 7, 4 bits each
0x24     EXPONENT_HI      RW      0x66666666 k of subbands 8 to 15
0x28     RX_SHIFT_LO      RW      0x0        receive gain shift G of subbands 0 to 7,
                                             bits 4s+2:4s
0x2C     RX_SHIFT_HI      RW      0x0        G of subbands 8 to 15
0x30     SNAPSHOTS        RO      0x0        admitted snapshots, wraps
0x34     CHANGES          RO      0x0        subband changes, wraps
0x38     FRAMING_ERRORS   RO      0x0        framing errors, wraps
0x3C     DISCARDS         RO      0x0        discarded residual snapshots, wraps
=======  ===============  ======  =========  ==========================================

A write of k below 4 stores 4 and above 8 stores 8. A write of G above 5
stores 5. CLEAR returns SLVERR while the main domain is in reset, which
marks every subband anyway. Counters and sticky bits belong to the register
domain: a reset of the main domain alone keeps them, and ``axil_rst_n``
clears them.
