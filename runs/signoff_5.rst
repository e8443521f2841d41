sign-off 5: release 1.3 and the grade's DRC windows
===================================================

Whole sign-off runs of release 1.3, the compact derivative, from clean
checkouts beside the locked limits, so that the lock check was judged, and
further draws of the drc check on release 1.2's layout.

Runs
----

``so-c1, stopped``
    ``make signoff SIGNOFF_CONFIGS=ddm_demux_compact SIGNOFF_JOBS=10
    SIGNOFF_ARGS=--record`` in a fresh clone of commit f6a291c. It was
    stopped during its checks after 13 minutes, once ``compact-a2`` looked
    better at placement. ``compact-a2`` was then left (the record *Compact
    derivative: layout in a 423.36 x 211.68 um die*), and the run was made
    again from an empty build folder.

``so-c1``
    The same command in the same clone of f6a291c, from an empty build
    folder. It rebuilt release 1.0, the ECO of release 1.1 and the compact
    derivative with the final DEF digests 1aeb8867e107d93e36409cd2883245d6
    (``route-6``), 0f1d2ce23a8495c8b6d691ac32f80ef7 (``eco1-1``) and
    b278144f60872924bf2335a9666c214a (``compact-a1``), then ran the whole
    sign-off of ``ddm_demux_compact`` with ten jobs and the derivative's own
    checks beside it. It took 58 minutes in all, beside two or three drc draws on
    release 1.2. Its ``--record`` wrote the derivative's first figures to
    ``runs/signoff.csv`` (committed in 4941cb3).

``so-c2-rel``
    In a fresh clone of 4941cb3: ``make eco1 compact``, then
    ``signoff run signoff/ddm_demux_compact.toml --release -j 10``. The
    clean build gave the same three final DEF digests as ``so-c1``. It took
    56 minutes, beside two or three drc draws on release 1.2.

``drc-g-s1`` to ``drc-g-s13``
    ``signoff run signoff/ddm_demux_1600.toml --only drc --seed N`` with its
    own ``--out`` and three jobs, on the GDS of release 1.2 as ``so-r12``
    built it (final DEF digest 6326e7b4785b589b8a53fdd96a24c35c).

Verdicts
--------

Release 1.3 in ``so-c1``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 557 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddm_demux_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ddm_demux_compact: own checks passed: compact-xprop compact-check-floorplan compact-slvt-share compact-scan-shift compact-equiv compact-handoff-readback compact-insertion

The lock check found 0 of 32 locked files missing or changed and no pending
row off the locked list. The frozen check found 0 changes to the ports and
to the pin order against release 1.1's final layout. The goals passed:
``bench_candidate_interval`` 288 (at most 288), ``bench_max_idle_latency``
342 (at most 360), ``die_area_um2`` 89,617 (at most 90,000) and
``die_aspect`` 2.00 (1.99 to 2.01). Release 1.3 is signed off by this run.

Release 1.3 with the release bars in ``so-c2-rel``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 511 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ddm_demux_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with those that ``so-c1``
wrote, and all 18 held.

Figures of release 1.3
----------------------

==================================  =================================  =======
figure                              value                              run
==================================  =================================  =======
setup, SS, functional mode          +23.6 ps                           so-c1
setup, FF, functional mode          +162.7 ps                          so-c1
hold, FF, both modes                +7.8 ps                            so-c1
hold, SS                            +28.5 ps                           so-c1
setup, SS, shift mode               +1,474.3 ps                        so-c1
port-register skew, SS              23.4 ps (at most 33.3)             so-c1
clock-pin slew, TT                  39.1 ps (at most 60)               so-c1
slew, SS                            285.7 ps (at most 320)             so-c1
static drop, VDD and VSS            2.49%, 2.47% (at most 3%)          so-c1
power at the workload               191.7 mW, 164.5 mW of it SRAM      so-c1
SLVT share                          20.6% (26,066 of 126,562 cells)    so-c1
router violations, deck markers     0 and 0 (190 of 946 windows)       so-c1
cells placed, utilization           126,562, 73.5% of the core         so-c1
line and branch coverage            99.6%, 99.2%                       so-c1
mutants caught                      100%, control 100%                 so-c1
==================================  =================================  =======

Power, drop and every figure that rests on the SRAM timing are estimates,
since the macro's views are typical only. The deck judged 190 of the
compact die's 946 windows in this run, and no further draw was made on
it.

DRC windows of release 1.2
--------------------------

Release 1.2's own sign-off runs judged its layout with one draw of 226 of
the die's 1,128 windows each. Further draws of the drc check ran on the same
GDS with other seeds, and ``scripts/drc_windows.py`` counted the distinct
windows (a lower bound, since a nearly empty clip cannot be placed):

=========  ====  ===================  ===========  =====================
run        seed  windows placed (of   new windows  distinct windows so far
                 226 clips)                        (of 1,128)
=========  ====  ===================  ===========  =====================
so-r12     0     223                  223          223
drc-g-s1   1     222                  114          337
drc-g-s2   2     221                  69           406
drc-g-s3   3     223                  55           461
drc-g-s4   4     223                  35           496
drc-g-s5   5     224                  15           511
drc-g-s6   6     222                  27           538
drc-g-s7   7     225                  33           571
drc-g-s8   8     222                  11           582
drc-g-s9   9     222                  19           601
drc-g-s10  10    224                  10           611
drc-g-s11  11    224                  9            620
drc-g-s12  12    221                  9            629
drc-g-s13  13    224                  16           645
=========  ====  ===================  ===========  =====================

Every draw passed the drc check, with 0 markers in the rules that stock
blocks do not break. The 14 draws judged at least 645 distinct windows,
57% of the die, against the 622 (55%) that twelve draws reached on
release 1.0. Of the 483 windows that no draw judged, 319 lie at least half
over the SRAM macros (432 windows of the die do), against 113 of the 645
that were judged. Each draw took 42 to 50 minutes with three jobs. The
windows that were never judged carry no finding; they are unjudged, not
clean.

CI
--

``.ci/run`` ran in a fresh clone of 33fc1fd with an empty build folder, an
empty ``HOME`` and ``CI=true`` (twelve threads), with nothing else running
on the machine (``ci-c1``). It ended with 33 passed and 0 failed in
1,385 s (23 minutes). The function checks of sign-off took 445 s, release
1.0's flow and the ECO 306 s, the grade's and the derivative's flows side
by side 315 s, and the checks on the four layouts side by side 618 s. The
clean builds gave the final DEF digests of ``route-6``, ``eco1-1``,
``g1600-a3`` and ``compact-a1`` (6326e7b4785b589b8a53fdd96a24c35c for the
grade), so releases 1.0 to 1.2 rebuild bit for bit beside the derivative.

What was not run
----------------

* No single ``make signoff`` judged releases 1.1, 1.2 and 1.3 together to
  the end. Each was signed off by a run of its own configuration
  (``so-r14``, ``so-r12``, ``so-c1``), which is the project's rule.
