Shinyanga-SIC interface
=======================

Shinyanga-SIC removes transmit leakage from 16 receive ports. You send it
snapshots of one subband, each made of 16 reference samples (the transmit
streams x_0 to x_15) and 16 receive samples (d_0 to d_15), and it returns 16
residuals per snapshot, one per receive port, after subtracting its least
squares estimate of the leakage. It keeps a separate solution for each of 16
subbands. This page describes everything you see at the macro's ports and
registers. The arithmetic behind each residual is given bit-exactly in the
specification (section Arithmetic), and the reference model follows it.

Ports
-----

All stream ports run on ``clk`` and the register port on ``axil_clk``.
``axil_clk`` runs at half the rate of ``clk`` and each of its rising edges
coincides with a rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 10 55

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - main-domain reset, active low
   * - ``axil_clk``
     - 1
     - in
     -
     - register clock, 500 MHz, rising edges aligned with every other
       ``clk`` rising edge
   * - ``axil_rst_n``
     - 1
     - in
     - async
     - register-domain reset, active low
   * - ``s_ref_tdata``
     - 32
     - in
     - clk
     - reference sample, I in bits 15:0, Q in bits 31:16
   * - ``s_ref_tuser``
     - 13
     - in
     - clk
     - {frame[7:0], update, subband[3:0]}
   * - ``s_ref_tlast``
     - 1
     - in
     - clk
     - last beat of a reference frame
   * - ``s_ref_tvalid``
     - 1
     - in
     - clk
     - reference beat valid
   * - ``s_ref_tready``
     - 1
     - out
     - clk
     - reference beat accepted
   * - ``s_rx_tdata``
     - 32
     - in
     - clk
     - receive sample, I in bits 15:0, Q in bits 31:16
   * - ``s_rx_tuser``
     - 13
     - in
     - clk
     - {frame[7:0], update, subband[3:0]}
   * - ``s_rx_tlast``
     - 1
     - in
     - clk
     - last beat of a receive frame
   * - ``s_rx_tvalid``
     - 1
     - in
     - clk
     - receive beat valid
   * - ``s_rx_tready``
     - 1
     - out
     - clk
     - receive beat accepted
   * - ``m_res_tdata``
     - 32
     - out
     - clk
     - residual, I in bits 15:0, Q in bits 31:16
   * - ``m_res_tuser``
     - 13
     - out
     - clk
     - {frame[7:0], update, subband[3:0]} of the snapshot
   * - ``m_res_tlast``
     - 1
     - out
     - clk
     - last residual of a snapshot (port 15)
   * - ``m_res_tvalid``
     - 1
     - out
     - clk
     - residual beat valid
   * - ``m_res_tready``
     - 1
     - in
     - clk
     - residual beat accepted by the downstream
   * - ``s_axil_awaddr``
     - 8
     - in
     - axil_clk
     - write byte address
   * - ``s_axil_awvalid``
     - 1
     - in
     - axil_clk
     - write address valid
   * - ``s_axil_awready``
     - 1
     - out
     - axil_clk
     - write address accepted
   * - ``s_axil_wdata``
     - 32
     - in
     - axil_clk
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - axil_clk
     - write byte strobes
   * - ``s_axil_wvalid``
     - 1
     - in
     - axil_clk
     - write data valid
   * - ``s_axil_wready``
     - 1
     - out
     - axil_clk
     - write data accepted
   * - ``s_axil_bresp``
     - 2
     - out
     - axil_clk
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``
     - 1
     - out
     - axil_clk
     - write response valid
   * - ``s_axil_bready``
     - 1
     - in
     - axil_clk
     - write response accepted
   * - ``s_axil_araddr``
     - 8
     - in
     - axil_clk
     - read byte address
   * - ``s_axil_arvalid``
     - 1
     - in
     - axil_clk
     - read address valid
   * - ``s_axil_arready``
     - 1
     - out
     - axil_clk
     - read address accepted
   * - ``s_axil_rdata``
     - 32
     - out
     - axil_clk
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - axil_clk
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``
     - 1
     - out
     - axil_clk
     - read data valid
   * - ``s_axil_rready``
     - 1
     - in
     - axil_clk
     - read data accepted
   * - ``scan_en``
     - 1
     - in
     - clk
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     - clk
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - clk
     - scan chain outputs

The register port is AXI4-Lite without the protection signals. Every stream
port follows the AXI4-Stream handshake.

Streams
-------

Beat format
~~~~~~~~~~~

Each stream beat carries one complex sample, I in TDATA[15:0] and Q in
TDATA[31:16], 16-bit two's complement with full scale at 1.0. TUSER is 13 bits:

============  =======  ===================================================
bits          name     meaning
============  =======  ===================================================
3:0           subband  subband of the frame
4             update   1 = update, 0 = freeze
12:5          frame    frame sequence number, modulo 256
============  =======  ===================================================

A reference frame is x_0 to x_15 and a receive frame is d_0 to d_15 of one
snapshot, each 16 beats with TLAST on the 16th. You give both frames of one
snapshot the same TUSER and the same frame number, and you increment the
frame number by one for each snapshot, modulo 256. The numbering may start
at any value. The two streams are independent at the beat level, so the
frames of one snapshot need not arrive together.

A source that restarts its numbering (for example after a reset of its own)
must do so together with a main reset of the macro, so that every frame that
starts after the reset has taken effect carries the new numbering (section
Main reset). The reset empties both collectors, so no frame of the old
numbering is left to meet one of the new. A restart without it can pair an
old frame with a new frame of the same number, or make the pairing drop the
wrong heads.

The residual port sends 16 beats per snapshot, the residual of port 0 first,
with the TUSER of the snapshot's frames and TLAST on the 16th beat.
Snapshots leave in the order they were admitted. While ``m_res_tready`` is
high, a snapshot's 16 residuals leave on 16 consecutive cycles.

Collection and admission
~~~~~~~~~~~~~~~~~~~~~~~~

Each input stream has a collector with room for two frames. A frame ends
at its TLAST or at its 16th beat, whichever comes first, and the next beat
starts a new frame. The oldest complete frame is the head, which waits for
admission. A frame keeps its room until it has been admitted and sent into
the array, or dropped. TREADY is low while the collector has no room left
for another beat and while its logic is in reset.

A snapshot is admitted when both heads are complete and carry the same
TUSER, the enable bit (CONTROL bit 0) is set and, for a subband change, the
change's slot on the state ring has come. The array then takes its
32 samples on 32 consecutive cycles, so at most one snapshot is admitted
every 32 cycles. The clear mark (section Clear), the forgetting exponent k
and the receive gain shift G of the snapshot's subband are all taken at one
clk edge, the admission edge, and k and G apply to that snapshot alone,
including the scaling of its residuals. A write of RX_SHIFT_LO, RX_SHIFT_HI,
EXPONENT_LO, EXPONENT_HI or CLEAR that takes effect before the admission
edge is seen by the snapshot, and one that takes effect at that edge or
later is not. For a snapshot that is not a subband change and waits for no
earlier snapshot, the admission edge is the third clk edge after the one
that accepts the last beat of the pair's later frame.

With both streams offering beats on every cycle and ``m_res_tready`` high,
one snapshot is admitted every 32 clk cycles, so each TREADY is high for 16
cycles in 32 on average. The latency from admission to the first residual
is the same for every snapshot. With TILE_LATENCY = 50, a constant of the
build (specification, section Snapshot and chain), the first residual of a
snapshot that is not a subband change and waits for no earlier one can be
taken at the 848th clk edge after the one that accepts the last beat of its
later frame.

Update and freeze
~~~~~~~~~~~~~~~~~

An update snapshot (TUSER bit 4 set) updates the subband's least squares
solution with its samples and returns the a posteriori residual, which is
d minus the prediction from the weights that include this snapshot. The
forgetting factor is 1 - 2^-k.

A freeze snapshot (TUSER bit 4 clear) returns d - W x with the stored
weights W and changes no state. It still loads its subband when the subband
changes, still counts as a snapshot and still reports saturation. Use it to
cancel with a fixed solution, for example while the leakage must not be
learned from the current samples.

A new or cleared subband starts from zero weights, and every stored diagonal
is held at or above 2^-6 of full scale (the diagonal floor). A reference
stream that is silent or very weak therefore keeps weights near zero and does
not disturb the other streams. Until a subband has seen enough snapshots to
converge, its residuals contain part of the leakage.

Receive gain shift
~~~~~~~~~~~~~~~~~~

Each subband has a receive gain shift G from 0 to 5 (registers RX_SHIFT_LO
and RX_SHIFT_HI). Receive samples are scaled by 2^G before they enter the
array, and the residual is scaled back by 2^-G in its final rounding, so the
residual has the same scale as the receive samples for every G. A larger G
lets the solution learn weaker leakage. At k = 8 with G = 0, leakage below
about -42 dBFS is never learned, and each step of G lowers that level by
about 6 dB. The receive samples times 2^G must stay below the saturation
limit given in the specification (section Saturation limit).

The stored receive terms carry the scale of G, so every change of a
subband's G marks that subband for clear (section Clear), whether a write to
RX_SHIFT_LO or RX_SHIFT_HI or the register reset makes it. The main domain
sees the new G and the mark from the same clk edge, and both are taken at
the admission edge (section Collection and admission). Whatever the edge of
the change, each snapshot of that subband uses either the old G on the old
state, with the mark kept for the subband's next snapshot, or the new G, and
the first to use the new G starts from zero weights, so the stored terms
never mix two scales. G is compared after clamping, so a write that stores
the value already held marks nothing, and neither does a byte whose WSTRB
bit is 0.

Saturation
~~~~~~~~~~

Any saturation in a snapshot's arithmetic, including a freeze quotient at
its limit and a residual clamped to 16 bits, sets the sticky bit of the
snapshot's subband in SATURATION. The snapshot's residuals still leave,
clamped. A snapshot that is later discarded still sets its bit. The
saturation is an event in the cycle in which the snapshot's last residual
reaches the buffer, 15 cycles after its first (section Residual buffer and
discards).

Subband changes
~~~~~~~~~~~~~~~

A snapshot whose subband differs from that of the snapshot admitted before
it is a subband change. So is the first snapshot after a main reset, and so
is a snapshot of the loaded subband (that of the snapshot admitted before
it) while that subband is marked for clear. The state in the tiles is
written back to the memories and the state of the snapshot's subband is
loaded through the tiles. A change waits for its slot on the
state ring. While it waits, each collector fills the room behind the waiting
frame and then holds TREADY low. A change adds at most 128 cycles to the 32
of its snapshot. The worst case is a change on every snapshot, which costs
about 104 cycles each. Snapshots of one subband in a row cost nothing extra.
Measured at the input ports with both streams offering on every cycle, the
interval between the last accepted beats of two consecutive snapshots is at
most 160 cycles, and at most 32 cycles unless one of the two snapshots
before it, or the snapshot itself, is a change. The stall of a change shows
in one of those three intervals and not always in its own, because each
collector keeps filling the room behind a waiting frame.

The cost of changes is therefore measured over groups. A group is a run of
changes in which each change comes at most two snapshots after the one
before, and its cost is the excess over 32 cycles of every interval from
the first change to two snapshots after the last. The cost of a group
divided by its number of changes is at most 128 cycles, and the worst such
figure is the throughput figure for subband changes. An isolated change is
a group of one.

Clear
~~~~~

A write to CLEAR marks the subbands whose bits are 1. The next snapshot of
a marked subband admitted after the write starts from zero weights and the
diagonal floor, and its admission removes the mark. This holds wherever the
subband's state is:

* A subband that is not loaded in the tiles is loaded with zeros at its next
  snapshot, which is a subband change anyway.
* For the loaded subband (that of the most recently admitted snapshot), the
  mark makes its next snapshot a subband change. The tiles' state is written
  back and the subband is then loaded with zeros. The snapshot waits for its
  ring slot and counts in CHANGES like any other change.
* A subband whose load is in progress already counts as loaded, and one
  whose write-back is in progress as not loaded.

Snapshots admitted before the write complete with the state they started
from. Clear marks accumulate, and a write of 0 to a bit does not remove a
mark. Every subband is marked after a main reset, and a change of a
subband's G, by a write or by the register reset, marks that subband
(section Receive gain shift).

Residual buffer and discards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual port has a buffer of 32 entries behind its output register,
and the beat held in the output register takes no entry. The array cannot
stall, so when a snapshot's residuals reach the buffer and it has fewer than
16 free entries, the whole snapshot is discarded. No beat of it leaves,
DISCARDS counts it and STATUS bit 1 is set. A snapshot never leaves in part.

The free entries are counted in the cycle in which the snapshot's first
residual reaches the buffer, two clk cycles before the first cycle in which
``m_res_tvalid`` could show that residual with the buffer and the port
empty. A beat that moves from the buffer into the output register in that
cycle still takes its entry.

You must keep ``m_res_tready`` high apart from gaps that the buffer covers.
At the full input rate a snapshot's residuals arrive every 32 cycles, and
with ``m_res_tready`` high before the gap the buffer covers it as follows
(testbench run backpressure):

=================  ==========================================  ==========
low period         phase against the snapshots                 discarded
=================  ==========================================  ==========
up to 47 cycles    any                                         none
48 cycles          low from the first cycle in which
                   ``m_res_tvalid`` is high for a snapshot      1
200 cycles         any                                         exactly 5
=================  ==========================================  ==========

Once ``m_res_tready`` is high again the buffer drains 16 entries net per
32 cycles. At a lower snapshot rate it covers longer gaps. A gap that the
buffer does not cover discards snapshots, which is reported but never
stalls the inputs.

Framing errors
~~~~~~~~~~~~~~

A collector drops a frame alone, as a framing error, when the frame ends
early (TLAST before its 16th beat), when its 16th beat has no TLAST, or when
the TUSER of any of its beats differs from that of its first beat. Beats
that follow a dropped frame start a new frame, and a collector never skips
ahead to a later TLAST. A 17-beat frame is therefore dropped, and its 17th
beat forms a one-beat frame that is also dropped.

When both heads are complete and their frame numbers differ, the older head
is dropped as a framing error. The reference head is the older when the
receive number minus the reference number, modulo 256, is 1 to 127, and the
receive head is the older when it is 128 to 255. The newer head stays and
waits for its partner. Two heads with the same number that differ in subband
or update are both dropped as framing errors. Pairing does not depend on the
enable bit.

Pairing recovers from a run of up to 127 consecutive frames dropped on one
stream, whichever stream it is. A longer run can leave the two streams
paired out of step, which the frame numbers then cannot show.

Each framing error adds one to FRAMING_ERRORS and sets STATUS bit 0. A frame
dropped by its collector is one error, an older head dropped by the pairing
is one, and a pair dropped because its halves disagree is one. Because the
halves are paired by number, a dropped frame costs its snapshot alone and
the streams never stay apart. Frames dropped by a reset are not framing
errors.

Registers
---------

Map
~~~

The registers are on ``axil_clk``, at 8-bit byte addresses with 32-bit data.
Unused bits read as zero and ignore writes. An address not listed, which
includes every address whose bits 1:0 are not zero, returns SLVERR with read
data zero, and a write to it is ignored.

=======  ===============  ======  ==========  ==========================================
offset   name             access  reset       fields
=======  ===============  ======  ==========  ==========================================
0x00     ID               RO      0x53494301  identification
0x04     CONTROL          RW      0x0         bit 0 enable
0x08     CLEAR            WO      -           bits 15:0, 1 marks the subband for clear
0x0C     STATUS           RW1C    0x0         bit 0 framing error, bit 1 residual
                                              discard (sticky); bit 2 main domain in
                                              reset (live, read only)
0x10     SATURATION       RW1C    0x0         bits 15:0, sticky saturation per subband
0x20     EXPONENT_LO      RW      0x66666666  k of subbands 0 to 7, 4 bits each
0x24     EXPONENT_HI      RW      0x66666666  k of subbands 8 to 15
0x28     RX_SHIFT_LO      RW      0x0         receive gain shift G of subbands 0 to 7,
                                              bits 4s+2:4s
0x2C     RX_SHIFT_HI      RW      0x0         G of subbands 8 to 15
0x30     SNAPSHOTS        RO      0x0         admitted snapshots, wraps
0x34     CHANGES          RO      0x0         subband changes, wraps
0x38     FRAMING_ERRORS   RO      0x0         framing errors, wraps
0x3C     DISCARDS         RO      0x0         discarded residual snapshots, wraps
=======  ===============  ======  ==========  ==========================================

Fields
~~~~~~

Subband s has bits 4s+3:4s of EXPONENT_LO (s = 0 to 7) or bits
4(s-8)+3:4(s-8) of EXPONENT_HI, and bits 4s+2:4s or 4(s-8)+2:4(s-8) of
RX_SHIFT_LO or RX_SHIFT_HI. A write of k below 4 stores 4 and above 8 stores
8. A write of G above 5 stores 5. Reads return the stored value. A write
that changes a stored G also marks that subband for clear (section Receive
gain shift).

A read of CLEAR returns zero with OKAY. A write to a read-only register (ID,
the counters) is ignored and returns OKAY. In STATUS and SATURATION, writing
1 to a sticky bit clears it, and writing 1 to STATUS bit 2 has no effect.
The counters are 32 bits, count every event and wrap at 2^32.

STATUS bit 2 is set while the main domain is in reset, from an edge shortly
after the reset takes effect to the edge at which the stream ports are ready
again or one clk cycle later (section Main reset gives both edges). CLEAR
returns SLVERR while that bit is set and marks nothing, because the reset
marks every subband anyway.

Counters and sticky bits belong to the register domain. A reset of the main
domain alone keeps them, and ``axil_rst_n`` clears them. An event reaches
its counter or sticky bit within 4 clk cycles. The discard of a snapshot is
an event in the cycle in which its first residual reaches the buffer, and
its saturation one in the cycle in which its last does (section Saturation),
so a snapshot that a main reset drops before then sets and counts nothing.
An event in the last 4 clk cycles before a main reset takes effect may or
may not be counted.

Accesses
~~~~~~~~

The port handles one write and one read at a time, and the two proceed
independently. A write takes effect at the ``axil_clk`` edge that completes
the later of its AW and W handshakes, and a master that holds BREADY high
completes the response at the first or second ``axil_clk`` edge after it. A
read samples the register at the edge that completes its AR handshake, and
a master that holds RREADY high completes the response at the first or
second ``axil_clk`` edge after it. The port may wait for both AWVALID and
WVALID before it raises either ready. Responses stay valid until accepted,
and a new request of the same kind is accepted only at an edge after the one
that completes the previous response.

Only the bytes whose WSTRB bit is 1 are written. This applies to clearing
sticky bits and to the bits of CLEAR, and each k or G field lies in a single
byte and is clamped as written. A write with WSTRB zero changes nothing and
returns OKAY, except that a write to CLEAR during a main reset still returns
SLVERR.

The main domain sees a register's new value from the clk edge at which the
write takes effect. Hardware and bus can meet on one register or one
subband's state as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests that meet
     - outcome
   * - a write and a read of one register at the same edge
     - the read returns the old value
   * - an event that sets a sticky bit and a write of 1 to that bit at the
       same edge
     - the bit stays set
   * - an event and a read of its counter or sticky bit at the same edge
     - the read returns the old or the new value (order free)
   * - a write of CONTROL and the last beat of a snapshot pair's later
       frame
     - a write that takes effect at or before the edge that accepts that
       beat is seen by the pair's admission, and a later one is not
   * - a write of EXPONENT at the admission edge of a snapshot of that
       subband (section Collection and admission)
     - the snapshot uses the old k, and the subband's next snapshot the new k
   * - a change of G, by a write or by the register reset, at the admission
       edge of a snapshot of that subband
     - the snapshot uses the old G on the old state and is not cleared by
       the change. The mark stays, so the subband's next snapshot uses the
       new G and starts from zero weights
   * - a write that changes G while a snapshot of that subband waits for
       admission (for its ring slot or for the array to take it)
     - the snapshot uses the new G and starts from zero weights. If the
       subband is loaded, the snapshot becomes a subband change and waits
       for a ring slot
   * - a write of CLEAR at the admission edge of a snapshot of that subband
     - the snapshot is not cleared by the write, and the mark clears the
       subband's next snapshot
   * - a write of CLEAR for the loaded subband while snapshots of it are in
       flight
     - those snapshots complete with the state they started from, and the
       subband's next snapshot is a subband change that loads zeros
   * - two writes of CLEAR, or a write of CLEAR and a write that changes G,
       for one subband before its next snapshot
     - the marks accumulate, and that snapshot starts from zero weights once
   * - a write that changes G during a main reset
     - the write returns OKAY and stores G, and the subband starts from zero
       weights because the reset has marked it
   * - a write of EXPONENT during a main reset
     - the write returns OKAY and stores k, and the first snapshots after
       the reset use the new k
   * - a read of STATUS or a write of CLEAR at the edge at which STATUS
       bit 2 rises or falls
     - the access sees the bit as it was before that edge (section Main
       reset)
   * - a write whose handshake completes at the edge at which a register
       reset takes effect
     - no response, and the main domain uses the written value until the
       registers reset one ``axil_clk`` edge later. A write that changes G
       marks the subband, and the reset marks it again if it returns G to 0
       (section Register reset)

Enable
~~~~~~

The enable bit is sampled once, when a complete and matching pair is
offered for admission, and a pair offered with the enable set is admitted
even if the enable is cleared while it waits (for example for its ring
slot). A snapshot already admitted always completes, so clearing the enable
in the middle of a snapshot stops admission after that snapshot and any pair
already offered. While the enable is clear, frames are collected and paired until both collectors are full,
and TREADY then stays low. Setting the enable admits the waiting pair.

Resets
------

Each clock domain has its own active-low reset, sampled by a two-stage
synchronizer, so both its assertion and its release take effect at the second
rising edge of that domain's clock after the change. Hold each reset low for
at least 4 cycles of its clock, and keep both clocks running during reset.
The two resets need no order, and you assert both at power-up. Asserted
together or overlapping, each acts as it does alone. No port accepts a
transfer while the logic behind it is in reset.

Main reset
~~~~~~~~~~

A main reset alone, at any point in the traffic, does the following:

* Every snapshot in flight is dropped, with the frames in the collectors and
  any residuals in the buffer. Beats accepted before the reset took effect
  belong to dropped frames.
* Every swap in progress is dropped and every subband is marked for clear,
  so each subband starts from zero weights at its next snapshot. The first
  snapshot after the reset is a subband change.
* ``s_ref_tready`` and ``s_rx_tready`` go low when the reset takes effect.
  Both rise again once the end of the reset has had time to pass the whole
  tile chain, at the edge given below counted from the last rise of
  ``rst_n``, also when ``rst_n`` fell again before an earlier rise reached
  that edge.
* ``m_res_tvalid`` goes low when the reset takes effect and stays low until
  the first residual of a snapshot admitted after the reset.
* The registers, counters and sticky bits keep their values, and the enable
  stays as it was. STATUS bit 2 is set for the duration and CLEAR returns
  SLVERR. Every other register access proceeds as usual.

The edges below are exact for every reset length from the 4-cycle minimum
(testbench runs reset_edges and main_reset). Count the rising edges of
``clk`` from the first one after ``rst_n`` changes, which is edge 1.
``axil_clk`` rises with every other one of them, and a register access
completes at an ``axil_clk`` edge.

=====================================  =====================================
event                                  ``clk`` edge
=====================================  =====================================
``rst_n`` falls: the reset takes       2, both TREADYs and ``m_res_tvalid``
effect                                 are low after it
``rst_n`` falls: STATUS bit 2 rises    3 or 4, whichever is an ``axil_clk``
                                       edge
``rst_n`` rises: both TREADYs rise     22, and a waiting beat is accepted at
                                       edge 23
``rst_n`` rises: STATUS bit 2 falls    22 or 23, whichever is an
                                       ``axil_clk`` edge
=====================================  =====================================

A read of STATUS or a write to CLEAR whose handshake completes at the edge
at which bit 2 changes still sees the bit as it was before that edge. So
after ``rst_n`` falls, an access completed at edge 4 or earlier sees bit 2
clear (CLEAR returns OKAY) and one completed at edge 5 or later sees it set
(CLEAR returns SLVERR). After ``rst_n`` rises, an access completed at edge
23 or earlier sees bit 2 set, and one completed at edge 24 or later sees it
clear, so that CLEAR returns OKAY and marks its subbands. Bit 2 falls at the
edge at which the TREADYs rise or one cycle later, never before.

A beat offered from the first cycle after ``rst_n`` rises waits for TREADY
and is accepted at edge 23, where it starts a frame. If your source was in
the middle of a frame, the rest of that frame is dropped as a framing error
and the pairing rule drops its partner, so traffic resumes with the next
snapshot of each stream. A main reset is also the only point at which your source may restart
its frame numbering (section Beat format).

Register reset
~~~~~~~~~~~~~~

A register reset alone returns every register to its reset value, which
clears the enable, the counters and the sticky bits and sets k to 6 and G to
0. The AXI4-Lite ready and valid outputs drop when the reset takes effect,
at the second ``axil_clk`` edge after ``axil_rst_n`` falls, and the
registers take their reset values at the third. A transaction in progress
when the reset takes effect is lost without a response, so reset your bus
master with it. Note that a write whose handshake completes at that second
edge still holds its value until the third, and the main domain uses it for
those two ``clk`` cycles. A write that changes G there marks the subband as
any such write does, and the reset marks it again if it returns G to 0. A
write that sets the enable there lets one waiting pair be offered, and that
pair is admitted with k = 6 and G = 0.

A request offered at or before the third ``axil_clk`` edge after
``axil_rst_n`` rises (for a write, with both AWVALID and WVALID) is accepted
at the fourth and sees the reset values.

The main domain keeps running. The snapshot in progress completes, the
snapshots in flight leave as residuals with the k and G they were admitted
with, and admission stops after any pair already offered, until you set
the enable again. A pair admitted after the third edge uses k = 6 and
G = 0. Events during the register reset are not counted. The stream ports
are not affected, so a beat offered in the first cycle after ``axil_rst_n``
rises is accepted at once if its collector has room, and the residual port
goes on sending.

The reset marks for clear every subband whose G it changes, from the third
edge, as a write that changes G does (section Receive gain shift). The first
snapshot of such a subband admitted with G = 0 therefore starts from zero
weights, and no write of CLEAR is needed before you set the enable again.

Reset cases in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is tested alone, in traffic, and with an access on every port in
the first cycle after it ends. The testbench runs are these. The four-state
reset simulation (``make check-reset``, on the RTL and on the synthesized
netlists) adds power-up with tile 15's reset bit
at 1 ahead of the reset wave, and ``rst_n`` asserted again one cycle after
a release, both with TREADY and STATUS bit 2 checked at every edge up to
edge 22 after the last release.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - case
     - run
   * - both resets together at power-up, TREADY at edge 22
     - every run
   * - ``rst_n`` alone in traffic, the reference stream in the middle of a
       frame, CLEAR and STATUS across the release
     - main_reset
   * - ``rst_n`` alone, five times, one of them 4 cycles long, with STATUS
       and CLEAR at the edges of bit 2 and a write of EXPONENT during the
       reset
     - reset_edges
   * - first cycle after ``rst_n`` rises: a beat on the reference and the
       receive port, ``m_res_tready`` rising after a stall across the reset,
       and a STATUS read and CLEAR write
     - reset_edges
   * - ``axil_rst_n`` alone with the streams running, requests waiting
       across the release
     - axil_reset
   * - ``axil_rst_n`` alone while a pair of a subband with G not 0 waits
       for its ring slot, admitted after the reset from zero weights
     - axil_reset_waiting
   * - ``axil_rst_n`` alone with a CONTROL write completing where it takes
       effect
     - reset_edges
   * - first cycle after ``axil_rst_n`` rises: a beat on the reference and
       the receive port, ``m_res_tready`` rising after a stall, and a read
       and a write
     - reset_edges

Timing at the ports
-------------------

Port delays count from the mean clock arrival at the port registers inside
the macro, and the macro's timing model carries the clock insertion delay to
your clock pin. A handshake signal that runs against its interface's data
direction has the interface's budget.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - clock
     - input max
     - output max
     - notes
   * - ``s_ref_*``
     - clk
     - 500 ps
     - 500 ps
     - min 0 ps
   * - ``s_rx_*``
     - clk
     - 400 ps
     - 400 ps
     - min 0 ps
   * - ``m_res_*``
     - clk
     - 450 ps
     - 450 ps
     - min 0 ps
   * - ``s_axil_*``
     - axil_clk
     - 800 ps
     - 800 ps
     - min 0 ps
   * - ``rst_n``, ``axil_rst_n``
     -
     -
     -
     - asynchronous, synchronized inside
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     -
     -
     - timed in shift mode only, 10 ns

In functional operation ``clk`` runs at 1.0 GHz and ``axil_clk`` at 500 MHz.
In scan shift both run at 100 MHz with ``scan_en`` high, and eight scan
chains run from ``scan_in[n]`` to ``scan_out[n]``.
