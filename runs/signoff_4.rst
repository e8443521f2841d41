sign-off 4: release 1.1 in one run, and release 1.2
===================================================

Whole sign-off runs of release 1.1 and of release 1.2, the 1.6 GHz grade,
from clean checkouts beside the locked limits, so that the lock check was
judged in each.

Runs
----

``so-r11``
    ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
    of commit 3edad54, the last commit of release 1.1's records, to sign
    off release 1.1 by the one-run rule. It rebuilt release 1.0 and the ECO
    with the final DEF digests of ``route-6`` and ``eco1-1``. The lock check
    failed::

        FAIL  lock         1 of 2 items passed, 0 s
                fail files: 1 of 31 locked files are missing or changed: signoff/ddm_demux_1600.limits.toml

    The grade's limits had joined the locked files after that commit, so no
    checkout of it can pass the lock. The 18 other checks that had ended
    passed (size, structure, design, equiv, bench, frozen, coverage, lvs,
    gatesim, grid, rtl, placement, mutants, macros, drc and crossings;
    antenna and rebuilt do not apply). The run was stopped after 55
    minutes, once commit 53f8e3a, which carries the grade's limits, could
    take its place.

``so-r12``
    ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a fresh clone
    of commit 53f8e3a. It rebuilt release 1.0, the ECO and the grade in
    seven minutes, with the final DEF digests
    1aeb8867e107d93e36409cd2883245d6 (``route-6``),
    0f1d2ce23a8495c8b6d691ac32f80ef7 (``eco1-1``) and
    6326e7b4785b589b8a53fdd96a24c35c (``g1600-a3``), then ran the two
    sign-off runs side by side and the own checks of both layouts.

``so-r12-rest``
    ``signoff run signoff/ddm_demux_eco1.toml --only routing,goals`` with
    its own ``--out``, on the build of ``so-r12``, for the two checks that
    the killed run of release 1.1 had not reached. It was stopped after 16
    minutes, before either check ended, because memory ran short beside
    three other runs. Its checks were not judged.

``so-r12-rel``
    ``signoff run signoff/ddm_demux_1600.toml --release -j 8`` in a third
    fresh clone (commit 7c96e33, whose build inputs are those of 53f8e3a),
    after ``make eco1 g1600`` had rebuilt the three layouts to the same
    digests. Its 14 checks that ended passed (lock, size, structure, design,
    equiv, bench, frozen, coverage, lvs, rtl, gatesim, mutants, placement,
    drc and crossings). After 81 minutes, beside ``so-r13`` and a local CI
    run, memory ran out and the kernel killed it, as its OOM score had been
    raised to make it the first to go. It gave no verdict.

``so-r13``
    ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
    commit c1fbd07, in which the two sign-off runs take turns. It rebuilt the
    three layouts to the same digests, and the own checks of both layouts
    passed again. Release 1.1's run was killed for lack of memory after 40
    minutes, beside ``so-r12-rel``, ``so-r12-rest`` and the CI run, with its
    10 checks that had ended passing (lock, design, size, structure,
    frozen, equiv, bench, coverage, placement and crossings). The run was
    then stopped, since it could no longer sign off release 1.1.

``so-r14``
    ``make signoff SIGNOFF_CONFIGS=ddm_demux_eco1 SIGNOFF_JOBS=10`` in a
    fresh clone of commit f4831c4, started as the local CI run ended:
    release 1.1 by itself, from a clean build, with its own checks. It
    rebuilt release 1.0 and the ECO to the same digests and took 120
    minutes beside ``so-r15-rel``.

``so-r15-rel``
    The run with the release bars on the grade again, in a fresh clone of
    commit f4831c4 beside ``so-r14``, with its OOM score raised so that
    ``so-r14`` would be kept if memory ran out. It rebuilt the three layouts
    to the same digests in 315 s and ran for 116 minutes::

        SIGNOFF PASS ddm_demux_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

    Its record check compared the grade's figures with those that
    ``so-r12`` wrote and passed (17 of 17).

Verdicts
--------

Release 1.2 in ``so-r12``::

    SIGNOFF PASS ddm_demux_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` does not apply because the run wrote the grade's figures into
``runs/signoff.csv``, its first rows there. Frozen passed on ports, pins,
pin order and outline with 0 changes against release 1.1's final layout,
and the goals held the die at 461.16 x 230.58 um.

Release 1.1 in ``so-r12`` did not end. About 135 minutes in, both runs were
checking their routing at the same time, the machine's 47 GB ran out, and
the kernel killed the main process of release 1.1's run (15.9 GB)::

    Out of memory: Killed process 22784 (python3) total-vm:19836528kB, anon-rss:15892324kB

By then 26 of its checks had passed and two did not apply (antenna,
rebuilt); routing, goals, record, levels and faults had not run. Its log
ends on ``PASS  macros``, with no verdict line, so ``make signoff`` failed,
as it must. Release 1.1 is therefore still not signed off by the one-run
rule. ``make signoff`` now runs the two sign-off runs one after the other,
with the own checks beside them.

Release 1.1 in ``so-r14``, alone::

    ddm_demux_eco1: own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    SIGNOFF PASS ddm_demux_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared its figures with those of ``so-eco1`` and passed
(17 of 17). Release 1.1 is signed off by the one-run rule in ``so-r14``,
and release 1.2 in ``so-r12``. No single run judged both to the end.

The own checks of both layouts passed in ``so-r12``::

    ddm_demux_eco1: own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    ddm_demux_1600: own checks passed: g1600-xprop g1600-check-floorplan g1600-slvt-share g1600-scan-shift g1600-equiv g1600-handoff-readback g1600-insertion

Figures of release 1.2
----------------------

From ``so-r12`` (report of ``ddm_demux_1600``) and its own checks:

===========================================  =========================================
figure                                       release 1.2
===========================================  =========================================
setup slack, func, SS / TT / FF              +3.5 / +94.1 / +124.9 ps
hold slack, func, FF / TT / SS               +8.2 / +13.6 / +23.1 ps
setup slack, shift, SS                       +1,701 ps
port-register skew, func, SS / TT / FF       16.1 / 13.6 / 13.4 ps (at most 31.25)
clock-pin slew, TT                           33.5 ps (at most 60)
slew, SS                                     297.7 ps (at most 320)
static drop, VDD / VSS                       1.86% / 1.89% (13.0 / 13.2 mV, estimate)
power at the workload                        204.3 mW (estimate; SRAMs 175.6 mW)
core_clk arrival at the mean, SS / FF        280.3 / 189.1 ps (sign-off's count)
synthesized cells, placed cells              96,904, 127,114
line and branch coverage                     99.6%, 99.2%
mutants caught, all and control              100%, 100%
DRC, router and deck                         0 and 0
SLVT share (own check)                       23.9%
insertion delay against release 1.1          +7.7 ps SS, +4.6 ps FF (own check)
===========================================  =========================================

The flow's own timer gave +2.1 ps of setup on the same layout, so sign-off's
extraction reads 1.4 ps more.

What was not run
----------------

The DRC deck judged the grade's layout on its usual sample of 226 windows,
with one draw. No further draws were run on it.
