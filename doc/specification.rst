Mayhaw-DDM specification
========================

``ddm_demux`` takes the range-Doppler cube of a six-transmitter, eight-receiver
Doppler-division MIMO radar one tile at a time and, for each CFAR candidate,
returns the 48 virtual channels with the velocity fold resolved. It is one flat
ASAP7 block clocked at 1.5 GHz (``core_clk``, 666.7 ps), or 1.6 GHz (625 ps)
in the 1.6 GHz grade, with sixteen ``fakeram7_256x256`` macros, configured
over a register ring on its own 100 MHz clock (``ring_clk``). The ports,
registers and transfer formats are in the interface note (*Mayhaw-DDM
interface*). This note gives the function bit by bit, the pipeline, the
memories, clocking and resets, the floorplan, the power grid and scan.

The two speed grades have the same function and the same cycle counts.
Releases 1.0 and 1.1 run ``core_clk`` at 1.5 GHz, and release 1.2, the
1.6 GHz grade, at 1.6 GHz. The pipeline, the interval and the latency are
given in ``core_clk`` cycles and hold for both grades. The reset minimum is
a time.

The size parameter is ``ENGINES`` in ``ddm_pkg``, the number of hypothesis
engines, from 1 to 3. A candidate completes every 48 x ceil(6/ENGINES) cycles,
and the first result beat leaves at most that interval plus 72 cycles after
the candidate was accepted on an idle block.

``ENGINES`` is 1. The trial synthesis at the slow corner gave 95,460 cells at
one engine, 102,524 at two and 107,190 at three (16 macros included), against
a planned 86,000, and the rule is to take the count nearest the plan. At one
engine the interval is 288 cycles and the latency limit 360, which is a
candidate every 192 ns at 1.5 GHz and every 180 ns at 1.6 GHz, and a first
beat at most 240 ns or 225 ns after acceptance.

The RTL is frozen as of commit aa90570, with the die outline of 461.16 x
230.58 um that its synthesis gave. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and the commit that
makes it names that reason.

Release 1.0 (commit fdd8c5f) was handed over, and its RTL and testbench no
longer change. A later release changes the function only as an ECO. Its RTL,
model and testbench changes are patches in ``eco/``, which make applies to a
copy of the sources, and its layout is an earlier release's routed database
edited by a script, or a new layout of the patched copy where the change needs
cells (the physical design note, *Mayhaw-DDM physical design*). Release
1.1 (ECO 1) makes the loss counters ``DROPPED`` and ``FRAME_ERRORS`` saturate
at 0xFFFF, where release 1.0 wrapped them modulo 2^16. Nothing else differs.
Release 1.2 changes no function. It is the 1.6 GHz grade of release 1.1,
built from the same patched sources, synthesized for a 625 ps ``core_clk``
and laid out afresh in release 1.1's outline and pins (the physical design
note, Speed grade 1.6 GHz). Release 1.3, the compact derivative, changes no
function either. It is release 1.1 at 1.5 GHz, from the same patched
sources, laid out afresh in a smaller die for the cost-reduced version of
the radar processor (the physical design note, Compact derivative).
Release 1.4, the spare-cell base, changes no function. It is release 1.3
laid out again in release 1.3's die with clusters of spare cells for later
metal-only fixes, and it drops into release 1.3's place (the physical
design note, Spare-cell base).
Release 1.5 (ECO 2) adds bit 3 of ``FLAGS``, ``new_losses``, which shows
whether losses go on once the loss counters have saturated (New losses,
below). It is a metal-only fix on release 1.4's routed database. Every cell
stays where release 1.4 placed it, and release 1.4's spare cells carry the
new logic. Its patches in ``eco/eco2/`` apply after those of ECO 1. Nothing
else differs, and the ``ID`` register is unchanged.
Release 1.6 (ECO 3) holds the cube stream before a tile's first beat while no
half is free (Cube framing, below). Its patches in ``eco/eco3/`` apply after
those of ECO 2, and it is not a metal-only fix: the patched sources are
synthesized and laid out afresh in release 1.4's die, with its pins and
clusters of spare cells, so all its masks are new (the physical design note,
Release 1.6).

Function
--------

Tile and banks
~~~~~~~~~~~~~~

A tile is 8 range bins by 256 Doppler bins, streamed as 2,048 beats in
range-major order with Doppler fastest, so beat ``n`` holds range bin
``n[10:8]`` and Doppler bin ``n[7:0]``. A beat carries the eight receivers
``r = 0..7``, receiver ``r`` in bits ``[32r+31:32r]`` with I in the low half and
Q in the high half. Both are Q1.15.

Bank ``b`` holds Doppler bins ``32b`` to ``32b+31`` at address
``{range[2:0], doppler[4:0]}``, one beat per word. Each bank is a pair of SRAMs,
A and B. The eight A macros form half 0 and the eight B macros half 1, and each
half holds one tile.

Candidate processing
~~~~~~~~~~~~~~~~~~~~

A candidate names a tile, a range bin ``range`` and a Doppler bin ``k`` (0 to 31)
within the band. The block reads word ``{range, k}`` of all eight banks of the
half that holds the tile. Bank ``b`` gives ``x_b[r]``, the sample of receiver
``r``.

**Band energy.** For each bank,
``energy[b] = sum over r of ( max(|I|, |Q|) + (min(|I|, |Q|) >> 1) )``
of ``x_b[r]``. Magnitudes are taken exactly (``|-32768| = 32768``) and the sum
is kept at full width (19 bits, unsigned).

**Empty pair.** The band pattern gives ``p_m``, the band of transmitter ``m``
relative to the rotation, for ``m = 0..5``, and the two empty slots ``e0`` and
``e1``. For each rotation ``s = 0..7``,
``E(s) = energy[(s + e0) mod 8] + energy[(s + e1) mod 8]``. The rotation is the
``s`` with the least ``E(s)``, the lowest ``s`` among equals. The header flag
``rotation_tie`` is set when another ``s`` has the same least ``E``.

**Band rotation.** Transmitter ``m`` sits in bank ``(s + p_m) mod 8``. Its
eight receiver samples ``x_m[r] = x_{(s+p_m) mod 8}[r]`` are the channels of
transmitter ``m``. The Doppler bin of the candidate is ``d = 32 s + k``
(0 to 255).

**Receive FFT.** Each transmitter's eight samples pass an 8-point radix-2
decimation-in-time FFT over the receivers with the kernel ``exp(-j 2 pi r b / 8)``.
The input is taken in bit-reversed order
``(x[0], x[4], x[2], x[6], x[1], x[5], x[3], x[7])`` into ``v[0..7]`` and the
output ``X[b] = v[b]`` comes out in natural order:

* stage 1: for ``i`` in 0, 2, 4, 6: ``v[i], v[i+1] = H(v[i] + v[i+1]), H(v[i] - v[i+1])``.
* stage 2: for ``g`` in 0, 4 and ``k`` in 0, 1: ``t = v[g+k+2]`` for ``k = 0`` and
  ``t = -j v[g+k+2]`` for ``k = 1``; ``v[g+k], v[g+k+2] = H(v[g+k] + t), H(v[g+k] - t)``.
* stage 3: for ``k = 0..3``: ``t = W(k) v[k+4]``; ``v[k], v[k+4] = S(v[k] + t), S(v[k] - t)``.

Here ``-j (a + jb) = b - ja`` is exact, with one bit of growth.
``H(z)`` halves each component, rounding half to even, and saturates it to 16
bits. ``S(z)`` saturates each component to 16 bits. ``W(0) z = z`` and
``W(2) z = -j z`` are exact. ``W(1) z = cmul(z, (5793, -5793))`` and
``W(3) z = cmul(z, (-5793, -5793))``, where 5793 is ``cos(pi/4)`` in Q1.13 and
``cmul`` is the rounded product below. Sums are formed at full width before
``H`` or ``S``. The FFT scales by 1/4 overall, so its gain is 2: a broadside
input above half of full scale saturates in bin 0 and can change the winning
fold. That headroom is part of this specification.

**Rounded product.** ``cmul(a, w)`` multiplies a Q1.15 complex ``a`` by a Q1.13
complex ``w``. The real part ``a.re w.re - a.im w.im`` and the imaginary part
``a.re w.im + a.im w.re`` are formed exactly, then each is shifted right by 13
with rounding half to even and saturated to 16 bits. Every product in the block
is a ``cmul``.

Rounding half to even of a value ``v`` by ``n`` bits: ``q = floor(v / 2^n)``,
``rem = v - q 2^n``; ``q`` is incremented when ``rem > 2^(n-1)``, or when
``rem = 2^(n-1)`` and ``q`` is odd.

**Phasor table.** A phase is a 16-bit word, ``2^16`` being one turn. Its top
ten bits ``p = phase[15:6]`` address a quarter-wave table in logic,
``T[i] = min(8191, round(8192 sin(2 pi i / 1024)))`` for ``i = 0..256``
(``T[256] = 8191``). With ``q = p[7:0]``:

==========  ===============  ===============
``p[9:8]``  cos              sin
==========  ===============  ===============
0           ``T[256-q]``     ``T[q]``
1           ``-T[q]``        ``T[256-q]``
2           ``-T[256-q]``    ``-T[q]``
3           ``T[q]``         ``-T[256-q]``
==========  ===============  ===============

``P(phase) = (cos, sin)`` is a Q1.13 complex of 14-bit components, within
``+-8191``, so its conjugate ``(cos, -sin)`` never overflows.

**Velocity phase.** Hypothesis ``h = 0..5`` means fold ``f = h - 3``. The
register ``tx_offset[m]`` is unsigned: the phase that transmitter ``m``'s
slow-time offset gives per fold of 256 Doppler bins, from 0 to just under one
turn. For unwrapped bin ``256 f + d``,
``v(m, h) = ( f * tx_offset[m] + floor(d * tx_offset[m] / 256) ) mod 2^16``.
The product ``d * tx_offset[m]`` is unsigned (24 bits) and ``f`` is signed.

**Hypothesis engines.** Engine phase, beam ``b = 0..7``:
``theta(h, b, m) = ( b * beam_step[m] - v(m, h) ) mod 2^16``. The engines remove
the velocity phase and steer the beam, so the true fold integrates coherently.
Beam sum: ``Y(h, b) = sum over m of cmul( X_m[b], P(theta(h, b, m)) )``, each
product rounded to 16 bits and the sum kept at full width (19 bits signed).
Magnitude: ``mag(h, b) = max(|Y.re|, |Y.im|) + (min(|Y.re|, |Y.im|) >> 1)``
(20 bits unsigned). The peak of hypothesis ``h`` is its largest ``mag``, the
lowest ``b`` among equals. The winner ``h*`` has the largest peak, the lowest
``h`` among equals, and its beam is the winning beam. The header flag
``hypothesis_tie`` is set when another hypothesis has the same peak.

**Compensation.** Each channel ``(m, r)`` is rotated back by the velocity phase
of the winner: ``c(m, r) = cmul( x_m[r], conj(P(v(m, h*))) )``. The engines and
the compensation both remove ``v``, so a target of the winning fold leaves the
channels with no velocity phase.

**Unwrapped Doppler bin.** ``u = 256 (h* - 3) + d``, from -768 to 767, sent as
11-bit two's complement.

Candidates and tiles
~~~~~~~~~~~~~~~~~~~~

Tile numbers are modulo 64. The block keeps the number of the tile in each half
and the number last seen on the cube stream (``newest``, unset after a core
reset until the first beat is accepted, discarded beats included). A candidate
for tile ``t`` is handled in order, the first rule that applies:

#. A full half holds ``t``: a release-only word frees the half and gives no
   result. Any other candidate is gathered from it, and a last candidate frees
   the half once its second read has left.
#. The filling half holds ``t``: the candidate waits.
#. ``newest`` is unset, or ``(t - newest) mod 64`` is 1 to 31: the tile has
   not started, and the candidate waits.
#. Otherwise the tile is gone (released, lost to a reset or dropped for a
   framing error): the candidate is dropped and counted in ``DROPPED``.

A candidate must name a tile at most 30 behind the newest tile that has
started, or that an earlier candidate word names, when it is sent, less one
for each tile dropped for a framing error before it is taken. An older one may
be taken as a tile not yet started and stop the link.

A waiting candidate holds every later one, since candidates are taken in
order. While the applied ``enable`` is 0 no candidate is taken at all, release
words included; the cube stream is written as usual. If both full halves hold
the same tile number, the one filled first is used. The source must send a
tile's candidates after its first beat has been accepted (from release 1.6), or
after the last candidate or release word of every earlier tile (every release),
because a candidate that waits for a tile which cannot start stops the
candidate link.

Cube framing
~~~~~~~~~~~~

The first beat of a tile takes a free half, half 0 if both are free. The tile
number is taken from the first beat's ``cube_tuser``. Beats 0 to 2,047 are
written, and beat 2,047 with ``cube_tlast`` makes the half full.

While no half is free the cube stream is held. From release 1.6 the hold comes
before the first beat: ``cube_tready`` is low while the next beat would start a
tile and no half is left for it, a half counting as taken from the acceptance
of a first beat, so no beat of a tile is accepted before the tile has a half.
A half taken by a tile that ends early counts as taken until the tile is
dropped, so after such a tile ``cube_tready`` may stay low for up to three
cycles. Once a half is freed, ``cube_tready`` rises two cycles later.
Releases 1.5 and earlier took up to two beats of such a tile into the pin
register and skid before the stream was held.

* ``cube_tlast`` on an earlier beat: the tile is dropped, its half is freed and
  ``FRAME_ERRORS`` counts one. The next beat starts a tile.
* Beat 2,047 without ``cube_tlast``: the tile is dropped, its half freed, one
  error counted, and beats are discarded up to and including the next
  ``cube_tlast``.
* After a core reset, beats are discarded up to and including the next
  ``cube_tlast``, with no error counted. This holds at power-up too, so a
  source that starts together with the block loses its first tile unless it
  first sends one beat with ``cube_tlast``.

Pipeline
--------

One candidate at a time passes each stage, and stages overlap across
candidates.

=============================================  ======================  ==========
stage                                          units                   cycles
=============================================  ======================  ==========
candidate pin register and skid                ``ddm_gather_ctrl``     2
read 1 in all eight banks of the half          ``ddm_bank``            2
band energy beside each bank                   ``ddm_band_energy``     3
empty-pair search, rotation selects            ``ddm_empty_pair``      2
read 2, rotation into the lane registers       ``ddm_band_rotate``     2
FFT, one transmitter a cycle                   ``ddm_rx_fft``          11
hypothesis engines, 288 steps at one engine    ``ddm_hyp_engine``      297
winner across engines                          ``ddm_hyp_select``      2
compensation, four rotators for 12 cycles      ``ddm_out_comp``        15
header beat                                    ``ddm_result_tx``       1
=============================================  ======================  ==========

The figures are first estimates, and the bench measures the two that bind:
the interval in a sustained stream (at most 48 x ceil(6/ENGINES), 288 cycles)
and acceptance to the first result beat on an idle block with ``res_tready``
high (at most that plus 72, 360 cycles). Acceptance is the cycle in which ``cand_valid`` and ``cand_ready`` are
both high.

Read 1 and read 2
~~~~~~~~~~~~~~~~~

The rotation select, found from read 1, steers read 2 as it leaves the banks,
so read 2 goes from the SRAM clock to the lane registers in one cycle. The
gather controller owns the bank read port from read 1 to read 2, and accepts
the next candidate only after read 2 has left. Each candidate carries its own
half select. The writer writes only the filling half and the reader reads only
full halves, so no macro sees a read and a write in one cycle.

Slots
~~~~~

The spectrum buffer and the channel buffer have two slots each, used as pairs
in turn. A spectrum slot is released when the engines issue their last step on
it, and a channel slot when the compensation has read it; the pair is free
again when both are. The gather controller takes a candidate for a result only
while a pair is free (a release-only word needs none). The engines take the
next candidate in the cycle after their last step of the current one, while
its magnitude and peak pipeline drains, so the sustained interval is
48 x ceil(6/ENGINES) cycles. All engines step through the same order, beam
outer and transmitter inner, and read one spectrum entry a cycle through one
shared read mux. Engine ``e`` works on hypotheses ``h`` with
``h mod ENGINES = e``.

Result stream
~~~~~~~~~~~~~

The result buffer holds one packet. The compensation of the next candidate
waits while it is full. ``res_tvalid`` stays high and ``res_tdata`` and
``res_tlast`` stay unchanged until ``res_tready`` is seen high.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

Configuration registers are written over the ring into shadow registers in the
``ring_clk`` domain and take effect in the core only by a commit, which crosses
by a four-phase request and acknowledge through ``ddm_sync``:

#. The ring side, idle (request low and acknowledge seen low), copies the
   shadow registers into a holding register and raises the request. The
   holding register has no reset and changes only in that state. A shadow
   write behind the ``CONTROL`` frame may reach this commit or only the next.
#. The core, on first seeing the request, copies the holding register into a
   staging register, stops taking candidates and waits until none is in flight
   (gather idle, both slot pairs free, result buffer empty).
#. If the request is still high, the core checks the staged pattern, applies
   the staged copy or refuses it, raises the acknowledge and takes candidates
   again. If the request has fallen, the commit is abandoned without an
   acknowledge.
#. The ring side drops the request on seeing the acknowledge, and the core
   drops the acknowledge on seeing the request low.

A pattern is refused when its eight positions are not a permutation of 0 to 7
or when its empty slots are four bands apart (``(e1 - e0) mod 8 = 4``), since
``E(s) = E(s+4)`` for every ``s`` would make the rotation ambiguous. A refused
commit leaves the whole applied configuration unchanged, sets the
``pattern_refused`` flag and is still acknowledged. An applied commit clears
the flag and counts in ``COMMITS``.

The synchronizer of each side's view of the other side's handshake signal
resets to 1 (busy). A side leaving its reset waits two cycles for it to flush.
If the other side's signal is still high then, it acknowledges a request
without applying it (core) or without copying the status (ring), so that the
other side can finish its handshake. Software learns from ``COMMITS`` whether a
commit was applied and repeats it if not.

Status crosses the other way by the same scheme: the core loads a holding
register with its counters and flags and raises a request whenever the
previous transfer has finished, and the ring side copies it into its status
registers.

New losses
~~~~~~~~~~

From release 1.5, ``FLAGS`` bit 3 (``new_losses``) reads 1 when a loss may
have happened since the last read-and-clear of ``FLAGS``, whether or not
``DROPPED`` and ``FRAME_ERRORS`` could still count it. A read frame of
``FLAGS`` for this node whose data field has bit 3 set is a read-and-clear.
It returns the bit and clears it. Any other read leaves the bit, so
configuration software that reads ``FLAGS`` for ``pattern_refused``, or a
register dump, does not take it from the health monitor.

The flag is kept in three registers along the status transfer:

* ``loss_pending`` in the core (``u_cfg_cdc``) is set by a loss event
  (``events_q.cand_dropped`` or ``events_q.frame_error``, the events that
  drive the counters, saturated or not) and cleared when the snapshot is
  filled (``status_fill``).
* ``snapshot_new_losses``, a field of the snapshot, is loaded at a fill with
  ``loss_pending`` or the event of that cycle, so an event in the fill cycle
  goes into that snapshot. Like the rest of the snapshot it has no reset. It
  crosses as ``status_hold.flags[2]`` under the status request and
  acknowledge, so the crossing is the snapshot's and no new signal crosses.
* ``new_losses`` on the ring side (``u_ring_node``) is set by a status copy
  (``status_load``) that brings the bit, and cleared when a read-and-clear of
  ``FLAGS`` for this node is forwarded. If both happen in one cycle, the set
  wins and the read returns the value from before that cycle. ``FLAGS[3]``
  reads this register.

Either reset sets the flag (Clocks and resets). The clear takes effect as
this node forwards the frame, so a read-and-clear that is lost further along
the ring loses the bit, and the monitor's next read returns 0 with a loss
unreported. A frame lost before it reaches this node clears nothing. The
integration notes say how the monitor allows for this (*Mayhaw-DDM
integration notes*, Metal-only fix).

Clocks and resets
-----------------

``core_clk`` clocks everything but the ring node, the shadow, holding and
status registers of the ring side and the ring half of the crossing, which run
on ``ring_clk``. The two clocks are asynchronous. The only signals that cross
are the request and acknowledge of the two handshakes, each through a
two-flop ``ddm_sync``, and the holding registers, which are stable while read.

Each reset pin goes through a ``ddm_reset_sync`` in its own domain: asserted
asynchronously and released after two clock edges. In ``scan_mode`` the
synchronizer passes the pin through. Every other flop has a synchronous reset
or none. Every clock gate's enable is ORed with its domain's synchronized
reset, so a reset reaches registers behind a closed gate. The gates of the
three registers that hold a configuration or status copy for the other side
(holding, staging and snapshot) are the exception: those registers have no
reset, and opening their gates in a reset could change a copy that the other
side is still reading.

The ready and valid outputs (``cube_tready``, ``cand_ready``, ``res_tvalid``
and ``ring_out_valid``) are registers ANDed with the inverted synchronized
reset of their domain, which asserts asynchronously, so they fall as soon as
the reset pin is asserted.

Each reset must be held low for at least 40 ns, which is four ``ring_clk``
cycles, and 60 ``core_clk`` cycles at 1.5 GHz or 64 at 1.6 GHz. That covers
its own synchronizer, one open edge of every clock gate, and the other side's
synchronizer of the handshake signals. The minimum is a time, so a reset of
60 ``core_clk`` cycles at 1.6 GHz (37.5 ns) is too short.

A core reset alone:

* frees both halves, empties both buffers and the result buffer, and drops the
  packet in progress (``res_tvalid`` falls with the reset);
* holds ``cube_tready`` and ``cand_ready`` low while in reset, then discards
  cube beats up to and including the next ``cube_tlast``;
* returns the applied configuration to its reset values (``enable`` = 0), so
  software must commit again, and clears the core's counters;
* drops candidates of tiles that were lost, by their tile number, and counts
  them;
* from release 1.5, sets ``loss_pending``, since it flushes candidates and
  tiles without counting them and can drop a filled snapshot before the ring
  side copies it. The first status transfer after the reset brings
  ``FLAGS[3]`` = 1.

A ring reset alone returns the shadow and status registers of the ring side to
their reset values and drops a frame in flight (``ring_out_valid`` is low while
in reset). The applied configuration in the core is untouched, and a commit in
progress is abandoned. From release 1.5 it sets ``new_losses`` rather than
clearing it, because it can cut a status transfer after the core has cleared
``loss_pending``. The first read of ``FLAGS`` after a ring reset returns
bit 3 = 1.

``loss_pending`` is known (1) after a core reset and ``new_losses`` after a
ring reset. ``snapshot_new_losses`` is known from the first fill, which comes
before any status copy, so ``FLAGS[3]`` is known on every read.

Memories
--------

Each ``fakeram7_256x256`` (256 words of 256 bits, one port, 33.25 x 84 um)
stands behind ``ddm_sram``. Read data is valid for one cycle after a read; an
idle macro's output is undefined and is masked in the bank's read combine.
The macro's Liberty has one corner, so every figure that rests on it (read
timing and SRAM power) is an estimate.

Floorplan, power grid and scan
------------------------------

These are derived in the physical design note (*Mayhaw-DDM physical design*)
and fixed at RTL freeze: a 2:1 die at 56% starting utilization, the banks in
two rows with the read pins facing a middle channel, the rotation and the lane
registers in a centre column, the three wide interfaces on the south edge in
the order cube, candidates, results, and the ring, clocks and scan pins north.

The outline of releases 1.0 to 1.2 is a 2:1 die at 56% starting
utilization. The compact derivative has its own outline requirement, because
the cost-reduced chip has room for this block in at most 90,000 um2: a 2:1
die (width over height from 1.99 to 2.01) of at most 90,000 um2, which is
about 66.5% starting utilization with the same cells and macros. Its ports,
pin edges and pin order are release 1.1's, and its pin positions are its
own. The cost-reduced chip pins its cube fabric to the derivative's pin
table (the integration notes, Compact derivative). The spare-cell base
keeps release 1.3's die, pins to the shape and pin order, and its mean
``core_clk`` arrival at every register and at the port registers stays
within 10 ps of release 1.3's at SS and FF, since the chip's tree is
balanced to release 1.3's arrivals. Every placed logic cell of the base
lies within 25 um of a spare cluster. Release 1.5 keeps release 1.4's cells
in their places, its pins, its clock tree and its arrivals, and changes
metal only. Release 1.6 keeps release 1.4's die, pins and spare clusters, and
its mean ``core_clk`` arrival at every register and at the port registers
stays within 10 ps of release 1.3's.
Scan has 20 chains of at most 1,500 flops, chain 0 on ``ring_clk`` and chains
1 to 19 on ``core_clk``.
