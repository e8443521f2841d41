so-full2 and so-full3: whole sign-off runs on the frozen RTL
=============================================================

Both runs judge a layout built from the frozen RTL (commit aa90570) with the
outline fixed, in both modes, with the bump array as power sources.

so-full2 (route-5)
------------------

``so-full2`` ran on ``route-5`` (commit 8660b68, configuration of f4dc98a)
and was stopped 45 minutes in, once its crossings check had failed::

    fail synchroniser/u_cfg_cdc.cfg_req: u_cfg_cdc.status_req to u_cfg_cdc.u_status_req_sync.meta:
         stage 1 of 2 (u_cfg_cdc.u_status_req_sync.meta) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_out[0], u_cfg_cdc.u_status_req_sync.q

Chain 0 ended on the first stage of a synchronizer. The stitching moves
such flops off the chain ends, but it looked for them only through buffers
and inverters, and the synchronizers that reset to one have an OR gate in
front of D. The stitching now searches six gates back from D for a scan
flop of the other clock (287 flops found, 217 before), and the floorplan
check fails a chain that ends on such a flop. On the ``route-5`` placement
that check fails on ``u_status_req_sync.meta``; on ``route-6`` it passes.
Before it stopped, ``so-full2`` had passed lock, size, design, structure,
equiv, placement, bench, lvs, rtl, gatesim and grid.

so-full3 (route-6)
------------------

``so-full3`` ran on ``route-6`` (commit b0788c8) with six jobs and
``--record``, and took 1 hour 45 minutes. Every check passed except the
goals, which stay open, and four pending rows (drc, slack, electrical,
record) under which nothing failed any more. Those rows were then removed,
so with the committed pending list only the goals are open::

    PASS  crossings    6 of 6 items passed, 2039 s
    PASS  power        4 of 4 items passed, 4320 s
    PASS  ir           2 of 2 items passed, 5798 s
          note: static, with ideal supplies: VDD at the 495 points of power.sources; VSS at the 495 points of power.sources
    OPEN  goals        0 of 2 items passed, 0 s
          fail bench_candidate_interval: 288 (at most 144)
          fail bench_max_idle_latency: 342 (at most 216)
    SIGNOFF FAIL ddm_demux (not signed off): 24 passed; failed: drc, slack, electrical, record; open: goals

Worst paths::

    setup/func/SS 0.016837 ns, u_bank_7.u_energy.ones_q[31]$_DFF_P_/QN to u_bank_7.u_energy.term[46]$_DFF_P_/D
    hold/func/FF 0.008242 ns, g_engine[0].u_hyp_engine.u_phasor.p[1]$_DFF_P_/QN to ...u_phasor.p[4]$_DFF_P_/SI
    port_skew/func/SS/core_clk 0.020472 ns (at most 0.033335); 0 of 815 port registers over

====================================  ===========  ===========
figure                                so-full1     so-full3
====================================  ===========  ===========
layout                                route-1      route-6
setup slack, SS (ps)                  -4.3         +16.8
hold slack, FF (ps)                   +7.0         +8.2
port-register skew, SS (ps)           19.9         20.5
clock pin slew, TT (ps)               31           29.3
worst slew, SS (ns, limit 0.32)       0.648        0.288
power at the workload (mW)            192.2        190.9
of it SRAM (mW, estimate)             164          164.1
IR drop, VDD (%)                      2.17 (pins)  1.88 (bumps)
IR drop, VSS (%)                      n/a          1.79 (bumps)
DRC markers judged                    22           0
line and branch coverage (%)          passed       99.6, 99.2
mutants caught (%)                    100          100
synthesized cells                     95,207       97,145
placed cells                          n/a          123,659
====================================  ===========  ===========

Notes from the run:

* The drop with the bump array, 1.88%, is lower than the 2.69% that our
  own estimate on ``route-1`` gave for the same array (see
  *Mayhaw-DDM physical design*, "Drop budget"); the estimate modelled each
  feed point as a 0.1 um strip of the strap, and sign-off's own model of a
  point is not known to us. Current density is not judged.
* The deck ran on 226 of the 1,128 windows of the die, and 108,146 markers
  in the 15 rules that stock blocks also break were not judged.
* The rtl check's proof left 1,208 of 79,209 compare points to 20,000
  random cycles. The equivalence check of the final netlist with the RTL
  (``make equiv``) proved every point.
* Power and drop rest on the SRAM's Liberty and the 6 mW of the limits, so
  they are estimates.

The command does not run the project's own checks. ``make own-checks`` ran
them on the same layout after the run and all passed in 1 minute 54
seconds: the four-state check, the floorplan and scan check, the SLVT share
(23.9%), the scan shift through all 20 chains and the equivalence proof of
the final netlist.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of commit 8507abc, from an empty
build folder to GDS, then the whole sign-off and the own checks. It took
about two hours beside a CI run and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN ddm_demux (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks passed: xprop check-floorplan slvt-share scan-shift equiv

The record check found every figure within its bound of ``runs/signoff.csv``.
The lock check had nothing to compare in that folder, because the locked
limits are kept outside the repository; it passed in ``so-full3``. The
target exits with an error, as it must for anything short of SIGNOFF PASS.
