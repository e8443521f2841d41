ECO 1: saturating loss counters
===============================

Release 1.1 makes ``DROPPED`` and ``FRAME_ERRORS`` saturate at 0xFFFF until a
core reset, where release 1.0 wraps them modulo 2^16. ``COMMITS`` and
``RESULTS`` still wrap. The change is a functional ECO on the routed release
1.0 database (``route-6``, commit fdd8c5f): the RTL, model and testbench
changes are patches in ``eco/eco1`` on a copy of the frozen sources, and
``flow/scripts/eco1.tcl`` edits the layout. The layout it writes is
``eco1-1``.

The change
----------

Each counter's ``if`` gained ``&& counter != 16'hFFFF`` (``1_rtl.patch``).
Synthesis had built each counter as a ripple of AND gates that starts at the
event register (``events_q``) and ends at the top bit, so the event reaches
the D pin of bit 15 through nine gates, with 120.1 ps of setup slack at SS
in release 1.0 by the flow's timer.

The first ECO put the enable through a NAND with "some bit is low" in front
of that ripple, six cells a counter. The flow's timer gave the path from
the counter's own bits through the detector and the whole ripple
(``flow/scripts/eco_timing.tcl``, func, SS)::

    101.2  394.4 v u_cfg_cdc.dropped[13]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     86.4  480.8 v eco1_dropped_low_2/Y (OR5x1_ASAP7_75t_R)
     70.1  550.9 v eco1_dropped_low/Y (OR4x1_ASAP7_75t_R)
     30.1  581.0 ^ eco1_dropped_enable_n/Y (NAND2x1_ASAP7_75t_R)
     43.0  624.0 v _109628_/Y (INVx1_ASAP7_75t_R)
    ...
     28.9  939.7 ^ _167198_/Y (AND2x2_ASAP7_75t_R)
            -58.5   slack (VIOLATED)

The detector costs about 180 ps ahead of the ripple, and no faster gate
tree of the allowed cells recovers that. The ECO therefore leaves the
ripple as it is and forces each bit's next state to 1 when the counter is
full and out of reset: ``D = D_old | (all ones & ~core_rst)``. With every
bit at 1 the old next state is all zeros on an event and all ones without
one, so the OR holds 0xFFFF in both cases, and the reset still clears the
counter. For each counter:

* three OR5 and one OR4 over the 16 QN outputs give "some bit is low",
* one NOR2 with the core reset gives "full", taken from the active-high net
  of the reset's inverter chain that lies nearest the counter
  (``net11759`` for ``DROPPED``, ``net11813`` for ``FRAME_ERRORS``), found
  from ``u_core_reset_sync.u_bypass`` by query,
* one OR2 in front of each of the 16 D pins.

That is 21 cells a counter and 42 in all, RVT like the logic around them.
The path from the counter's bits through the detector now ends at the OR
gates, and the ripple gains one OR2.

The second layout failed sign-off's frozen check with an error, not a
verdict: the netlist reader refused a cell and a net of the same name
(``eco1_dropped_full``). New cells now carry the prefix ``u_``.

Layout
------

The script reads the release's final database and finds the registers, QN
and D nets and the reset by name. Each new cell starts at the mean of its
drivers and loads. The 2,660 fillers within 3 um of those places were taken
out, every start cell was locked, and the legalizer moved only the new cells
(at most 1.3 um). 2,511 fillers went back under their names and places, 149
lay under new cells, and 22 new fillers (``ECO1_FILLER_*``) closed the gaps.
The router's incremental mode rerouted the 66 start nets whose pins changed
(32 QN nets with a new load, 32 old next-state nets that now end at an OR,
and the two reset taps) and the 42 new nets, with 0 violations after its
passes (2 in the first). The stage takes about 20 s.

.. image:: eco_1.png

The picture, drawn by ``make eco1-pictures`` from ``eco1-1``, shows the
area around the new cells, which are highlighted, with wires and fillers
left out.

Frozen check
------------

The ECO's configuration (``signoff/ddm_demux_eco1.toml``) keeps ports,
pins, pin order, outline, clock tree and placement from the release 1.0
final DEF, with no ``except``. The check does not count fillers, so the 149
taken out under new cells needed no entry. Its figures, in
``so-eco-frozen2`` and again in ``so-eco1`` and ``so-eco1-rel``::

    PASS  frozen       6 of 6 items passed
    cells_added 42, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 108

The configuration's own goals bound exactly what the change needs: 42
cells added, 108 nets routed again, and none removed, resized or moved.

Timing before and after
-----------------------

Sign-off's worst slacks, release 1.0 from ``so-full4`` and the ECO from
``so-eco1`` (``so-eco-rec`` and ``so-eco1-rel`` gave the same), in ps,
with extracted parasitics and 5% OCV:

=========  ==============  ==============  ===========  ===========
mode       setup SS 1.0    setup SS 1.1    hold FF 1.0  hold FF 1.1
=========  ==============  ==============  ===========  ===========
func       +16.8           +16.8           +8.2         +8.2
shift      +1,697.1        +1,697.1        +8.2         +8.2
=========  ==============  ==============  ===========  ===========

At TT the slacks are also unchanged (func setup +126.2, hold +13.1). The
worst paths lie elsewhere in the block, so the change shows only on the
counters' own paths. The flow's timer (``make eco1-timing``, one session a
mode and corner on freshly extracted wires, on the layouts of the main build, which equal those of the clean runs) gives the
worst slack into the 32 counter D pins:

=========  ======  =========  =========  =====
mode       corner  1.0        1.1        check
=========  ======  =========  =========  =====
func       SS      +120.1     +85.7      setup
func       FF      +51.4      +67.1      hold
shift      SS      +5,465.2   +5,423.3   setup
shift      FF      +51.4      +67.2      hold
=========  ======  =========  =========  =====

Setup into the counters fell by the OR at each D pin, and hold rose by the
same. Power (190.891 mW against 190.892), the drop (1.88% on VDD), the port
skew (23.3 ps) and the clock slew (29.3 ps) are unchanged, and the wire
grew by 176 um.

Testbench
---------

The saturation run first also wrapped ``COMMITS`` with 65,536 real commits,
about 6 M core cycles and 31 s in the sign-off command's simulator, against
3.5 s for the ten release 1.0 runs together. Since mutants and gate-level
simulation repeat every run, the wrap of ``COMMITS`` and ``RESULTS`` moved to
a run of its own, ``wrap``, that only ``make eco1-wrap`` runs (about 3.5
minutes in the four-state simulator, 65,541 packets). The saturation run is
239,167 core cycles, and the eleven runs take 6.3 s together.

While the patched bench was checked, every release 1.0 run was seen to fail
in the four-state simulator (``make bench``): the bench drives the resets
from 1 ns, and the RTL's ``disable iff`` assertions see an unknown reset at
the first ``core_clk`` edge (335 ps). The sign-off command's simulator has
two states and passes them. The release 1.0 bench is frozen, so the fault
stays there and is listed in the README. The patch drives the resets from
0.1 ns, and the default build runs the patched bench.

Checks of the ECO's own scripts on bad inputs
---------------------------------------------

* ``make eco1-source-bad``: the RTL patch with a wrong line number on its
  second hunk, which ``patch`` takes with an offset, fails the copy.
* ``make eco1-bench-bad``: the saturation run fails on the release 1.0 RTL
  (on register 0x33, which read 0x000b) and on each of two copies whose
  compare constant is 0xFFFE (on 0x32 alone and on 0x33 alone).

Runs
----

``so-eco-frozen2``, ``so-eco-p1``, ``so-eco-rec``
    ``signoff run signoff/ddm_demux_eco1.toml --only ...`` on the main
    build while the ECO was written, each with its own ``--out``: the
    layout checks with frozen, then proofs, crossings and LVS (stopped
    before its timing checks, which the next run repeated), then the
    figure checks with ``--record``, which wrote the ECO's rows of
    ``runs/signoff.csv``. Its goals item failed only because that run left
    out the frozen check, whose figures the goals read.

``so-eco-drc``, ``so-eco-drc-s1``
    ``--only drc`` with seeds 0 and 1 on the ECO's GDS of the main build.

``so-eco1``
    ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a fresh clone
    of commit 9749c68 beside the locked limits: release 1.0 to GDS, the
    ECO, the whole sign-off run on the ECO's configuration (115 minutes
    beside ``so-eco1-rel``), then the own checks, which were stopped (see
    below).

``so-eco1-rel``
    In a second fresh clone of 9749c68: ``make gds eco1``, then
    ``signoff run signoff/ddm_demux_eco1.toml --release -j 6``, then
    ``make eco1-handoff`` (all 11 views) and ``make eco1-handoff-readback``.

``so-eco1-own``
    In a fresh clone of commit f7876a5: ``make gds eco1``, then
    ``make eco1-own-checks``, ``make eco1-bench-bad`` and
    ``make eco1-source-bad``.

Every clean build wrote the release 1.0 final DEF with MD5
1aeb8867e107d93e36409cd2883245d6, that of ``route-6``, and the ECO's final
DEF with MD5 0f1d2ce23a8495c8b6d691ac32f80ef7, as the main build did, so
the ECO repeats exactly at eight threads.

Verdicts
--------

``so-eco1``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  rtl          7 of 7 items passed, 1529 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddm_demux_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``so-eco1-rel``::

    PASS  frozen       6 of 6 items passed, 321 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddm_demux_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``so-eco1`` rewrote ``runs/signoff.csv`` with the same values as
``so-eco-rec``, so the file did not change. equiv proved the ECO's final
netlist against the synthesis of the patched copy and rtl against the
patched RTL, which left 1,210 of 79,209 compare points to random cycles
(1,208 in release 1.0). Coverage was 99.6% of lines and 99.2% of branches,
and all 30 and 20 drawn mutants were caught. The windows that the deck
judged in both runs are those of ``so-eco-drc``.

The own checks of ``so-eco1``
-----------------------------

The first own checks in order passed, and the proof of the ECO's netlist
then rebuilt the release's floorplan from the patched copy's synthesis. Its
rule called an inner make with the copy's synthesis folder and RTL files as
command-line variables, which also set the release's synthesis netlist and
its prerequisites. In the main build the copy was older than the release's
stages, so nothing was rebuilt there. In a clean checkout it was newer.
The sign-off run had ended by then and had read the right layout (its
digests are above), but the own checks that followed would have judged
another. The run was stopped. The same rule had run in the CI run of
commit 393819b, where it rebuilt the release's stages while the early run
and the gates read them, so that CI result does not count either.

The fix (commit 36bbc5d) gives the equivalence recipe variables of its own
for the RTL and the hints, and the ECO's proof sets them as target
variables in the same make. The edit also cut out the section that held
``eco1-bench-bad`` and ``eco1-wrap``: a first run of the own checks on a
clean checkout of 36bbc5d passed every check up to the read-back of the
views and then failed with "No rule to make target 'eco1-wrap'". Commit
f7876a5 puts the section back unchanged. ``so-eco1-own`` then ran every
own check on a clean checkout of f7876a5:

::

    1aeb8867e107d93e36409cd2883245d6  build/flow/results/final.def
    0f1d2ce23a8495c8b6d691ac32f80ef7  build/eco1/results/final.def
    XPROP PASS
    check_floorplan: 0 failed
    SLVT share 23.9% against 25%: pass
    SCAN-SHIFT PASS
    Verdict: EQUIVALENT (exit 0)
    readback: lef 928 pins, 948 pin shapes, 0 unreachable
    wrap run: 154 s in the simulator, log build/eco1/wrap/wrap.log
    65541 packets for 256 ranges and bins
    own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    patched RTL: pass
    release 1.0 RTL: fail on register 32 33
    DROPPED stopping at 0xFFFE: fail on register 32
    FRAME_ERRORS stopping at 0xFFFE: fail on register 33
    eco1-source-bad: the patch with a hunk out of place failed, as it must

The scan shift passed through all 20 chains with the lengths and parities
of release 1.0, and the four hand-off constraints read back with the same
worst slacks as the views of ``so-eco1-rel``. The release's final DEF kept
its digest after the own checks, so nothing was rebuilt behind them.

A single ``make signoff`` of f7876a5 (``so-eco1b``), which would give the
sign-off and the own checks in one run, was started after the fix and had
not ended when this record was written.

CI
--

``.ci/run`` now runs the function checks (lock, design, bench, mutants,
coverage) on the patched copy, the release's flow to routing, the GDS, the
ECO, and then side by side the early run, the flow gate on both layouts,
both floorplan checks and both proofs. Three local runs, each in a fresh
clone with an empty home, were made:

* Commit 393819b: 21 passed, 0 failed, in 32.5 minutes beside a sign-off
  run. It does not count: its proof of the ECO's netlist rebuilt the
  release's stages from the patched copy while the early run and the gates
  read them (the fault above). Its function checks took 1,063 s, the group
  of checks on the layouts 656 s (the early run had one job at four
  threads).
* Commit 36bbc5d: the GDS step failed with "No space left on device"
  (errno 28), when several clean checkouts had filled the build disk, and
  every later step failed on its missing inputs. It does not count either.
  The builds of old runs were then removed.
* Commit f7876a5, started once the disk was cleared: 21 passed, 0 failed,
  in 38.9 minutes beside a whole sign-off run at eight jobs, with the
  release's and the ECO's final DEF digests as above and the release's
  floorplan read from the release's own synthesis. Its function checks
  took 1,186 s and the group of checks on the layouts 904 s, most of it the
  early run with one job (four threads in all here; CI's twelve give it
  four jobs).

What was not run or not closed
------------------------------

* No drawn mutant of the sign-off's mutants check lies in the new
  compares. The two hand-made mutants above stand in for them.
* The wrap run is not part of the sign-off bench, so coverage, mutants and
  gate-level simulation never see it, and it checks its packets against
  each other and their own fields, not against the model.
* The release 1.0 bench still fails in the four-state simulator (see
  Testbench). It is frozen.
* DRC is judged on samples, as for release 1.0. The draws of seeds 0 and 1
  on the ECO's layout judged all three windows that its cells and rerouted
  nets touch (``scripts/drc_windows.py --box``), with no finding.
