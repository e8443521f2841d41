# Mayhaw-DDM

`ddm_demux` is the Doppler-division MIMO demultiplexer with velocity
extension of a 4D imaging radar processor. It takes the range-Doppler cube of
a six-transmitter, eight-receiver array one tile at a time, finds the empty
Doppler band pair of each CFAR candidate, maps the six live bands to the
transmitters, runs an 8-point receive FFT per transmitter, picks the velocity
fold from six hypotheses by beamforming, and returns the 48 virtual channels
with the fold compensated. It is one flat ASAP7 block at 1.5 GHz with sixteen
256 x 256 SRAM macros.

![Routed layout of release 1.1, eco1-1](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and formats are in [doc/interface.rst](doc/interface.rst),
the floorplan, power grid, clock trees and scan in
[doc/physical_design.rst](doc/physical_design.rst), the integration notes
(pins, clocks and budgets, resets, configuration, scan, power and the
hand-off views) in [doc/integration.rst](doc/integration.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is commit f7876a5, an ECO on release 1.0
(commit fdd8c5f) in which `DROPPED` and `FRAME_ERRORS` saturate at 0xFFFF
instead of wrapping. `make signoff` from a clean checkout of commit
9749c68, with the locked limits beside it so that the lock check was
judged, rebuilt release 1.0, applied the ECO and ended in
`SIGNOFF PASS ddm_demux_eco1: 29 passed` on the ECO's configuration (run
`so-eco1`). The whole run with the release bars,
`signoff run signoff/ddm_demux_eco1.toml --release`, from a second clean
checkout of 9749c68, ended in `SIGNOFF PASS ddm_demux_eco1: 30 passed`
(run `so-eco1-rel`). The frozen check held ports, pins, pin order,
outline, clock tree and placement to release 1.0 and counted 42 cells
added, none removed, resized or moved, and 108 nets routed again.

The own checks of `so-eco1` did not count: its proof of the ECO's netlist
ran an inner make that took the patched copy's synthesis for the
release's and began to rebuild release 1.0 from it, so that run was
stopped. Commit 36bbc5d fixes that rule, and f7876a5 restores two make
targets that the fix had cut out (the wrap run and the saturation run's bad
inputs); neither changes anything else that the build reads. On a clean
checkout of f7876a5, the release and the ECO came out
with the same final DEF digests as in `so-eco1` and `so-eco1-rel`, and
every own check passed on the ECO's layout (run `so-eco1-own`). The
project counts a design as signed off when one `make signoff` run gives
SIGNOFF PASS and every own check passes. For release 1.1 those two came
from two runs, so it is not yet signed off by that rule: one whole
`make signoff` of f7876a5 (`so-eco1b`) was started and had not ended at
this commit. Release 1.0 remains signed off. The
figures below come from `so-eco1` and are recorded in
[runs/signoff.csv](runs/signoff.csv) and [runs/eco_1.rst](runs/eco_1.rst).
The pending list (`signoff/pending`) is empty.

Release 1.0 stays buildable and signed off: `make` rebuilds it bit for bit
(final DEF as `route-6`) before it builds the ECO on top, and
`make signoff SIGNOFF_CONFIG=ddm_demux SIGNOFF_CHECKS=own-checks` runs its
own sign-off and own checks instead. That target was not run since release
1.1; the last sign-off of release 1.0 is in
[runs/signoff_3.rst](runs/signoff_3.rst). Its RTL and testbench
are frozen; release 1.1 changes them only through the patches in
[eco/eco1](eco/eco1), which make applies to a copy in `build/eco1/src`.

Closed in those runs: lock, size, design, structure, equiv, bench,
coverage, placement, gatesim, mutants, rtl, crossings, frozen, lvs, grid,
electrical, parasitics, slack, corners, drc, power, macros, exceptions,
clocks, constrained, sdc, ir, routing, goals and record (antenna, rebuilt,
levels and faults do not apply: the kit has no antenna rules, no view is
rebuilt, the design is one level and no fault is listed). The project's
own checks pass on the ECO's layout (`so-eco1-own`): the four-state check on the patched RTL, the floorplan and
scan check, the SLVT share, the scan shift through all 20 chains, the
equivalence proof of the ECO's final netlist with the patched RTL, the
read-back of the release 1.1 hand-off views, and the wrap run, which takes
`RESULTS` and `COMMITS` past 0xFFFF with real packets and commits.

CI (`.ci/run`) runs the function checks on the patched copy, the flow to
detailed routing, the ECO on it and the checks on both layouts. It leaves
out the whole sign-off of the routed layouts, the scan shift, the hand-off
views and the wrap run, which `make signoff` covers. A local run of
`.ci/run` on f7876a5 in a fresh clone with an empty home passed (21
passed, 0 failed, 39 minutes at four threads beside a sign-off run); two
earlier local runs do not count ([runs/eco_1.rst](runs/eco_1.rst), CI).

Open, or known limits that sign-off does not close:

- The release 1.0 testbench fails every run in the four-state simulator
  (`make bench`): it drives the resets from 1 ns, and the RTL's assertions
  see them unknown at the first clock edge. The sign-off command's
  two-state simulator passes them. That bench is frozen, so the fault stays
  in release 1.0; the release 1.1 patch drives the resets from 0.1 ns, and
  the default build runs the patched bench ([tb/README.rst](tb/README.rst)).
- DRC is judged on samples. Each run of the deck judges 226 of the die's
  1,128 windows of about 10 um. On release 1.0, twelve draws judged at
  least 622 distinct windows (55%), with no finding; 332 of the 506 windows
  never judged lie over the SRAM macros, which the draw seldom picks
  ([runs/signoff_3.rst](runs/signoff_3.rst)). On the ECO's layout,
  the draws of seeds 0 and 1 (`so-eco-drc`, `so-eco-drc-s1`) judged
  all three windows that the ECO's cells and rerouted nets touch, with no
  finding; the rest of the layout is that of release 1.0.
- Figures that rest on the SRAM's typical-only model (its timing, its power
  and the drop) are estimates. Current density in the grid is not judged.
- Scan is checked for shift only. There are no capture-mode constraints, no
  test patterns and no fault coverage figure.
- The sign-off's own RTL proof left 1,210 of 79,209 compare points to
  random cycles; the project's equivalence proof of the final netlist
  proves every point.
- No drawn mutant of sign-off's mutants check lies in the new saturation
  compares; two hand-made mutants of them fail the saturation run
  (`make eco1-bench-bad`). The wrap run checks its packets against their
  own fields and each other, not against the model.
- The hand-off timing models leave out exceptions with `-through` or `-to`
  (slightly pessimistic), and the hand-off SDC is 8.8 ps more pessimistic
  than the sign-off SDC at hold on the outputs (see
  [doc/integration.rst](doc/integration.rst)).

The design is one flat level, so flat timing across a hierarchy and the
sharing of the drop limit between levels do not apply.

## Targets and results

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
    make                 # every result from the committed files: release 1.0 to GDS, then the ECO
    make gds             # release 1.0 alone, to GDS
    make eco1            # release 1.1: the patched copy, its synthesis and the ECO on release 1.0
    make eco1-bench      # the release 1.1 testbench in the simulator
    make eco1-wrap       # the run that wraps RESULTS and COMMITS
    make handoff         # release 1.0 views: GDS, LEF, netlists, SPEF, Liberty per corner, SDCs
    make eco1-handoff    # the same views of release 1.1, from the ECO's layout
    make eco1-own-checks # the own checks on the ECO's layout and the patched RTL
    make signoff         # a clean rebuild, the ECO, the whole sign-off of release 1.1 and its own checks
    bash .ci/run         # what CI runs

Build results go to `build/`. Runs and their records are in [runs/](runs/).
