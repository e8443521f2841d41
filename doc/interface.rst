Mayhaw-DDM interface
====================

This note gives what is seen at the ports and registers of ``ddm_demux``, fully
enough to verify the block from. The function behind them is in the
specification (*Mayhaw-DDM specification*).

Ports
-----

All data ports are on ``core_clk`` except the ring ports, which are on
``ring_clk``. Bus bit 0 lies at the west end of each group on the south edge.

==================  ====  =====  =====  ====================================================
port                dir   width  edge   function
==================  ====  =====  =====  ====================================================
``core_clk``        in    1      north  core clock, 1.5 GHz or 1.6 GHz by grade
``core_rst_n``      in    1      north  core reset, active low, asserted asynchronously
``ring_clk``        in    1      north  100 MHz ring clock, asynchronous to ``core_clk``
``ring_rst_n``      in    1      north  ring reset, active low, asserted asynchronously
``cube_tdata``      in    256    south  cube beat, eight receivers
``cube_tuser``      in    6      south  tile number, constant over a tile
``cube_tvalid``     in    1      south  AXI4-Stream valid
``cube_tlast``      in    1      south  marks beat 2,047 of a tile
``cube_tready``     out   1      south  AXI4-Stream ready
``cand_data``       in    32     south  candidate word
``cand_valid``      in    1      south  valid
``cand_ready``      out   1      south  ready
``res_tdata``       out   512    south  result beat
``res_tvalid``      out   1      south  AXI4-Stream valid
``res_tlast``       out   1      south  marks beat 3 of a packet
``res_tready``      in    1      south  AXI4-Stream ready
``ring_in_data``    in    32     north  ring frame from the previous node
``ring_in_valid``   in    1      north  frame valid
``ring_out_data``   out   32     north  ring frame to the next node
``ring_out_valid``  out   1      north  frame valid
``scan_en``         in    1      north  scan shift enable, 0 in functional mode
``scan_mode``       in    1      north  scan mode, 0 in functional mode
``scan_in``         in    20     north  scan chain inputs
``scan_out``        out   20     north  scan chain outputs
==================  ====  =====  =====  ====================================================

The south edge carries 814 pins in the order cube, candidates, results. The
control bits of the cube and candidate interfaces sit at the east end of their
data bus and those of the results at its west end.

Handshakes
~~~~~~~~~~

A transfer on the cube, candidate and result interfaces happens in a cycle in
which valid and ready are both high. ``cube_tready`` and ``cand_ready`` are
registered, and either can fall while valid is low. ``cand_ready`` never
depends on valid. From release 1.6 ``cube_tready`` falls in the cycle after a
transfer with ``cube_tlast`` when no half is left for the next tile
(*Mayhaw-DDM specification*, Cube framing), and otherwise never depends on
valid.
``res_tvalid`` stays high, with ``res_tdata`` and ``res_tlast`` unchanged, until
``res_tready`` is seen high. No port accepts a transfer while the logic behind
it is in reset: ``cube_tready``, ``cand_ready`` and ``res_tvalid`` are low while
the core is in reset, and ``ring_out_valid`` is low while the ring is in reset.

Cube stream
-----------

A tile is 2,048 beats, range-major with Doppler fastest: beat ``n`` holds range
bin ``n[10:8]`` and Doppler bin ``n[7:0]``. Receiver ``r`` is in bits
``[32r+31:32r]``, I in ``[32r+15:32r]`` and Q in ``[32r+31:32r+16]``, both Q1.15.
``cube_tuser`` carries the tile number modulo 64 and is read on the first beat.

Candidate word
--------------

==========  ==============  =====================================================
bits        field           meaning
==========  ==============  =====================================================
[4:0]       ``bin``         Doppler bin within the band, 0 to 31
[7:5]       ``range``       range bin
[8]         ``last``        last candidate of the tile: frees the tile after it
[9]         ``release``     release only: frees the tile, gives no result
[15:10]     ``tile``        tile number modulo 64
[31:16]     ``tag``         returned in the result header
==========  ==============  =====================================================

A word with both ``last`` and ``release`` set is a release.

Result packet
-------------

A packet is four beats; ``res_tlast`` marks beat 3. Beat 0 is the header.
Beats 1, 2 and 3 carry channels 0-15, 16-31 and 32-47, channel ``c = 8m + r``
(transmitter ``m``, receiver ``r``) in bits ``[32(c mod 16)+31 : 32(c mod 16)]``,
I low and Q high, as on the input.

Header, beat 0 (bits not listed are 0):

======================  ==================  =====================================================
bits                    field               meaning
======================  ==================  =====================================================
[10:0]                  ``doppler``         unwrapped Doppler bin ``256 f + d``, two's complement
[15:11]                 (sign)              copies of bit 10
[18:16]                 ``range``           range bin of the candidate
[29:24]                 ``tile``            tile number
[47:32]                 ``tag``             tag of the candidate
[50:48]                 ``hypothesis``      winning hypothesis ``h*`` (fold ``h* - 3``)
[54:52]                 ``beam``            winning beam
[58:56]                 ``rotation``        band rotation ``s``
[71:64]                 ``d``               Doppler bin before unwrapping, ``32 s + bin``
[115:96]                ``peak``            peak magnitude of the winner
[128]                   ``rotation_tie``    another rotation had the same least empty-pair energy
[129]                   ``hypothesis_tie``  another hypothesis had the same peak
[160+32h+19 : 160+32h]                      peak of hypothesis ``h``, ``h = 0..5``
======================  ==================  =====================================================

Register ring
-------------

A frame is one 32-bit word: ``[31]`` read, ``[30:24]`` node ID, ``[23:16]``
register address, ``[15:0]`` data. The node ID of ``ddm_demux`` is ``0x10``.
A frame on ``ring_in_data`` with ``ring_in_valid`` high leaves on
``ring_out_data`` with ``ring_out_valid`` one ``ring_clk`` later. A write frame
for this node writes the register and is forwarded unchanged. A read frame for
this node is forwarded with ``[15:0]`` replaced by the register's value (0 for
an unmapped address). The data field of a read frame is ignored, except that
from release 1.5 bit 3 of a read frame of ``FLAGS`` asks for a read-and-clear
(New losses, below). Frames for other nodes pass unchanged. Writes to
read-only or unmapped addresses are ignored. A frame taken while the ring is in
reset, or on the first two ``ring_clk`` edges after ``ring_rst_n`` rises, is
dropped. Later frames are handled like any other.

Registers
~~~~~~~~~

All registers are 16 bits. Shadow registers take effect in the core only at a
commit. Reset values are those after a ring reset; the core's applied copy has
the same values after a core reset.

=======  ==================  ====  ===========  ===========================================================
address  name                type  reset        contents
=======  ==================  ====  ===========  ===========================================================
0x00     ``ID``              RO    0xDD00 +     0xDD, then ``ENGINES`` in [7:0]
                                   ``ENGINES``
                                   (0xDD01 as
                                   built)
0x01     ``CONTROL``         RW    0x0000       [0] ``enable`` (shadow); [1] ``commit``: write 1 to
                                                request a commit, reads 1 until the commit has started
0x02     ``PATTERN_LO``      RW    0x4688       [2:0] ``p0``, [5:3] ``p1``, [8:6] ``p2``, [11:9] ``p3``,
                                                [14:12] ``p4`` (shadow)
0x03     ``PATTERN_HI``      RW    0x01F5       [2:0] ``p5``, [5:3] ``e0``, [8:6] ``e1`` (shadow)
0x10+m   ``TX_OFFSET[m]``    RW    0x0000       unsigned phase per fold of transmitter ``m`` (shadow)
0x20+m   ``BEAM_STEP[m]``    RW    0x0000       beam phase step of transmitter ``m`` (shadow)
0x30     ``COMMITS``         RO    0x0000       commits applied since the core reset
0x31     ``RESULTS``         RO    0x0000       result packets sent, each counted as its last beat is
                                                taken, modulo 2^16
0x32     ``DROPPED``         RO    0x0000       candidates dropped for a lost tile, held at 0xFFFF
0x33     ``FRAME_ERRORS``    RO    0x0000       tiles dropped for an early or missing ``cube_tlast``,
                                                held at 0xFFFF
0x34     ``FLAGS``           RO    0x0008       [0] ``pattern_refused``; [1] applied ``enable``;
                                                [2] commit busy on the ring side: 1 from a write of
                                                ``commit`` until that commit's handshake has finished,
                                                and on the first two ``ring_clk`` edges at which frames
                                                are handled after a ring reset; [3] ``new_losses``
                                                (from release 1.5)
=======  ==================  ====  ===========  ===========================================================

The reset pattern is ``p_m = m`` and empty slots 6 and 7. Unused bits read 0.
``COMMITS`` and ``RESULTS`` wrap modulo 2^16, so software can take differences
of two readings. The loss counters ``DROPPED`` and ``FRAME_ERRORS`` saturate:
once a counter reads 0xFFFF it holds that value through further losses, so a
reader that polls seldom never sees a small count after many losses. Release
1.0 wrapped the loss counters modulo 2^16 as well, and release 1.1 changed
only that. A core reset clears all four counters and ``pattern_refused``.
Status registers 0x30 to 0x34 show the core's last status transfer, at most
200 ns old. ``FLAGS`` bit 2 is live, and bit 3 is kept on the ring side. Release 1.4 and earlier read ``FLAGS`` bit 3 as 0 and reset ``FLAGS``
to 0x0000. ``ID`` reads 0xDD01 in every release, and the chip's revision
register, outside this block, tells releases 1.4, 1.5 and 1.6 apart.

New losses
~~~~~~~~~~

From release 1.5, ``FLAGS`` bit 3 reads 1 when a candidate or a tile may
have been lost since the last read-and-clear of ``FLAGS``, counted or not,
so it still shows losses once ``DROPPED`` or ``FRAME_ERRORS`` holds 0xFFFF.
The two reads of ``FLAGS`` are, for node ID 0x10:

==================  ============  ===========================================
frame               word          effect on bit 3
==================  ============  ===========================================
read-and-clear      0x9034_0008   returns the bit and clears it
plain read          0x9034_0000   returns the bit and leaves it
==================  ============  ===========================================

Any read of ``FLAGS`` with data bit 3 set is a read-and-clear, whatever the
other data bits hold. A loss sets the bit with the first status transfer
filled in or after its cycle, at most 200 ns later. The bit
is cleared when this node forwards the frame, so a read-and-clear lost
further along the ring takes the bit with it, and the next read returns 0
with that loss unreported. A frame lost before this node clears nothing.

A ring reset sets the bit, so the first read of ``FLAGS`` after it returns
bit 3 = 1. A core reset sets ``loss_pending`` in the core, so the first status
transfer after it brings bit 3 = 1. Bit 3 is known on every read.

Where requests meet
-------------------

==============================================  =====================================================================
case                                            outcome
==============================================  =====================================================================
candidate for the tile in the filling half      waits until the tile is full, holding later candidates
candidate for a tile not yet started            waits (tile number 1 to 31 ahead of the newest seen)
candidate for a lost or released tile           dropped and counted in ``DROPPED``, if it names a tile at most 30
                                                behind the newest tile that has started, or that an earlier candidate
                                                word names, when it is sent. An older one may be taken as a tile not
                                                yet started and stop the link.
read 1 of a candidate against read 2 of the     cannot meet: the next candidate is accepted only after read 2 has left
previous one
cube write against a candidate read             cannot meet on one macro: writes go to the filling half, reads to full halves
commit against candidates in flight             the commit waits until none is in flight; no candidate is taken meanwhile
two ring frames back to back                    each is handled in its own cycle; a read after a write to the same
                                                register returns the written value
commit written while a commit is busy           ``commit`` stays set and starts a second commit when the first finishes
core reset while a commit is in each phase      staged copy dropped; after the reset, a request still high is acknowledged
                                                without applying; ``COMMITS`` restarts at 0
ring reset while a commit is in each phase      request falls: the core abandons a commit not yet applied; a commit
                                                already applied stays
core reset while status crosses                 ring side keeps its last status; the next transfer after the reset
                                                brings the cleared counters
ring reset while status crosses                 after the reset, a status request still high is acknowledged without
                                                copying; the next transfer fills the registers
core reset alone, in any cycle of a status      from release 1.5: the transfer in flight may be lost; the first
transfer                                        transfer after the reset brings ``FLAGS`` bit 3 = 1
ring reset alone, in any cycle of a status      from release 1.5: bit 3 is 1 when the reset ends, whatever the
transfer                                        transfer was carrying; the first read of ``FLAGS`` returns 1
status copy bringing a loss against a           the read returns bit 3 as it was before that cycle; the set wins, so
read-and-clear of ``FLAGS`` in one cycle        the bit stays 1 and the next read-and-clear returns 1
loss in the cycle of a snapshot fill            goes into that snapshot, and ``loss_pending`` is cleared; the next
                                                status copy sets bit 3
plain read of ``FLAGS`` between a loss and a    the plain read leaves bit 3; the read-and-clear returns 1 and clears it
read-and-clear
two read-and-clears of ``FLAGS`` back to back   the first returns the bit and clears it; the second returns 0 unless a
                                                status copy brought a loss in the cycle of the first or since
early ``cube_tlast``                            tile dropped, half freed, ``FRAME_ERRORS`` + 1, next beat starts a tile
missing ``cube_tlast``                          tile dropped, half freed, ``FRAME_ERRORS`` + 1, beats discarded through
                                                the next ``cube_tlast``
two halves free at a tile's first beat          half 0 is taken
==============================================  =====================================================================
