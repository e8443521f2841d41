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

Review of the 1.6 GHz grade
---------------------------

The plan of the 1.6 GHz grade (release 1.2) was reviewed against the
requirements, with the release's notes and run records for facts. Four
faults and one finding on the order of the levers held. Each is fixed in the
grade's plan, in the specification's limits for the grade or in its sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.1's layout timed at 625 ps: the read-combine select
       registers of bank 3 reach the lane registers with -3.6 ps (38.1 ps at
       666.7 ps in ``route-5``). They get no SRAM lead, so deriving the lead
       again does not move them, and bank 0, a corner bank with no early
       tree net in reach, keeps only 9.0 ps on its SRAM path.
     - medium
     - The gather is a family of its own among the grade's levers: a lead
       for the select registers, hold at FF checked from them into the
       energy unit, an early trunk branch for the SRAM clocks of banks 0, 5
       and 7, and each bank's lead at 625 ps stated. On the grade's own
       layout the release's SRAM clock feed was enough (worst SRAM path
       18.9 ps, worst select path 23.0 ps), so the select lead and the trunk
       branch were not built.
     - ``make g1600-gather-report`` on ``g1600-a3``, setup at SS and hold
       at FF by bank; the lead of each bank in the physical design note
       (Speed grade 1.6 GHz)
   * - G2
     - A pending row of ``*`` allowed by the grade's limits would let
       ``ddm_demux:slack`` or ``ddm_demux_eco1:goals`` be listed, so a
       release rebuilt by a change to the scripts that it shares with the
       grade would end in SIGNOFF OPEN and CI would pass it.
     - high
     - Pending rows are allowed only under ``ddm_demux_1600:*`` (sign-off
       items) and ``ddm_demux_1600_*`` (the grade's own checks), and the
       releases' names take only ``tool:`` rows. A trial row
       ``ddm_demux:slack`` in ``signoff/pending`` fails the lock check.
     - sign-off's lock check, in CI and in every sign-off run
   * - G3
     - A die of 461.16 x 230.04 um (106,085 um2) passes the area goal, and
       no limit holds pins or pin order. A new tree that moves the mean
       ``core_clk`` arrival moves every interface budget at the chip by as
       much, and at 625 ps neither side has room for it.
     - high
     - The grade's limits bound the die's width and height to release
       1.1's. Its sign-off keeps ports, pins, pin order and outline against
       release 1.1's final layout in a frozen table. The mean ``core_clk``
       insertion delay at SS and FF must stay within 10 ps of release
       1.1's, by a check of our own.
     - frozen (``ports``, ``pins``, ``pin_order``, ``outline``) and the die
       width and height goals in the grade's sign-off; ``make
       g1600-insertion`` (+7.7 ps at SS, +4.6 ps at FF on ``g1600-a1``),
       which fails beyond 10 ps, and its bad input ``make
       g1600-insertion-bad`` (release 1.1 with its tree in RVT), which fails
       at +137.6 ps
   * - G4
     - The documents gave the minimum reset as 40 ns, "60 ``core_clk``
       cycles". At 625 ps 60 cycles last 37.5 ns, less than four
       ``ring_clk`` cycles, so a reset controller counting 60 cycles would
       be short, and no bench run tried it.
     - medium
     - The specification and the integration notes give 40 ns, which is 64
       ``core_clk`` cycles at 1.6 GHz and 60 at 1.5 GHz. The grade's bench
       runs on its own design description at 0.625 ns, so the 40 ns resets
       are tried at the grade's clock.
     - sign-off's bench check on ``ddm_demux_1600``; ``make g1600-bench``,
       11 runs passing, ``resets``, ``resets_core_steps`` and
       ``resets_ring_steps`` among them
   * - G5
     - Placement of the compensation cluster came last among the levers,
       after useful skew and the SRAM lead, which are built on the
       placement and would be lost with it. Threshold-voltage recovery was
       a lever, though the flow already recovers after every repair and
       frees fewer cells at 625 ps.
     - low
     - Placement of the cluster comes right after synthesis. Useful skew on
       the cube inputs is capped by the port registers' 31 ps. The SLVT
       share is the binding limit instead of a lever (about 1,360 cells of
       room at release 1.1's count).
     - the record *Speed grade 1600: layout at 625 ps*, with an entry for
       each attempt (``g1600-a1`` to ``g1600-a3``) and its SLVT share

Review of the compact derivative
--------------------------------

The plan for the compact derivative (release 1.3) was reviewed against the
requirements and the whole plan, with its section on the derivative under
review. Two serious and two moderate faults held. Each is fixed in the
derivative's plan, its limits or its sign-off configuration, and none
eases a requirement of the released designs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - On a 423.36 um south edge every pin moves, ``cube_tdata[255]`` by
       about +36 um, ``res_tvalid`` by +42 um and ``res_tdata[511]`` by
       -38 um, and the last 67 of release 1.1's pin positions lie beyond
       the die. A fabric pinned for release 1.1 cannot abut them, and the
       4 fF loads and the port budgets would no longer describe the
       interface.
     - serious
     - The cost-reduced chip pins its fabric to the derivative's pin table,
       which is part of the hand-off. Ports, edges and order are kept
       against release 1.1's final layout.
     - frozen (``ports``, ``pin_order``) in the derivative's sign-off; the
       pin table of the integration notes, generated from the final
       layout by ``scripts/pin_table.py`` (``make compact-pin-table``);
       ``make compact-check-floorplan``, which holds the control pins
       within the centre column's span
   * - C2
     - At 56% starting utilization a 90,000 um2 die leaves 5,712 um2 for
       cells beside 44,688 um2 of macros, 38% of the design's 14,886 um2. A
       floorplan check or a document that kept 56% for the derivative would
       fail, or be changed without a record.
     - serious
     - The outline is the derivative's own requirement, stated in the
       specification with its reason (a 2:1 die of at most 90,000 um2,
       about 66.5%), while 56% stays the requirement of releases 1.0 to
       1.2. The derivative's locked limits carry the area and the aspect
       window.
     - the goals ``die_area_um2`` and ``die_aspect`` in the derivative's
       sign-off; ``make compact-check-floorplan`` in CI, held to the
       derivative's outline and utilization, and seen to fail on release
       1.1's layout (``make compact-check-floorplan-bad``)
   * - C3
     - A 12.7 um band has about 462 horizontal tracks on M4 and M6. About
       400 result bits run east of the centre column at a 0.41 um pin step
       and about 270 write bits run to the outer banks. With the write bus
       moved over the macros, the result bus alone would take 86% of the
       band beside 515 result registers and their clock branch.
     - moderate
     - The plan has the result bus on M6 over the outer half of banks 6
       and 7 and the write bus in the band, with the M6 straps at the
       release's pitch there. The router found room for both without a
       guide, so none was added.
     - the congestion by layer and region at the first global route and
       the wire by layer in the south band and over banks 6 and 7, in the
       record *Compact derivative: layout in a 423.36 x 211.68 um die*
       (``make compact-first-route``, ``make compact-layer-use``); zero
       overflow before detailed routing. The router was given no guide
       for either bus, and no layer is more than 36% used in either region.
   * - C4
     - 784 rows by 7,840 sites was called the largest 2:1 die under
       90,000 um2, but 785 by 7,850 (89,846 um2) and, within the aspect
       window, 786 by 7,853 (89,994 um2) are larger. The band and fill
       figures of the release were measured on the die, not the core.
     - moderate
     - The plan keeps 784 rows by the flow's even-row rule and names the
       two larger outlines as room if the floorplan needs it. The table is
       restated on the core.
     - the outline derivation in the physical design note (Compact
       derivative, Outline), from the patched copy's synthesis

Review of the spare-cell base
-----------------------------

The plan for the spare-cell base (release 1.4) was reviewed against the
requirements and the whole plan, with its section on the base under review.
One serious and three moderate faults held. Each is fixed in the base's
plan, and none eases a requirement of the released designs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The chip's tree is balanced to release 1.3's mean ``core_clk``
       arrival (305.2 ps at SS, 172.1 ps at FF). A fresh layout moves it
       (release 1.2 by +7.7 ps, release 1.3 by +22.1 ps), and the port
       budgets count from the block's own mean, so a base 8 ps later at SS
       passes its own sign-off while the fabric keeps only 322 of its
       330 ps on the results, and 8 ps earlier at FF takes 8 ps of the
       chip's hold margin.
     - serious
     - The base drops into release 1.3's place. Its mean arrival at every
       register and at the port registers stays within 10 ps of release
       1.3's at SS and FF. The deeper tree of release 1.3 is traced, and
       the base keeps release 1.3's arrival rather than release 1.1's.
     - ``make spares-insertion`` in the base's own checks, seen to fail on
       release 1.1's layout (``make spares-insertion-bad``); the arrivals
       table of the integration notes; the record *Clock tree depth of
       release 1.3*
   * - S2
     - The bands (12.5 and 12.9 um), the middle channel (11.8 um inside
       the halos) and each bank's 14 um channel are narrower than a 20 um
       grid. A grid from the core's corner leaves the north band, the
       middle channel and bank 0's channel without a cluster, and a cell
       of bank 0's energy unit at (41, 155) um lies over 42 um from one.
     - moderate
     - Clusters run in rows of about 20 um along each band, the middle
       channel and each bank channel, with a grid of about 20 um over the
       centre column.
     - the reach by region in the spare report and the spare check
       (``make spares-check``, at most 25 um), which fails on release
       1.3's layout (``make spares-check-bad``, in CI)
   * - S3
     - The ring node spreads among the FFT, the spectrum buffer, the
       engine and bank 4's energy unit. One clock a cluster leaves a core
       fix there without a ``core_clk`` flop or the ring without a
       ``ring_clk`` one, and "the nearest chain" would put a ``ring_clk``
       flop on a core chain.
     - moderate
     - Every cluster has two ``core_clk`` flops, and a cluster within
       25 um of a ring register adds a ``ring_clk`` flop. Each spare flop
       joins a chain of its own clock.
     - the scan shift through all 20 chains with the spare flops
       (``make spares-scan-shift``); the chain clock items of the
       floorplan and scan check and of the spare check
   * - S4
     - With every spare input on one tie cell, the TIELO drives 29 inputs
       and the TIEHI none, and the stitch step removes a tie cell without
       a load, so no cluster keeps a TIEHI for a fix that must force a
       signal high.
     - moderate
     - The NAND, AOI and XNOR inputs take the cluster's TIEHI and the
       rest its TIELO, 13 and 16 or 17 inputs.
     - the count of each cell kind per cluster, ties included, in the
       spare report of the final layout (``make spares-report``) and the
       tie items of the spare check

Review of the metal-only fix
----------------------------

The plan for the metal-only fix (release 1.5) was reviewed against the
requirements and the whole plan, with its section on the fix under review.
Two serious, two moderate and one minor fault held. Each is fixed in the
fix's plan, and none eases a requirement of the released designs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``DROPPED`` holds 0xFFFF and ``FLAGS[3]`` was read as 0. A dropped
       candidate sets ``loss_pending``, the next fill loads the snapshot and
       clears ``loss_pending``, and a ring reset then clears the ring bit
       after the copy or cuts the transfer before it. A core reset between
       fill and copy does the same, and it also flushes candidates and
       tiles uncounted. The next read returns 0 after a loss.
     - serious
     - A core reset sets ``loss_pending`` and a ring reset sets the ring
       side's ``new_losses``, so the first ``FLAGS`` read after either
       reset returns bit 3 = 1.
     - ``new_losses`` (each reset alone in every cycle of a status
       transfer with a loss in flight, and in mid-traffic, the next
       read-and-clear returning 1); the four-state check of the fixed
       netlist (``make eco2-xprop``), whose first read-and-clear after
       reset returns 1
   * - M2
     - The monitor read 0, a loss sets the bit, and configuration software
       then reads ``FLAGS`` for ``pattern_refused`` or a register dump
       reads it. A clear on every read takes the bit, and the monitor's
       next read returns 0 with ``DROPPED`` at 0xFFFF.
     - serious
     - Only a ``FLAGS`` read frame whose data bit 3 is set clears the
       bit. The specification says which read clears, and that a clearing
       frame lost further along the ring loses the bit.
     - ``new_losses`` (a plain ``FLAGS`` read between a loss and a
       read-and-clear, two read-and-clears back to back); the hand-made
       mutant in which every ``FLAGS`` read clears
       (``make eco2-bench-bad``)
   * - M3
     - In the fixed layout the three new registers are spare flops named
       ``spare_<cluster>_<cell><n>``, so a proof can leave them unpaired and
       pass without comparing the new logic, as release 1.4's unused
       spares stand unpaired. The release's status copy exception names
       ``u_cfg_cdc.snapshot*``, so the new spare-to-spare crossing would be
       timed as a ``core_clk`` to ``ring_clk`` path.
     - moderate
     - The change table names the register that each spare flop becomes,
       and the proofs pair all three. The fix adds its own constraint file
       (``flow/constraints/func_eco2.sdc``) with the status copy's
       exception for the new pair by name.
     - sign-off's equivalence and the project's proof
       (``make eco2-equiv``), which fails with one connection of the table
       swapped (``make eco2-equiv-bad``); the fix's timing report of the
       new crossing (``make eco2-timing``)
   * - M4
     - Signals use M1 to M7 and their vias V1 to V6, while V7 joins M7 to
       the M8 grid. With M1 to M7 and V1 to V7 free to change,
       ``base_layers`` compares only M8, M9, V8 and V9, and a route that
       trims an M6 strap, an M1 rail or a V7 stack passes.
     - moderate
     - The route's changed layers are stated with the mask count (M1 to
       M7 and V1 to V6, 13 masks), V7, M8, V8 and M9 are held by sign-off,
       and the project's own check holds the VDD and VSS wiring on every
       layer to release 1.4's.
     - the supply wiring check (``make eco2-grid``), which fails with one
       M5 strap of VDD removed (``make eco2-grid-bad``); sign-off's frozen
       check, whose ``layers`` list holds the layers named in it, so it
       names V7, M8, V8 and M9, the complement of the 13 layers that the
       route changed
   * - M5
     - The plan asked for all three new flops known after reset, but the
       snapshot field has no reset and its hold loop keeps X until the
       first fill.
     - minor
     - ``loss_pending`` and the ring bit are known after reset (both set),
       the snapshot field from the first fill, and ``FLAGS[3]`` on every
       read.
     - the four-state check of the fixed netlist (``make eco2-xprop``),
       which fails when the ``loss_pending`` flop takes its D from the
       cluster's TIELO (``make eco2-xprop-bad``)

The reviewer also recounted the ring side's gates: a decode of the
read-and-clear frame from the ring input pins takes about ten gates, so the
fix is about 25 to 30 gates over four or five clusters. The layout took 21
gates and 3 flops from 10 clusters.

Review of release 1.6
---------------------

The plan for release 1.6 (the first-beat hold, the SRAM corner derates and
the moved lane clock) was reviewed against the requirements and the whole
plan after its first layouts. Two serious, two moderate and five minor
faults held. Each is fixed in the plan or its documents, and none eases a
requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The mean ``core_clk`` arrival of release 1.6 was compared with
       release 1.4's by the flow's report, while the integration notes give
       release 1.4's arrivals by the insertion check, which reads lower,
       and the chip's tree is balanced to release 1.3's. Against the
       integration notes' figures the flow's numbers read 16.1 ps late at
       SS, and no port-register arrival was given.
     - serious
     - Release 1.6 is held to release 1.3's arrivals, at every register and
       at the port registers, by the project's insertion check, and the
       integration notes give its arrivals.
     - ``make eco3-insertion`` in release 1.6's own checks, which fails on
       release 1.1's earlier tree (``make eco3-insertion-bad``)
   * - V2
     - The source rule "after its first beat has been accepted" stops the
       link on releases 1.5 and earlier, which take a first beat while no
       half is free.
     - serious
     - That branch of the rule holds from release 1.6 only, and the
       specification says so.
     - the ``tiles`` run with its first-beat stages, which fails on
       release 1.5's RTL
   * - V3
     - Timed with the new derates, release 1.5's layout misses the gather at
       SS by up to 50.9 ps, while the integration notes gave only its
       sign-off figures.
     - moderate
     - The integration notes' known limits give the miss and say that
       releases 1.0 to 1.3 were not timed with the new derates.
     - the physical design note's table of release 1.5 under the new
       derates (``make eco3-gather-report`` method)
   * - V4
     - Paths across the moved lane clock other than the gather (lanes into
       the channel buffer, the lane gate's enable, hold at SS, scan shift
       into the lanes) had no figure, and the flow repairs hold at FF only.
     - moderate
     - No change of design. Sign-off's slack check times every path of
       both modes at SS and FF, hold included, on the final layout.
     - sign-off's slack check of release 1.6
   * - V5
     - With the hold, a first beat always finds a half when it reaches the
       ingest, so the cube skid is never written: about 520 flops that serve
       no function.
     - minor
     - The skid is removed in the ECO 3 patch. An assertion holds that the
       beat in the pin register is consumed in the next cycle.
     - the bench with that assertion, and eleven hand-made mutants of the
       hold (``make eco3-bench-bad``)
   * - V6
     - How long ``cube_tready`` stays low after a tile that ended early, and
       when it rises after a half is freed, was not stated, so a bench could
       not tell a stuck ready from a slow one.
     - minor
     - The specification gives both: up to three cycles, and two cycles
       after the half is freed.
     - the ``tiles`` run, which also fails on a beat that waits 1,000
       cycles with room
   * - V7
     - The derates cover the SRAM's cell delays only. Its own setup and hold
       checks keep the typical values, and 1.54 is a library median, not a
       bound (flop clock to output alone scales by 1.48).
     - minor
     - The physical design note says what the derates cover and that the
       figure is an estimate.
     - ``make sram-derate``
   * - V8
     - The 30-tile window fails when tiles are dropped for framing errors
       while a candidate waits, since each drop moves ``newest``.
     - minor
     - The rule subtracts one for each tile dropped before the candidate is
       taken.
     - none; the rule is the source's
   * - V9
     - The specification's list of releases stopped at 1.5, its rule that a
       later release is an ECO on a routed database did not hold for
       release 1.6, and the interface note named only releases 1.4 and 1.5
       for the revision register.
     - minor
     - Corrected.
     - none
