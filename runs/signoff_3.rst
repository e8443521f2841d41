sign-off 3: closure and release 1.0
===================================

Two whole sign-off runs from clean checkouts of commit fdd8c5f, the release
1.0 commit, with the specification's limits for one engine (interval 288,
latency 360) and the die outline (106,335 um2) in force, and the lock
judged: each checkout stood beside the locked limits, so the lock check
compared them and did not report N/A. Both ended in SIGNOFF PASS. Further
draws of the drc check judged more of the die's windows.

Runs
----

``so-full4``
    ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a fresh clone
    of fdd8c5f with an empty build folder: synthesis to GDS, the whole
    sign-off run with six jobs and ``--record``, then the own checks. It
    took 117 minutes beside ``so-rel1``.

``so-rel1``
    In a second fresh clone of fdd8c5f: ``make gds``, then
    ``signoff run signoff/ddm_demux.toml --release -j 6`` (108 minutes),
    then ``make handoff`` and ``make handoff-readback``.

``drc-s1`` to ``drc-s11``
    ``signoff run signoff/ddm_demux.toml --only drc --seed N`` with its own
    ``--out``, for N = 1 to 11, three cores each (two for ``drc-s6``),
    on the GDS of a third build of the same sources (see DRC window
    coverage).

Both clean builds wrote a final DEF with MD5 1aeb8867e107d93e36409cd2883245d6,
that of ``route-6``, so the layout judged is ``route-6`` bit for bit. The
three GDS files differ only in the time stamps of their library and
structure headers: ``scripts/gds_digest.py``, which reads them record by
record and leaves those two record types out, gives all three the digest
1c4e8e1b1c1c1121f4fc8315f4d3a768 over 27,553,337 records. Given a copy of
the GDS with one coordinate byte changed, it gave another digest and
exited with an error, as it must.

Verdicts
--------

``so-full4``::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddm_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed: xprop check-floorplan slvt-share scan-shift equiv handoff-readback

``so-rel1``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddm_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both runs the lock check passed (0 of 1 locked files missing or
changed), and the goals passed: ``bench_candidate_interval`` 288 (at most
288), ``bench_max_idle_latency`` 342 (at most 360) and ``die_area_um2``
106,334 (at most 106,335). The checks that do not apply are the same in
both: nothing is frozen or rebuilt, the kit has no antenna rules, the
design is one level, and no fault is listed. ``record`` is not applicable
in ``so-full4`` because that run wrote the figures; it rewrote
``runs/signoff.csv`` with the same 15 values as before, so the file did not
change, and ``so-rel1`` then compared its 17 items against it and passed.
The two runs' figures are identical except the RTL simulation time (3.1 s
and 3.5 s).

Worst paths
-----------

From ``so-full4`` (``so-rel1`` gives the same)::

    setup/func/SS         0.016837 ns, u_bank_7.u_energy.ones_q[31]$_DFF_P_/QN to u_bank_7.u_energy.term[46]$_DFF_P_/D
    hold/func/FF          0.008242 ns, g_engine[0].u_hyp_engine.u_phasor.p[1]$_DFF_P_/QN to g_engine[0].u_hyp_engine.u_phasor.p[4]$_DFF_P_/SI
    output_hold/func/FF   0.038566 ns, u_result_tx.res_tdata[247]$_DFF_P_/QN to res_tdata[247]
    output_setup/func/SS  0.081818 ns, u_core_reset_sync.stages[1]$_DFF_PN0_/QN to res_tvalid
    removal/shift/FF      0.025148 ns, ring_rst_n to u_ring_reset_sync.stages[1]$_DFF_PN0_/RESETN
    output_setup/shift/SS 1.6971 ns, core_rst_n to cube_tready
    port_skew/func/SS/core_clk 0.020472 ns (at most 0.033335), u_cube_ingest.pin_beat[199]$_DFF_P_/CLK; 0 of 815 port registers over

Figures
-------

==============================  ===========  ===========  ===========
figure                          so-full3     so-full4     so-rel1
==============================  ===========  ===========  ===========
commit                          b0788c8      fdd8c5f      fdd8c5f
layout                          route-6      route-6      route-6
verdict                         FAIL (1)     PASS         PASS
setup slack, func SS (ps)       +16.8        +16.8        +16.8
hold slack, FF (ps)             +8.2         +8.2         +8.2
shift setup, SS (ps)            +1,697       +1,697       +1,697
port-register skew, SS (ps)     20.5         20.5         20.5
clock pin slew, TT (ps)         29.3         29.3         29.3
worst slew, SS (ps, <= 320)     288          288          288
IR drop VDD / VSS (%)           1.88 / 1.79  1.88 / 1.79  1.88 / 1.79
power at the workload (mW)      190.9        190.9        190.9
of it SRAM (mW, estimate)       164.1        164.1        164.1
DRC markers judged              0            0            0
line / branch coverage (%)      99.6 / 99.2  99.6 / 99.2  99.6 / 99.2
mutants caught (%)              100          100          100
bench interval (cycles)         288          288          288
acceptance to first beat        342          342          342
die area (um2)                  106,334      106,334      106,334
synthesized cells               97,145       97,145       97,145
placed cells                    123,659      123,659      123,659
==============================  ===========  ===========  ===========

(1) ``so-full3`` failed only on the goals, which the limits then held at
the two-engine figures (144 and 216), and on four pending rows under which
nothing failed (the record *so-full2 and so-full3: whole sign-off runs on
the frozen RTL*). Nothing in the layout changed since; only the limits did.

Notes that the runs print and that stay true: paths that touch the SRAM are
estimates, since its timing view is typical only; power and drop rest on
the SRAM's Liberty and the 6 mW per SRAM of the limits; the drop is static,
with ideal supplies at the 495 bump points a rail; the rtl check's proof
left 1,208 of 79,209 compare points to 20,000 random cycles, while the own
equivalence proof of the final netlist (``make equiv``) proved every point;
and no LVS deck exists for the kit, so the lvs check traced metal and vias
to the cells' pins and extracted no device.

Own checks
----------

``so-full4`` ran ``make own-checks`` on its layout after the sign-off run,
and every check passed:

* four-state check: 4,061 core cycles, one result packet, no unknown
  control output (``XPROP PASS``);
* floorplan and scan check: 0 failed, outline 461.16 x 230.58 um at 0.560,
  20 chains from ``scan_in`` to ``scan_out``, lengths 543 and 1,276 to
  1,277, 24,792 of 24,792 scan flops chained;
* SLVT share 23.9% against 25%;
* scan shift: 20 chains traced and shifted, 0 mismatches (chain lengths,
  inverters and parity are in the integration notes, Scan);
* equivalence of the final netlist with the RTL, scan held off: equivalent,
  with the checker's certificate accepted;
* hand-off read-back: see below.

Hand-off views
--------------

``make handoff`` in the ``so-rel1`` checkout wrote all eleven views
(manifest sizes in bytes)::

    ddm_demux.gds               259641948
    ddm_demux.lef                  183603
    ddm_demux.v                  15683864
    ddm_demux_pg.v               20336567
    ddm_demux_SS.spef           195184980
    ddm_demux_FF.spef           195185176
    ddm_demux_SS.lib              2513552
    ddm_demux_TT.lib              2466779
    ddm_demux_FF.lib              2459540
    ddm_demux_func.sdc               6439
    ddm_demux_shift.sdc              4231

Each timing model was written in a session with only its corner loaded,
from the functional SDC without ``set_driving_cell`` and without the
block's OCV derate; the SRAM's 10% derate stays. No model arc passes
through an SRAM, and each model's comment says so.

``make handoff-readback`` read each view in a fresh session of the router's
timer, in ``so-full4`` and again in ``so-rel1``, with the same result::

    readback: lef 928 pins, 948 pin shapes, 0 unreachable
    readback: func SS worst max slack at the inputs 487.8 ps
    readback: func SS worst max slack at the outputs 334.2 ps
    readback: func FF worst min slack at the inputs 28.7 ps
    readback: func FF worst min slack at the outputs 9.5 ps
    readback: shift SS worst max slack at the inputs 5771.1 ps
    readback: shift SS worst max slack at the outputs 1657.3 ps
    readback: shift FF worst min slack at the inputs 24.9 ps
    readback: shift FF worst min slack at the outputs 14.6 ps

No SDC printed a warning or an error while it was read, so every object
that the hand-off SDCs name exists in the hand-off netlist. In functional
mode 20 endpoints stay unconstrained, the scan inputs of each chain's first
flop, as under the sign-off SDC. The clock arrivals at the reference
registers, from which the plain budgets were computed, were the same in
both modes (early and late, ps): ``core_clk`` SS 249.3 and 288.4, FF 166.7
and 194.3; ``ring_clk`` SS 105.6 and 128.2, FF 68.4 and 81.6. Read with the
sign-off SDC in the same session, the worst slacks were the same except at
FF: inputs 28.6 ps and outputs 18.3 ps. The outputs' 8.8 ps is the clock
reconvergence credit of the sign-off SDC's reference register (seen in the
path report of ``res_tdata[247]``), so the hand-off SDC is the more
pessimistic there.

``make handoff-readback-bad`` was seen to fail on its two bad inputs when
the read-back was written: the raw abstract left all 948 pin shapes
unreachable, and an SDC with a misspelt port (``cand_redy``) drew a warning
while it was read. It was not run again here.

CI
--

``.ci/run`` ran in a third fresh clone of fdd8c5f with an empty ``HOME``
and an empty build folder, on this machine rather than a CI service. It
took 36 minutes and ended ``13 passed, 0 failed``: install, model tests,
sign-off's lock, design, bench, mutants and coverage checks, the four-state
check, the flow from synthesis to routing, the early sign-off run, the
flow gate, the floorplan and scan check and the equivalence proof.

DRC window coverage
-------------------

The deck judges windows of the die on a grid of 47 x 24 (1,128 windows of
9.81 x 9.61 um). Each run draws 226 of them, with a weight that grows with
the signal wires in the window, so windows over the SRAM macros, which hold
few signal wires, are seldom drawn, and the draws overlap more with each
seed. ``scripts/drc_windows.py`` counts the distinct windows that several
runs judged: it places each window clip of a run on the grid by where its
shapes end, and leaves out a clip that it cannot place (a nearly empty
window), so its counts are a lower bound. It fails on a run folder without
clips and on two clips of one run that fall in one window; both were tried
on made-up folders and failed.

=========  ====  ===================  ===========  =====================
run        seed  windows placed (of   new windows  distinct windows so far
                 226 clips)                        (of 1,128)
=========  ====  ===================  ===========  =====================
so-full4   0     225                  225          225
drc-s1     1     219                  112          337
drc-s2     2     222                  72           409
drc-s3     3     223                  59           468
drc-s4     4     223                  37           505
drc-s5     5     224                  19           524
drc-s6     6     221                  28           552
drc-s7     7     224                  24           576
drc-s8     8     222                  11           587
drc-s9     9     223                  14           601
drc-s10    10    223                  13           614
drc-s11    11    224                  8            622
=========  ====  ===================  ===========  =====================

Every draw passed the drc check: 0 markers in the rules that stock blocks
do not break. The twelve draws judged at least 622 distinct windows, 55% of
the die. Of the 506 windows that no draw judged, 332 lie at least half over
the SRAM macros (432 windows of the die do), against 100 of the 622 that
were judged; the other 174 do not.

Coverage stopped short of every window because each draw adds fewer new
windows (225, 112, 72, 59 and 37 for the first five, 8 to 14 for the last
four), and the windows over the SRAMs, which hold few signal wires, weigh
far less in the draw than those over the logic, so reaching all of them
would take many times the draws run here, each of about 2.5 core-hours.
The windows that were never judged carry no finding; they are unjudged,
not clean.
