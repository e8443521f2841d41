sign-off 6: release 1.4, the spare-cell base
============================================

Whole sign-off runs of release 1.4 from clean checkouts beside the locked
limits, so that the lock check was judged, a clean rebuild of releases 1.0
to 1.3 after the file headers were removed, the drc draws on the base's
layout and on release 1.3's, and CI on an otherwise idle machine.

Runs
----

``style-1``
    ``make all`` in a fresh clone of the three commits that removed the
    file headers and shortened the README, from an empty build folder, in
    17 minutes. It rebuilt releases 1.0 to 1.3 with the final DEF digests
    1aeb8867e107d93e36409cd2883245d6 (``route-6``),
    0f1d2ce23a8495c8b6d691ac32f80ef7 (``eco1-1``),
    6326e7b4785b589b8a53fdd96a24c35c (``g1600-a3``) and
    b278144f60872924bf2335a9666c214a (``compact-a1``), the same as before,
    and its proofs passed.

``so-s0``
    ``signoff run signoff/ddm_demux_spares.toml --only
    frozen,structure,slack,clocks,electrical,placement,routing,grid,ir,power``
    on ``spares-a4``. It failed the clock pin slew, and the record
    *Spare-cell base: layout with spare clusters* gives the cause.

``so-s3``
    ``--only slack`` on ``spares-a8``: setup +8.6 ps and hold +3.0 ps.

``so-s1``
    ``make signoff SIGNOFF_CONFIGS=ddm_demux_spares SIGNOFF_JOBS=10
    SIGNOFF_ARGS=--record`` in a fresh clone of commit 1893eb5, from an
    empty build folder. It rebuilt release 1.0, the ECO of release 1.1,
    release 1.3 and the base with the final DEF digests
    0f1d2ce23a8495c8b6d691ac32f80ef7 (``eco1-1``),
    b278144f60872924bf2335a9666c214a (``compact-a1``) and
    ec5c57fe386210cc430f632bc3556498 (``spares-a8``), then ran the whole
    sign-off of ``ddm_demux_spares`` with ten jobs and the base's own checks
    beside it, with three drc draws on the base running beside it, in 81
    minutes. It failed three checks on one missing file::

        ERROR size         0 of 1 items passed, 0 s
                error run: files.synth: there is no file build/spares/synth/ddm_demux.v
        ERROR equiv        0 of 1 items passed, 100 s
        ERROR gatesim      11 of 12 items passed, 1697 s
        SIGNOFF FAIL ddm_demux_spares (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, levels, faults, record
        ddm_demux_spares: own checks passed: spares-xprop spares-check-floorplan spares-slvt-share spares-scan-shift spares-equiv spares-handoff-readback spares-insertion spares-check spares-drop

    ``make spares`` built the layout but not the base's copy of the
    synthesized netlist, which only the early run's rule had made in the
    working build. ``make spares`` makes it since b0671df. Every other
    check passed, and its ``--record`` wrote the base's figures to
    ``runs/signoff.csv``. The size check alone, run with ``--record`` on
    the same build once the copy was made, added the synthesized cell
    count (96,246), and the file was committed in 77887e5.

``so-s2``
    ``make signoff SIGNOFF_CONFIGS=ddm_demux_spares SIGNOFF_JOBS=10
    SIGNOFF_ARGS=--release`` in a fresh clone of commit 77887e5, from an
    empty build folder: a clean rebuild, the whole sign-off of the base
    with the release bars, its record compared with ``so-s1``'s figures,
    and the base's own checks beside it. A first start was lost when the
    session's shell was restarted, and the run was made again from an
    empty build folder.

``drc-s-s1`` to ``drc-s-s9``
    ``signoff run signoff/ddm_demux_spares.toml --only drc --seed N`` with
    its own ``--out`` and three jobs, on the GDS of ``spares-a8`` as the
    working build made it (final DEF digest
    ec5c57fe386210cc430f632bc3556498). Seeds 4 to 6 stopped when the disk
    filled and judged nothing, and were drawn again on the same GDS in a
    later session; seeds 10 and 11 were started then and stopped once the
    base had passed 55%, before they judged anything. Earlier draws on
    ``spares-a4`` and ``spares-a7`` were stopped when those layouts were
    left.

``drc-c-s0`` to ``drc-c-s8``
    ``signoff run signoff/ddm_demux_compact.toml --only drc --seed N``
    with its own ``--out`` and three jobs, on the GDS of ``compact-a1``
    (release 1.3, final DEF digest b278144f60872924bf2335a9666c214a) as
    the working build made it, six draws side by side. Seed 0 repeats the
    draw of ``so-c1``, whose clips were no longer kept. Seeds 9 to 14 were
    started and stopped once release 1.3 had passed 55%, before they
    judged anything.

Verdicts
--------

Release 1.4 in ``so-s2``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 753 s
    PASS  routing      6 of 6 items passed, 3875 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ddm_demux_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ddm_demux_spares: own checks passed: spares-xprop spares-check-floorplan spares-slvt-share spares-scan-shift spares-equiv spares-handoff-readback spares-insertion spares-check spares-drop

The lock check found 0 of 32 locked files missing or changed and no
pending row off the locked list. The frozen check found 0 changes to the
ports, the pins, the pin order and the outline against release 1.3's final
layout. The goals passed: interval 288 (at most 288), latency 342 (at most
360), ``die_area_um2`` 89,617 (at most 90,000) and ``die_aspect`` 2.00
(1.99 to 2.01). Every figure that ``so-s1`` recorded came out the same.
The run took 81 minutes from its start, 65 of them in sign-off. Release
1.4 is signed off by this run, and the one clean run gives both the
``make signoff`` and the ``signoff run --release`` verdict.

Its clean build gave the final DEF digests
0f1d2ce23a8495c8b6d691ac32f80ef7 (``eco1-1``),
b278144f60872924bf2335a9666c214a (``compact-a1``) and
ec5c57fe386210cc430f632bc3556498 (``spares-a8``), so release 1.3
rebuilds bit for bit beside the base. Its own checks included the
insertion check against release 1.3 (every register -2.4 ps at SS and
-1.4 ps at FF, the port registers +5.8 and +3.6 ps), the spare check
(reach 19.4 um at most, every cluster whole, every input on its tie, no
spare output connected, every spare flop in a chain of its own clock) and
the own drop estimate (2.20% VDD, 2.36% VSS).

Figures
-------

The figures of release 1.4 are ``so-s1``'s, which ``so-s2``'s record check
compared with its own. ``so-s1`` judged the same layout (the same final DEF
digest) and passed every check but the three that lacked the netlist copy.

==================================  ==============  ==============
figure                              release 1.4     release 1.3
==================================  ==============  ==============
setup, func, SS (ps)                +8.6            +23.6
hold, func, FF (ps)                 +3.0            +7.8
setup, shift, SS (ps)               +1,570          +1,474
port-register skew, SS (ps)         26.0            23.4
clock pin slew, TT (ps)             37.6            39.1
slew, SS (ps)                       275             286
static drop, VDD and VSS (%)        2.18, 2.21      2.49, 2.47
power at the workload (mW)          193.9           191.7
placed cells                        128,285         126,562
cell area (um2)                     19,503          19,224
wire (m)                            1.367           1.354
router violations, deck markers     0, 0            0, 0
==================================  ==============  ==============

The worst setup path runs from ``cube_tdata[85]`` into its port register,
and the worst hold path is a scan path into the cube input register
``u_cube_ingest.wr_data[252]``, whose clock the base's extra port stage
makes later.

DRC windows
-----------

Ten draws on ``spares-a8``, each passing with no judged marker, judged
at least 542 of its 946 windows (57%), counted by
``scripts/drc_windows.py`` from their clips: seed 0 (``so-s1``) 189, then
seeds 1, 2, 3, 7, 8, 9, 4, 5 and 6 added 112, 73, 46, 38, 19, 17, 22, 15
and 11. That passes the 55% that releases 1.0 and 1.2 reached. Of the 404
windows never judged, 356 lie at least half over the SRAM macros, which
the draw seldom picks, since it weights a window by its signal wires.

::

    s9: 190 clips, 187 windows placed, 3 not placed, 17 not in an earlier run, 494 of 946 so far
    s4: 190 clips, 188 windows placed, 2 not placed, 22 not in an earlier run, 516 of 946 so far
    s5: 190 clips, 188 windows placed, 2 not placed, 15 not in an earlier run, 531 of 946 so far
    s6: 190 clips, 189 windows placed, 1 not placed, 11 not in an earlier run, 542 of 946 so far
    judged: 542 windows, 92 of them at least half over the 16 macros
    not judged: 404 windows, 356 of them at least half over the 16 macros

Nine draws on release 1.3's layout (``drc-c-s0`` to ``drc-c-s8``), run
while the machine had nothing else to do, each passing with no judged
marker, judged at least 532 of its 946 windows (56%): seed 0 190, then
seeds 1 to 8 added 113, 73, 48, 34, 29, 18, 16 and 11. Of the 414 windows
never judged, 360 lie at least half over the SRAM macros.

::

    s7: 190 clips, 188 windows placed, 2 not placed, 16 not in an earlier run, 521 of 946 so far
    s8: 190 clips, 186 windows placed, 4 not placed, 11 not in an earlier run, 532 of 946 so far
    judged: 532 windows, 88 of them at least half over the 16 macros
    not judged: 414 windows, 360 of them at least half over the 16 macros

CI
--

``.ci/run`` started at 07:43 in a fresh clone of e46e74c with an empty
build folder, an empty ``HOME`` and ``CI=true`` (twelve threads), with
nothing else running (``ci-s1``). Its function checks, release 1.0's flow
and the ECO passed by 07:49, and the grade's flow beside the compact
derivative's and the base's passed in 354 s. The checks on the five
layouts side by side (an early run, a flow gate, a floorplan check and a
proof for each, the spare check and its bad input) had not ended an hour
later, when the session had to land, with a load average of 50 to 70 on
15 cores. The run was stopped and its time and verdict were not recorded.

Commit 92040a6 then started the base's checks after the other four
layouts' checks had ended. CI on that commit ran 1,436 s and failed one
step of 39: in ``eco1-gate`` the functional SS session of the ECO's flow
gate ended after its router DRC line, before its setup line, with no
message of its own, while the four layouts' checks ran side by side. Its
exit status lies in the part of CI's output that could not be read, so
the cause is not proven; the measures below point at memory. The ECO's gate run alone on the same layout passed
(setup +16.8 ps, hold +8.2 ps, in 223 s), and its four sessions peaked at
14.0 GB of the machine's memory together, sampled every 3 s. Four such
gates with four early runs and four proofs beside them outgrow a 47 GB
machine; the base's whole set of checks peaked at 13.2 GB in 264 s.

Commit a31c2f2 runs the checks in three waves: release 1.0 with its ECO,
then the grade with the compact derivative, then the base. ``ci-s2`` ran
``.ci/run`` in a fresh clone of a31c2f2 with an empty build folder, an
empty ``HOME`` and ``CI=true``, on an otherwise idle machine, with the
used memory sampled every 3 s:

::

    --- signoff eco1 lock,design,bench,mutants,coverage: passed in 361 s
    --- g1600 flow compact flows: side by side in 269 s
    --- early flow-gate check-floorplan equiv eco1-gate eco1-check-floorplan eco1-equiv: side by side in 260 s
    --- signoff g1600 design,bench g1600-early g1600-gate ... compact-equiv: side by side in 327 s
    --- spares-early spares-gate ... spares-equiv: side by side in 246 s
    39 passed, 0 failed
    ci exit 0, 1472 s, started Sat Dec 26 09:34:02 UTC 2026

It passed in 1,472 s (24.5 minutes), under the 40 minutes allowed, and the
used memory peaked at 25.8 GB, in the first wave. Its five final DEFs had
the digests of ``route-6``, ``eco1-1``, ``g1600-a3``, ``compact-a1`` and
``spares-a8``. The time goes to the function checks (361 s, the mutants
and coverage among them), release 1.0's flow and ECO (263 s), while the
grade's and the two compact layouts' flows run beside it, and the three
waves of checks (833 s).
