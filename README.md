# Mayhaw-DDM

`ddm_demux` is the Doppler-division MIMO demultiplexer with velocity
extension of a 4D imaging radar processor. It takes the range-Doppler cube of
a six-transmitter, eight-receiver array one tile at a time, finds the empty
Doppler band pair of each CFAR candidate, maps the six live bands to the
transmitters, runs an 8-point receive FFT per transmitter, picks the velocity
fold from six hypotheses by beamforming, and returns the 48 virtual channels
with the fold compensated. It is one flat ASAP7 block with sixteen 256 x 256
SRAM macros, at 1.5 GHz (releases 1.0 and 1.1) and at 1.6 GHz (release 1.2).

![Routed layout of release 1.2, g1600-a3](runs/g1600_1.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and formats are in [doc/interface.rst](doc/interface.rst),
the floorplan, power grid, clock trees and scan in
[doc/physical_design.rst](doc/physical_design.rst), the integration notes
(pins, clocks and budgets, resets, configuration, scan, power and the
hand-off views) in [doc/integration.rst](doc/integration.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.2 is the 1.6 GHz grade of release 1.1: the same function, ports,
pins and outline, synthesized and laid out afresh for a 625 ps `core_clk`
(layout `g1600-a3`, [runs/g1600_1.rst](runs/g1600_1.rst)). Release 1.1
(commit f7876a5) is an ECO on release 1.0 (commit fdd8c5f) in which
`DROPPED` and `FRAME_ERRORS` saturate at 0xFFFF. Release 1.2 is commit
53f8e3a, the commit that `so-r12` signed off; the commits after it change
only records, documents, the order of the two sign-off runs in
`make signoff` and the picture rule, none of which the layouts read.

One `make signoff` from a clean checkout of 53f8e3a, beside the locked
limits so that the lock check was judged, rebuilt release 1.0, the ECO of
release 1.1 and the grade, ran the two sign-off runs side by side and the
own checks on both layouts (run `so-r12`,
[runs/signoff_4.rst](runs/signoff_4.rst)):

    SIGNOFF PASS ddm_demux_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ddm_demux_eco1: own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    ddm_demux_1600: own checks passed: g1600-xprop g1600-check-floorplan g1600-slvt-share g1600-scan-shift g1600-equiv g1600-handoff-readback g1600-insertion

Release 1.2 is therefore signed off by the project's rule: one run gave
SIGNOFF PASS on its configuration and every own check passed on its
layout. Release 1.1's sign-off run in `so-r12` did not end: with both runs
checking their routing at once the machine ran out of memory and the
kernel killed it, after 26 of its checks had passed. `make signoff` now
runs the two sign-off runs one after the other. A second such run
(`so-r13`, commit c1fbd07) lost release 1.1's run the same way beside three
other runs and was stopped. Release 1.1 was then signed off on its own by
`make signoff SIGNOFF_CONFIGS=ddm_demux_eco1 SIGNOFF_JOBS=10` from a clean
checkout of commit f4831c4 (run `so-r14`):

    ddm_demux_eco1: own checks passed: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap
    SIGNOFF PASS ddm_demux_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore signed off by the project's rule too, and its
figures lie within 2% of those recorded in `so-eco1` (record passed). The
two releases were signed off in two runs, `so-r12` and `so-r14`; no single
run of `make signoff` has yet judged both to the end, since two runs side
by side overran the memory and one after the other they take about four
hours. The run with the release bars on the grade,
`signoff run signoff/ddm_demux_1600.toml --release -j 6`, from a clean
checkout of commit f4831c4 that rebuilt the three layouts to the same
digests (`so-r15-rel`), ended in
`SIGNOFF PASS ddm_demux_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults`,
its figures within 2% of those that `so-r12` recorded. An earlier run with
the release bars (`so-r12-rel`) was killed for lack of memory after 14
passing checks.
`so-r11`, a `make signoff` of the commit before the grade, failed only the
lock check, because the grade's limits had since joined the locked files.

Release 1.0 remains signed off ([runs/signoff_3.rst](runs/signoff_3.rst)).
`make` rebuilds release 1.0 and release 1.1 bit for bit (final DEF digests
1aeb8867e107d93e36409cd2883245d6 and 0f1d2ce23a8495c8b6d691ac32f80ef7, as
`route-6` and `eco1-1`) and the grade to 6326e7b4785b589b8a53fdd96a24c35c,
in each clean build of `so-r12` and `so-r13`. The pending list (`signoff/pending`)
is empty.

The grade's frozen check holds its ports, pins, pin order and outline to
release 1.1's final layout (0 changes), the specification's goals hold its
die to 461.16 x 230.58 um, and the own insertion-delay check holds its mean
`core_clk` arrival within 10 ps of release 1.1's (+7.7 ps at SS, +4.6 ps at
FF). Of the plan's five levers, synthesis for 625 ps closed every family
but eight endpoints that missed by 0.012 ps on the flow's timer, useful
skew in the tree builder got no room, and the ECO stage on the routed
database closed the rest by 18 threshold swaps in place. Placement of the
compensation cluster and new gather clocks were not needed.

Release 1.0's and 1.1's RTL and testbench are frozen; releases 1.1 and 1.2
change them only through the patches in [eco/eco1](eco/eco1), which make
applies to a copy in `build/eco1/src`. Every file that release 1.0 and 1.1
read is unchanged: the grade has its own constraints
(`flow/constraints/func_1600.sdc`), settings and stage scripts
(`flow/g1600`), and its own build folder (`build/g1600`).

Closed for release 1.2 in `so-r12`: lock, size, design, structure,
equiv, bench, coverage, frozen, crossings, rtl, gatesim, mutants, grid,
placement, lvs, electrical, parasitics, slack, corners, macros, drc,
exceptions, clocks, constrained, sdc, power, ir, routing and goals
(antenna, rebuilt, levels, faults and record do not apply: the kit has no
antenna rules, no view is rebuilt, the design is one level, no fault is
listed and the run wrote the grade's first figures). The project's own
checks pass on both layouts: on release 1.1 the four-state check on the
patched RTL, the floorplan and scan check, the SLVT share, the scan shift
through all 20 chains, the equivalence proof of the final netlist with the
patched RTL, the read-back of the hand-off views and the wrap run; on the
grade the same checks but the wrap run (the RTL is the same), and the
`core_clk` insertion delay against release 1.1's.

CI (`.ci/run`) runs the function checks on the patched copy, the release's
flow to detailed routing beside the grade's, the ECO on the release, the
grade's bench at 625 ps and its early sign-off, and the flow gate, floorplan
check and proof on each layout. It leaves out the whole sign-off of the
routed layouts, the scan shift, the hand-off views, the insertion delay and
the wrap run, which `make signoff` covers. A local run of `.ci/run` in a
fresh clone of commit c1fbd07 with an empty home passed (27 passed,
0 failed, 54 minutes at four threads beside three sign-off runs; the
release's and the grade's flows ran side by side in 392 s).

Open, or known limits that sign-off does not close:

- The release 1.0 testbench fails every run in the four-state simulator
  (`make bench`): it drives the resets from 1 ns, and the RTL's assertions
  see them unknown at the first clock edge. The sign-off command's
  two-state simulator passes them. That bench is frozen, so the fault stays
  in release 1.0; the release 1.1 patch drives the resets from 0.1 ns, and
  the default build runs the patched bench, at 666.7 ps and at 625 ps
  ([tb/README.rst](tb/README.rst)).
- The grade's margins are thin: the flow's timer gives +2.1 ps of setup on
  the routed layout, and the grade's insertion delay is 7.7 ps later than
  release 1.1's at SS against the 10 ps that the drop-in allows. Its tree is
  one level deeper than release 1.1's (927 leaf buffers against 834), and
  two trials of the tree builder's clustering did not bring it back.
- DRC is judged on samples. Each run of the deck judges 226 of the die's
  1,128 windows of about 10 um. On release 1.0, twelve draws judged at
  least 622 distinct windows (55%), with no finding; 332 of the 506 windows
  never judged lie over the SRAM macros, which the draw seldom picks
  ([runs/signoff_3.rst](runs/signoff_3.rst)). On the ECO's layout,
  the draws of seeds 0 and 1 judged all three windows that the ECO's cells
  and rerouted nets touch. The grade's layout is new, and only the draw of
  its own sign-off runs judged it.
- Figures that rest on the SRAM's typical-only model (its timing, its power
  and the drop) are estimates. Current density in the grid is not judged.
- Scan is checked for shift only. There are no capture-mode constraints, no
  test patterns and no fault coverage figure.
- The sign-off's own RTL proof leaves some compare points to random cycles
  on both designs; the project's equivalence proof of each final netlist
  proves every point.
- No drawn mutant of sign-off's mutants check lies in the saturation
  compares; two hand-made mutants of them fail the saturation run
  (`make eco1-bench-bad`). The wrap run checks its packets against their
  own fields and each other, not against the model.
- The hand-off timing models leave out exceptions with `-through` or `-to`
  (slightly pessimistic), and the hand-off SDC is more pessimistic than the
  sign-off SDC at hold on the outputs (see
  [doc/integration.rst](doc/integration.rst)).

The design is one flat level, so flat timing across a hierarchy and the
sharing of the drop limit between levels do not apply.

## Targets and results

### Release 1.2, 1.6 GHz

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 20 ps uncertainty, 625 ps | >= 0 ps | +3.5 ps | so-r12 |
| hold, every corner and mode | >= 0 ps | +8.2 ps (FF) | so-r12 |
| shift mode setup, SS, 100 MHz | >= 0 ps | +1,701 ps | so-r12 |
| port-register skew | <= 31 ps | 16.1 ps | so-r12 |
| clock-pin slew (TT) | <= 60 ps | 33.5 ps | so-r12 |
| slew, SS | <= 320 ps | 298 ps | so-r12 |
| static IR drop per rail, bump array, SRAMs at 6.4 mW | <= 3% | 1.86% VDD, 1.89% VSS (estimate) | so-r12 |
| SLVT share of cells | <= 25% | 23.9% | so-r12, `make g1600-slvt-share` |
| DRC, router and deck | 0 | 0 and 0 (deck: 226 of 1,128 windows, one draw) | so-r12 |
| signals on M1 to M7, power on M8 and M9 | | M2 to M7, M8 and M9 | so-r12 |
| scan chains | 20, <= 1,500 flops | 543 and 1,276 to 1,277 | so-r12, `make g1600-scan-shift` |
| candidate interval, one engine | <= 288 cycles | 288 cycles (180 ns) | so-r12 bench at 0.625 ns |
| acceptance to first beat | <= 360 cycles | 342 cycles | so-r12 bench at 0.625 ns |
| synthesized cells (ENGINES = 1) | 172,000 | 96,904 | so-r12 |
| die, held to release 1.1's | 461.16 x 230.58 um, <= 106,335 um2 | 461.16 x 230.58 um, 106,334 um2 | so-r12 |
| ports, pins, pin order, outline against release 1.1 | 0 changes | 0 changes | so-r12 frozen |
| core_clk insertion delay against release 1.1, SS and FF | within 10 ps | +7.7 ps, +4.6 ps | so-r12, `make g1600-insertion` |
| power at the workload | (estimate) | 204.3 mW | so-r12 |
| line and branch coverage | 90% | 99.6%, 99.2% | so-r12 |
| mutants caught | | 100%, control 100% | so-r12 |

### Release 1.1, 1.5 GHz

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 20 ps uncertainty | >= 0 ps | +16.8 ps | so-eco1 |
| hold, every corner and mode | >= 0 ps | +8.2 ps (FF) | so-eco1 |
| shift mode setup, SS, 100 MHz | >= 0 ps | +1,697 ps | so-eco1 |
| port-register skew | <= 33 ps | 20.5 ps | so-eco1 |
| clock-pin slew (TT) | <= 60 ps | 29.3 ps | so-eco1 |
| slew, SS | <= 320 ps | 288 ps | so-eco1 |
| static IR drop per rail, bump array | <= 3% | 1.88% VDD, 1.79% VSS (estimate) | so-eco1 |
| SLVT share of cells | <= 25% | 23.9% | so-eco1, `make eco1-slvt-share` |
| DRC, router and deck | 0 | 0 and 0 (deck: 226 of 1,128 windows a draw; every window over the ECO's nets judged in two draws) | so-eco1, so-eco-drc, so-eco-drc-s1 |
| signals on M1 to M7, power on M8 and M9 | | M2 to M7, M8 and M9 | so-eco1 |
| scan chains | 20, <= 1,500 flops | 543 and 1,276 to 1,277, as release 1.0 | so-eco1, `make eco1-scan-shift` |
| candidate interval, one engine | <= 288 cycles | 288 cycles | so-eco1 bench |
| acceptance to first beat | <= 360 cycles | 342 cycles | so-eco1 bench |
| synthesized cells of the patched copy (ENGINES = 1) | 172,000 | 96,246 | so-eco1 |
| die | 2:1 at 56%, <= 106,335 um2 | 461.16 x 230.58 um, 106,334 um2, 0.560 | so-eco1, `make eco1-check-floorplan` |
| power at the workload | (estimate) | 190.9 mW | so-eco1 |
| line and branch coverage | 90% | 99.6%, 99.2% | so-eco1 |
| mutants caught | | 100%, control 100% | so-eco1 |
| ECO: cells added, removed, resized, moved | <= 42, 0, 0, 0 | 42, 0, 0, 0 | so-eco1 |
| ECO: nets routed again | <= 108 | 108 | so-eco1 |

## Building

The project needs the machine's `signoff` command (the sign-off), an
OpenROAD installation and KLayout, Verilator, Python 3 with pytest, and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which holds everything specific to
them.

    make model-test      # reference model tests
    make bench           # the release 1.0 testbench in the simulator (fails at reset, see above)
    make place           # synthesis to detailed placement
    make                 # every result from the committed files: release 1.0, the ECO and the grade
    make gds             # release 1.0 alone, to GDS
    make eco1            # release 1.1: the patched copy, its synthesis and the ECO on release 1.0
    make eco1-bench      # the release 1.1 testbench in the simulator
    make eco1-wrap       # the run that wraps RESULTS and COMMITS
    make handoff         # release 1.0 views: GDS, LEF, netlists, SPEF, Liberty per corner, SDCs
    make eco1-handoff    # the same views of release 1.1, from the ECO's layout
    make eco1-own-checks # the own checks on the ECO's layout and the patched RTL
    make g1600           # release 1.2: the patched copy synthesized and laid out for 625 ps, to GDS
    make g1600-bench     # the release 1.1 testbench at 625 ps
    make g1600-handoff   # the views of release 1.2, named ddm_demux_1600.*
    make g1600-own-checks # the own checks on the grade's layout, the insertion delay among them
    make signoff         # a clean rebuild of all three, the whole sign-off of releases 1.1 and 1.2
                         # side by side, and the own checks on both layouts
    bash .ci/run         # what CI runs

Release 1.0 is built by `make gds`, release 1.1 by `make eco1` (which builds
release 1.0 first) and release 1.2 by `make g1600`. `make` builds all three.

Build results go to `build/`. Runs and their records are in [runs/](runs/).
