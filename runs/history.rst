Release history
===============

``ddm_demux`` has been signed off in three releases. Release 1.0 is commit
fdd8c5f. Release 1.1 (commit f7876a5) is an ECO on release 1.0 in which
``DROPPED`` and ``FRAME_ERRORS`` saturate at 0xFFFF. Release 1.2 (commit
53f8e3a) is the 1.6 GHz grade of release 1.1. The README gives each
release's verdict and what is open, and this note keeps the runs behind
them and the limits that sign-off does not close, as they stood at release
1.2.

Release 1.0
-----------

Release 1.0 remains signed off (``signoff_3.rst``). ``so-full4`` is
``make signoff`` from a clean checkout of fdd8c5f::

    SIGNOFF PASS ddm_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed: xprop check-floorplan slvt-share scan-shift equiv handoff-readback

``so-rel1`` is the run with the release bars from another clean checkout of
the same commit::

    SIGNOFF PASS ddm_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0 (``eco_1.rst``). Its sign-off run
``so-eco1`` and its own checks ``so-eco1-own`` passed in separate runs, so
one run with both was still needed. ``so-r11`` was started for that and
failed the lock check (see Release 1.2). ``so-r12`` (``signoff_4.rst``) was
one ``make signoff`` from a clean checkout of 53f8e3a that ran the two
sign-off runs of releases 1.1 and 1.2 side by side. Release 1.1's sign-off
run in ``so-r12`` did not end. With both runs checking their routing at
once the machine ran out of memory and the kernel killed it, after 26 of
its checks had passed. ``make signoff`` now runs the two sign-off runs one
after the other. A second such run (``so-r13``, commit c1fbd07) lost
release 1.1's run the same way beside three other runs and was stopped.

Release 1.1 was then signed off on its own by
``make signoff SIGNOFF_CONFIGS=ddm_demux_eco1 SIGNOFF_JOBS=10`` from a clean
checkout of commit f4831c4 (run ``so-r14``)::

    ddm_demux_eco1: own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    SIGNOFF PASS ddm_demux_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore signed off by the project's rule too, and its
figures lie within 2% of those recorded in ``so-eco1`` (record passed).
The two releases were signed off in two runs, ``so-r12`` and ``so-r14``.
No single run of ``make signoff`` has yet judged both to the end, since two
runs side by side overran the memory and one after the other they take
about four hours.

Release 1.2
-----------

Release 1.2 is the 1.6 GHz grade of release 1.1. It keeps release 1.1's
function, ports, pins and outline, and was synthesized and laid out afresh
for a 625 ps ``core_clk`` (layout ``g1600-a3``, ``g1600_1.rst``). Release
1.2 is commit 53f8e3a, the commit that ``so-r12`` signed off. The commits
after it, up to the records of these runs, change only records, documents,
the order of the two sign-off runs in ``make signoff`` and the picture
rule, none of which the layouts read.

One ``make signoff`` from a clean checkout of 53f8e3a, beside the locked
limits so that the lock check was judged, rebuilt release 1.0, the ECO of
release 1.1 and the grade, ran the two sign-off runs side by side and the
own checks on both layouts (run ``so-r12``, ``signoff_4.rst``)::

    SIGNOFF PASS ddm_demux_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ddm_demux_eco1: own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    ddm_demux_1600: own checks passed: g1600-xprop g1600-check-floorplan g1600-slvt-share g1600-scan-shift g1600-equiv g1600-handoff-readback g1600-insertion

Release 1.2 is therefore signed off by the project's rule, since one run
gave SIGNOFF PASS on its configuration and every own check passed on its
layout.

Closed for release 1.2 in ``so-r12``: lock, size, design, structure, equiv,
bench, coverage, frozen, crossings, rtl, gatesim, mutants, grid, placement,
lvs, electrical, parasitics, slack, corners, macros, drc, exceptions,
clocks, constrained, sdc, power, ir, routing and goals. Antenna, rebuilt,
levels, faults and record do not apply, because the kit has no antenna
rules, no view is rebuilt, the design is one level, no fault is listed and
the run wrote the grade's first figures.

The project's own checks pass on both layouts. On release 1.1 they are the
four-state check on the patched RTL, the floorplan and scan check, the SLVT
share, the scan shift through all 20 chains, the equivalence proof of the
final netlist with the patched RTL, the read-back of the hand-off views and
the wrap run. On the grade they are the same checks but the wrap run (the
RTL is the same), and the ``core_clk`` insertion delay against release
1.1's.

The grade's frozen check holds its ports, pins, pin order and outline to
release 1.1's final layout (0 changes), the specification's goals hold its
die to 461.16 x 230.58 um, and the own insertion-delay check holds its mean
``core_clk`` arrival within 10 ps of release 1.1's (+7.7 ps at SS, +4.6 ps
at FF). Of the plan's five levers, synthesis for 625 ps closed every family
but eight endpoints that missed by 0.012 ps on the flow's timer, useful
skew in the tree builder got no room, and the ECO stage on the routed
database closed the rest by 18 threshold swaps in place. Placement of the
compensation cluster and new gather clocks were not needed.

The run with the release bars on the grade,
``signoff run signoff/ddm_demux_1600.toml --release -j 6``, from a clean
checkout of commit f4831c4 that rebuilt the three layouts to the same
digests (``so-r15-rel``), ended in::

    SIGNOFF PASS ddm_demux_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures lie within 2% of those that ``so-r12`` recorded. An earlier run
with the release bars (``so-r12-rel``) was killed for lack of memory after
14 passing checks. ``so-r11``, a ``make signoff`` of the commit before the
grade, failed only the lock check, because the grade's limits had since
joined the locked files.

Frozen sources and rebuilds
---------------------------

Release 1.0's and 1.1's RTL and testbench are frozen. Releases 1.1 and 1.2
change them only through the patches in ``eco/eco1``, which make applies to
a copy in ``build/eco1/src``. Every file that release 1.0 and 1.1 read is
unchanged, since the grade has its own constraints
(``flow/constraints/func_1600.sdc``), settings and stage scripts
(``flow/g1600``), and its own build folder (``build/g1600``).

``make`` rebuilds release 1.0 and release 1.1 bit for bit (final DEF digests
1aeb8867e107d93e36409cd2883245d6 and 0f1d2ce23a8495c8b6d691ac32f80ef7, as
``route-6`` and ``eco1-1``) and the grade to
6326e7b4785b589b8a53fdd96a24c35c, in each clean build of ``so-r12`` and
``so-r13``. The pending list (``signoff/pending``) was empty in these runs.

CI
--

CI (``.ci/run``) runs the function checks on the patched copy, the
release's flow to detailed routing beside the grade's, the ECO on the
release, the grade's bench at 625 ps and its early sign-off, and the flow
gate, floorplan check and proof on each layout. It leaves out the whole
sign-off of the routed layouts, the scan shift, the hand-off views, the
insertion delay and the wrap run, which ``make signoff`` covers. A local
run of ``.ci/run`` in a fresh clone of commit c1fbd07 with an empty home
passed (27 passed, 0 failed, 54 minutes at four threads beside three
sign-off runs). The release's and the grade's flows ran side by side in
392 s.

Known limits at release 1.2
---------------------------

These are open, or are known limits that sign-off does not close:

* The release 1.0 testbench fails every run in the four-state simulator
  (``make bench``). It drives the resets from 1 ns, and the RTL's
  assertions see them unknown at the first clock edge. The sign-off
  command's two-state simulator passes them. That bench is frozen, so the
  fault stays in release 1.0. The release 1.1 patch drives the resets from
  0.1 ns, and the default build runs the patched bench, at 666.7 ps and at
  625 ps (``tb/README.rst``).
* The grade's margins are thin. The flow's timer gives +2.1 ps of setup on
  the routed layout, and the grade's insertion delay is 7.7 ps later than
  release 1.1's at SS against the 10 ps that the drop-in allows. Its tree
  is one level deeper than release 1.1's (927 leaf buffers against 834),
  and two trials of the tree builder's clustering did not bring it back.
* DRC is judged on samples. Each run of the deck judges 226 of the die's
  1,128 windows of about 10 um. On release 1.0, twelve draws judged at
  least 622 distinct windows (55%), with no finding. 332 of the 506
  windows never judged lie over the SRAM macros, which the draw seldom
  picks (``signoff_3.rst``). On the ECO's layout, the draws of seeds 0 and
  1 judged all three windows that the ECO's cells and rerouted nets touch.
  The grade's layout is new, and only the draw of its own sign-off runs
  judged it.
* Figures that rest on the SRAM's typical-only model (its timing, its power
  and the drop) are estimates. Current density in the grid is not judged.
* Scan is checked for shift only. There are no capture-mode constraints,
  no test patterns and no fault coverage figure.
* The sign-off's own RTL proof leaves some compare points to random cycles
  on both designs. The project's equivalence proof of each final netlist
  proves every point.
* No drawn mutant of sign-off's mutants check lies in the saturation
  compares. Two hand-made mutants of them fail the saturation run
  (``make eco1-bench-bad``). The wrap run checks its packets against their
  own fields and each other, not against the model.
* The hand-off timing models leave out exceptions with ``-through`` or
  ``-to`` (slightly pessimistic), and the hand-off SDC is more pessimistic
  than the sign-off SDC at hold on the outputs (``doc/integration.rst``).

The design is one flat level, so flat timing across a hierarchy and the
sharing of the drop limit between levels do not apply.

Open at release 1.3
-------------------

The README keeps a short list of what is open for releases 1.1 to 1.3.
These are the items as they stood when release 1.3 was signed off, with
their figures and runs:

* No single ``make signoff`` run has judged releases 1.1, 1.2 and 1.3
  together to the end. Each was signed off by a clean run of its own
  configuration (``so-r14``, ``so-r12`` and ``so-c1``), as the sign-off
  rule allows. One after the other the three take about five hours.
* Release 1.3's clock insertion delay is 22 ps (SS) and 12 ps (FF) later
  than release 1.1's, though the die is smaller. Its tree is deeper, and
  the cause was not traced further. The plan's place for the ring node, at
  the top of the centre column, was tried and left (``compact-a2``), since
  it widened the clock spread at the port registers to 40 ps.
* Release 1.3's static drop, 2.49%, leaves 3.5 mV of the 3% limit, and our
  own scaled estimate (2.96%) leaves 0.3 mV. The estimate was not
  recomputed on the new grid.
* The grade's margins are thin. The flow's timer gives +2.1 ps of setup on
  the routed layout, and the grade's insertion delay is 7.7 ps later than
  release 1.1's at SS against the 10 ps that the drop-in allows.
* The grade's clock tree is one level deeper than release 1.1's (927 leaf
  buffers against 834), and two trials of the tree builder's clustering did
  not bring it back.
* DRC is judged on sampled windows, 226 of the die's 1,128 in each run.
  Twelve draws on release 1.0 judged at least 622 windows (55%) and 14
  draws on release 1.2 at least 645 (57%), with no finding, and most of
  those never judged lie over the SRAM macros. The draws of seeds 0 and 1
  judged every window that the ECO touches. Release 1.3 was judged by the
  draw of its own sign-off runs (190 of 946 windows).
* The release 1.0 testbench fails every run in the four-state simulator
  (``make bench``), because it drives the resets from 1 ns and the RTL's
  assertions see them unknown at the first clock edge. That bench is
  frozen. The release 1.1 patch drives the resets from 0.1 ns, and the
  default build runs the patched bench (``tb/README.rst``).
* Figures that rest on the SRAM's typical-only model (its timing, its power
  and the drop) are estimates. Current density in the grid is not judged.
* Scan is checked for shift only. There are no capture-mode constraints, no
  test patterns and no fault coverage figure.
* The sign-off's own RTL proof leaves some compare points to random cycles.
  The project's equivalence proof of each final netlist proves every point.
* No drawn mutant of sign-off's mutants check lies in the saturation
  compares, and two hand-made mutants stand in (``make eco1-bench-bad``).
  The wrap run checks its packets against their own fields and each other,
  not against the model.
* The hand-off timing models leave out exceptions with ``-through`` or
  ``-to`` (slightly pessimistic), and the hand-off SDC is more pessimistic
  than the sign-off SDC at hold on the outputs (``doc/integration.rst``).

Closed at release 1.4
---------------------

* The later insertion delay of release 1.3 was traced level by level
  (record *Clock tree depth of release 1.3*). Release 1.3's placement
  spread the registers behind the large clock gates over wider areas, the
  trees behind those gates took 22 to 30 ps longer, and the builder
  balanced every other branch to them.
* Our own drop estimate was recomputed on release 1.3's grid, not scaled:
  2.16% on VDD and 2.36% on VSS (``make compact-drop``), below sign-off's
  2.49% and 2.47%.


Open at release 1.5
-------------------

* Sign-off's equivalence of the fixed layout with the synthesis of the
  patched copy leaves 141 of 25,008 registers undecided: the 140 bits of
  the eight partial products of ``g_engine[0].u_hyp_engine.u_cmul`` and one
  of ``u_out_comp.gen_rotator[0].u_cmul``. The fixed layout keeps release
  1.3's synthesis of them, and the copy's synthesis builds them otherwise,
  whether free or after release 1.3's choices (359 of 367 operators as
  there). Five times the patience left the same 141. The item is in
  ``signoff/pending``, so release 1.5 is open and its release bars were
  not run (record *Metal-only fix: new losses flag on the spare-cell base*).
* The project's equivalence proof of release 1.5 ends without an answer on
  the fixed netlist and on the copy with one connection of the change
  table swapped. Against release 1.4's RTL it finds the difference at
  ``ring_out_data[3]``.
* 18 of the 98 DRC windows that the fix's changed nets cross were never
  drawn in 16 seeds; they lie over bank 4's and 5's SRAMs.
* After a core reset alone, ``FLAGS[3]`` reads 1 only once the first status
  transfer after the reset reaches the ring side, a few ring cycles later.
* A read-and-clear of ``FLAGS`` that is lost further along the ring loses
  the bit; the bench cannot make that case with one node.
* Sign-off's ``[frozen]`` ``layers`` list holds the layers that it names,
  the opposite of the plan's reading, so release 1.5's list names V7, M8,
  V8 and M9 and the changed layers are stated from the route comparison.

Closed at release 1.6
---------------------

* The cube stream no longer takes a tile's first beats while no half is
  free, so a source that sends a tile's candidates once its first beat is
  accepted cannot stop the candidate link, and a tile that reuses a
  released number keeps its candidates (``tiles`` run, and eleven
  hand-made mutants of the hold in ``make eco3-bench-bad``).
* The SRAM is derated by the kit's spread between corners, and release 1.6
  meets setup at SS and hold at FF with it (record *Release 1.6: first-beat
  hold and SRAM corner derates*).

Open at release 1.6
-------------------

* The gather's margins rest on the SRAM estimate, and the smallest is
  9.4 ps from bank 3 at SS by the flow's extraction. The derates apply at
  every corner, which is pessimistic for setup at FF and hold at SS, and
  the macro's own setup and hold checks keep the typical view's values.
* Timed with release 1.6's derates, release 1.5's layout misses the gather
  at SS by up to 50.9 ps. Releases 1.0 to 1.3 were not timed with them.
* Three one-line changes of the hold are not caught by the bench, since
  they only move the cycles of the hold after a tile that ended early,
  which the specification allows (``eco/eco3_bench.mk``).
* Release 1.5's open items stand for release 1.5, whose scripts are no
  longer built by default.
