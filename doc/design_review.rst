Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements and working concrete cases through it. The findings below are
the ones that held. Each row gives the failing case, its severity, the fix now
in the specification (or the reason for none) and the bench run, assertion or
layout run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In a sustained stream candidate n+2 takes n's channel slot at about
       cycle 164 while n's compensation still reads it (cycles 174 to 185), so
       n's channel beats carry n+2's samples.
     - high
     - Slots are used as pairs and a pair is freed only when its last reader
       is done; the gather controller takes a candidate only while a pair is
       free. No throughput is lost, since n+2's engines cannot start before
       cycle 308.
     - ``workload`` (every channel against the model, back-to-back
       candidates)
   * - R2
     - Read 2 of candidate A and read 1 of candidate B reach the single-port
       macros in the same cycle; at a tile boundary a shared half pointer also
       sends A's read 2 to the wrong half.
     - high
     - The gather controller owns the bank port from read 1 to read 2, and
       each candidate carries its own half select.
     - ``tiles`` (bursts across a tile boundary), ``workload``
   * - R3
     - Eight receivers at 0.6 of full scale in phase give 39,322 in bin 0
       after stage 3; -32768 on every receiver gives -65536; in stage 1
       (32767 + 32768) / 2 rounds to +32768.
     - high
     - Every butterfly output is saturated to 16 bits, halved outputs rounded
       half to even first. The specification states the headroom.
     - ``numeric``; model tests of ``fft8``
   * - R4
     - With ``tx_offset[m] = m 0x1A50``, true fold 0 and d = 160, a velocity
       phase of ``f tx_offset[m]`` alone scores the wrong hypothesis and the
       result reports bin 416 for 160.
     - medium
     - The velocity phase is ``f tx_offset[m] + floor(d tx_offset[m] / 256)``.
     - ``numeric`` (targets of known fold with d away from 0)
   * - R5
     - Transmitters in bands 0, 1, 2, 4, 5, 6 and empty slots 3 and 7 give
       ``E(s) = E(s+4)`` for every s, so a target at s = 5 resolves as s = 1,
       128 bins off with the lanes permuted.
     - medium
     - A pattern whose empty slots are four apart is refused like a
       non-permutation; a tie of ``E(s)`` on real data sets a header flag.
     - ``ring`` (refused patterns, old configuration kept); model tests
   * - R6
     - A ring reset during the core's drain lets the ring load a new holding
       value and raise the request again, so the core applies a mix of two
       configurations.
     - high
     - The core copies the holding register when it first sees the request,
       applies only if the request is still high, and abandons the commit
       otherwise; handshake synchronizers reset to busy; ``COMMITS`` counts.
     - ``resets`` (each reset in each phase of both handshakes)
   * - R7
     - Registers behind a closed clock gate never see a synchronous reset, so
       configuration registers keep old values and the result buffer sends an
       old packet after a core reset.
     - high
     - The domain's synchronized reset is ORed into every gate enable, and each
       reset's minimum length includes one open gated edge.
     - ``resets`` (registers read back after a ring reset; no beat after a
       core reset until a new candidate completes)
   * - R8
     - Candidates carry no tile number, so after a core reset or a framing
       error every later candidate reads the wrong tile, undetected.
     - high
     - Tile numbers on ``cube_tuser`` and ``cand_data[15:10]``; each half keeps
       its number; candidates of lost tiles are dropped and counted; after a
       core reset the ingest discards beats through the next ``cube_tlast``.
     - ``tiles``, ``resets``
   * - R9
     - ``res_tready`` at the east end cannot reach 514 enables spread over
       290 um in the 259 ps that its budget leaves.
     - high
     - The result control pins sit at the west end of the result group, and
       the result pin registers are clocked through one clock gate beside
       them, enabled by ``res_tready`` or not ``res_tvalid``.
     - ``backpressure``; placed timing of the ``res_tready`` path
   * - R10
     - At one engine the interval is 288 and the latency about 334 against
       the limits of 144 and 216; at three engines the limits are looser than
       96 and 168.
     - medium
     - The goals follow the engine count, 48 x ceil(6/ENGINES) and that plus
       72. Trial synthesis gave 95,460 cells at one engine and 102,524 at two,
       so ``ENGINES`` is 1, the count nearest the planned 86,000. The goals in
       the sign-off limits (144 and 216) are those of two engines and stand as
       open items until the limits follow.
     - bench figures ``candidate_interval`` and ``idle_latency``
   * - R11
     - 6 mW a macro is 8.6 mA a rail; a 37 um M5 leg with no M6 over the
       gather band drops about 16 mV, 2.3% of the 3% limit by itself.
     - medium
     - M6 straps continue through the gather band at a wide pitch, which
       keeps the M5 legs near 10 um.
     - sign-off drop analysis with the bump sources
   * - R12
     - The gather budget under-counted the read combine, the scan flop setup
       and the OCV of the two clock branches.
     - medium
     - The budget is restated with about 120 ps of slack; the SRAM clock
       arrival is added once the tree exists.
     - placed timing at the slow corner with scan flops and OCV
   * - R13
     - The size check's ceiling of 172,000 cells would pass 258,000
       synthesized cells, past the 110,000 that sign-off fits here.
     - medium
     - No change: the ceiling is twice the estimate on purpose. Trial
       synthesis counts the cells and a count over 110,000 is reported
       before layout.
     - trial synthesis count in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``tx_offset[m] = 8192 m``, a broadside target at d = 0 and fold +1,
       engines that multiply by the phasor of ``+v`` align the six terms for
       fold -1 instead, and the compensation, which uses the conjugate,
       leaves 90 m degrees on the channels.
     - high
     - The engine phase is ``b beam_step[m] - v``, and the compensation keeps
       the conjugate, so both remove ``v``.
     - ``numeric`` (targets from a physical signal model); model test of the
       fold and the residual channel phase
   * - S2
     - The ring raises a commit request and the core is reset alone before it
       acknowledges. The core's request synchronizer resets to busy and waits
       for the request to fall, while the ring waits for the acknowledge, so
       no later commit is possible. Status hangs the same way under a ring
       reset.
     - high
     - After its reset, once the synchronizer has flushed, a side
       acknowledges a request that is still high without applying or copying
       it. Software reads ``COMMITS`` to see whether to repeat.
     - ``resets`` (core reset during a commit, then a commit that must apply)
   * - S3
     - A release word for tile 6 arrives while the stream pauses before tile
       6's first beat. No half holds tile 6, so the word is dropped and tile
       6's half is never freed.
     - high
     - Tile numbers compare modulo 64 against the newest tile seen; a
       candidate 1 to 31 tiles ahead waits, and after a core reset all
       candidates wait for the first beat.
     - ``tiles``; model test of early candidates
   * - S4
     - ``tx_offset`` had no stated sign: at d = 128 an unsigned 0xC000 gives
       24576 (135 degrees) and a signed one -8192 (-45 degrees).
     - medium
     - ``tx_offset`` is unsigned and zero-extended before the product with d.
     - ``numeric`` (offsets of 0x8000 and above with nonzero d); model test
