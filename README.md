# Mayhaw-DDM

`ddm_demux` is the Doppler-division MIMO demultiplexer with velocity
extension of a 4D imaging radar processor. It takes the range-Doppler cube of
a six-transmitter, eight-receiver array one tile at a time, finds the empty
Doppler band pair of each CFAR candidate, maps the six live bands to the
transmitters, runs an 8-point receive FFT per transmitter, picks the velocity
fold from six hypotheses by beamforming, and returns the 48 virtual channels
with the fold compensated. It is one flat ASAP7 block with sixteen 256 x 256
SRAM macros, at 1.5 GHz (releases 1.0, 1.1 and 1.3) and at 1.6 GHz
(release 1.2).

![Routed layout of release 1.3, compact-a1](runs/compact_1.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and formats are in [doc/interface.rst](doc/interface.rst),
the floorplan, power grid, clock trees and scan in
[doc/physical_design.rst](doc/physical_design.rst), the integration notes
(pins, clocks and budgets, resets, configuration, scan, power and the
hand-off views) in [doc/integration.rst](doc/integration.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Releases

Release 1.1 is an ECO on release 1.0 in which `DROPPED` and `FRAME_ERRORS`
saturate at 0xFFFF. It changes the frozen RTL and testbench only through
the patches in [eco/eco1](eco/eco1), which make applies to a copy. Release
1.2 is the 1.6 GHz grade of release 1.1, with the same function, ports,
pins and outline, synthesized and laid out afresh for a 625 ps `core_clk`.
Release 1.3 is the function of release 1.1 laid out afresh at 1.5 GHz in a
2:1 die of at most 90,000 um2.

| release | commit | configuration | signing run | verdict |
|---|---|---|---|---|
| 1.0 | fdd8c5f | `signoff/ddm_demux.toml` | so-full4 (`make signoff`, clean clone of fdd8c5f) | SIGNOFF PASS ddm_demux: 28 passed, own checks passed |
| 1.1 | f7876a5 | `signoff/ddm_demux_eco1.toml` | so-r14 (`make signoff SIGNOFF_CONFIGS=ddm_demux_eco1`, clean clone of f4831c4) | SIGNOFF PASS ddm_demux_eco1: 30 passed, own checks passed |
| 1.2 | 53f8e3a | `signoff/ddm_demux_1600.toml` | so-r12 (`make signoff`, clean clone of 53f8e3a) | SIGNOFF PASS ddm_demux_1600: 29 passed, own checks passed |
| 1.3 | f6a291c | `signoff/ddm_demux_compact.toml` | so-c1 (`make signoff SIGNOFF_CONFIGS=ddm_demux_compact`, clean clone of f6a291c) | SIGNOFF PASS ddm_demux_compact: 29 passed, own checks passed |

The runs with the release bars (`signoff run --release`) passed as well,
so-rel1 on release 1.0 (SIGNOFF PASS ddm_demux: 29 passed), so-eco1-rel on
release 1.1 (SIGNOFF PASS ddm_demux_eco1: 30 passed), so-r15-rel on
release 1.2 (SIGNOFF PASS ddm_demux_1600: 30 passed) and so-c2-rel on
release 1.3 (SIGNOFF PASS ddm_demux_compact: 30 passed, record passed
against so-c1, clean clone of 4941cb3). The runs so-r14 and so-r15-rel were made on the
later commit f4831c4, and their clean builds gave the same final DEF
digests as so-r12. The runs and their verdict lines are recorded in
[runs/signoff_3.rst](runs/signoff_3.rst), [runs/eco_1.rst](runs/eco_1.rst),
[runs/signoff_4.rst](runs/signoff_4.rst) and
[runs/signoff_5.rst](runs/signoff_5.rst), and the sign-off history of
each release in [runs/history.rst](runs/history.rst).

## Sign-off

`make signoff` signs off each release by one clean run of its own
configuration, with that layout's own checks. By default it runs the
configurations of releases 1.1, 1.2 and 1.3 one after the other, never two
whole sign-off runs side by side, because each peaks near 16 GB of memory at its
routing check and two overran the machine's 47 GB. Only SIGNOFF PASS from
the machine's `signoff` command is a sign-off, and the pending list
(`signoff/pending`) is empty.

## Targets and results

Each figure names the run that made it. The release 1.2 figures come from
so-r12 (commit 53f8e3a) and the release 1.1 figures from so-eco1 (commit
9749c68) with its DRC draws so-eco-drc and so-eco-drc-s1. The later
sign-off runs so-r15-rel and so-r14 repeated them within 2% (their record
checks passed against so-r12 and so-eco1). The release 1.3 figures come
from so-c1 (commit f6a291c).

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
| DRC, router and deck | 0 | 0 and 0 (deck: 645 of 1,128 windows judged in 14 draws) | so-r12, drc-g-s1 to drc-g-s13 |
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

### Release 1.3, compact derivative, 1.5 GHz

Layout `compact-a1` ([runs/compact_1.rst](runs/compact_1.rst)), signed off
in so-c1 ([runs/signoff_5.rst](runs/signoff_5.rst)).

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 20 ps uncertainty | >= 0 ps | +23.6 ps | so-c1 |
| hold, every corner and mode | >= 0 ps | +7.8 ps (FF) | so-c1 |
| shift mode setup, SS, 100 MHz | >= 0 ps | +1,474 ps | so-c1 |
| port-register skew | <= 33 ps | 23.4 ps | so-c1 |
| clock-pin slew (TT) | <= 60 ps | 39.1 ps | so-c1 |
| slew, SS | <= 320 ps | 286 ps | so-c1 |
| static IR drop per rail, bump array | <= 3% | 2.49% VDD, 2.47% VSS (estimate) | so-c1 |
| SLVT share of cells | <= 25% | 20.6% | so-c1, `make compact-slvt-share` |
| DRC, router and deck | 0 | 0 and 0 (deck: 190 of 946 windows, one draw) | so-c1 |
| signals on M1 to M7, power on M8 and M9 | | M2 to M7, M8 and M9 | so-c1 |
| scan chains | 20, <= 1,500 flops | 543 and 1,276 to 1,277 | so-c1, `make compact-scan-shift` |
| candidate interval, one engine | <= 288 cycles | 288 cycles | so-c1 bench |
| acceptance to first beat | <= 360 cycles | 342 cycles | so-c1 bench |
| synthesized cells of the patched copy (ENGINES = 1) | 172,000 | 96,246 | so-c1 |
| die | 2:1 (1.99 to 2.01), <= 90,000 um2 | 423.36 x 211.68 um, 89,617 um2, 0.664 at synthesis | so-c1, `make compact-check-floorplan` |
| ports and pin order against release 1.1 | 0 changes | 0 changes | so-c1 frozen |
| core_clk insertion delay, mean at SS and FF | reported | 305.2 ps, 172.1 ps | so-c1, `make compact-insertion` |
| power at the workload | (estimate) | 191.7 mW | so-c1 |
| line and branch coverage | 90% | 99.6%, 99.2% | so-c1 |
| mutants caught | | 100%, control 100% | so-c1 |

## What is open

- No single `make signoff` run has judged releases 1.1, 1.2 and 1.3
  together to the end. Each was signed off by a clean run of its own
  configuration (so-r14, so-r12 and so-c1), as the sign-off rule above
  allows. One after the other the three take about five hours.
- Release 1.3's clock insertion delay is 22 ps (SS) and 12 ps (FF) later
  than release 1.1's, though the die is smaller. Its tree is deeper, and
  the cause was not traced further. The plan's place for the ring node, at
  the top of the centre column, was tried and left (`compact-a2`), since it
  widened the clock spread at the port registers to 40 ps.
- Release 1.3's static drop, 2.49%, leaves 3.5 mV of the 3% limit, and
  our own scaled estimate (2.96%) leaves 0.3 mV. The estimate was not
  recomputed on the new grid.
- The grade's margins are thin. The flow's timer gives +2.1 ps of setup on
  the routed layout, and the grade's insertion delay is 7.7 ps later than
  release 1.1's at SS against the 10 ps that the drop-in allows.
- The grade's clock tree is one level deeper than release 1.1's (927 leaf
  buffers against 834), and two trials of the tree builder's clustering did
  not bring it back.
- DRC is judged on sampled windows, 226 of the die's 1,128 in each run.
  Twelve draws on release 1.0 judged at least 622 windows (55%) and 14
  draws on release 1.2 at least 645 (57%), with no finding, and most of
  those never judged lie over the SRAM macros. The draws of seeds 0 and 1
  judged every window that the ECO touches. Release 1.3 was judged by the
  draw of its own sign-off runs (190 of 946 windows).
- The release 1.0 testbench fails every run in the four-state simulator
  (`make bench`), because it drives the resets from 1 ns and the RTL's
  assertions see them unknown at the first clock edge. That bench is
  frozen. The release 1.1 patch drives the resets from 0.1 ns, and the
  default build runs the patched bench ([tb/README.rst](tb/README.rst)).
- Figures that rest on the SRAM's typical-only model (its timing, its power
  and the drop) are estimates. Current density in the grid is not judged.
- Scan is checked for shift only. There are no capture-mode constraints, no
  test patterns and no fault coverage figure.
- The sign-off's own RTL proof leaves some compare points to random cycles.
  The project's equivalence proof of each final netlist proves every point.
- No drawn mutant of sign-off's mutants check lies in the saturation
  compares, and two hand-made mutants stand in (`make eco1-bench-bad`). The
  wrap run checks its packets against their own fields and each other, not
  against the model.
- The hand-off timing models leave out exceptions with `-through` or `-to`
  (slightly pessimistic), and the hand-off SDC is more pessimistic than the
  sign-off SDC at hold on the outputs (see
  [doc/integration.rst](doc/integration.rst)).

Each item as it stood at release 1.2, with its figures and runs, is kept in
[runs/history.rst](runs/history.rst). The design is one flat level, so flat
timing across a hierarchy and the sharing of the drop limit between levels
do not apply.

## Building

The project needs the machine's `signoff` command (the sign-off), an
OpenROAD installation and KLayout, Verilator, Python 3 with pytest, and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which holds everything specific to
them.

    make model-test      # reference model tests
    make bench           # the release 1.0 testbench in the simulator (fails at reset, see What is open)
    make place           # synthesis to detailed placement
    make                 # every result from the committed files: releases 1.0 to 1.3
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
    make compact         # release 1.3: the patched copy laid out in the compact die, to GDS
    make compact-handoff # the views of release 1.3, named ddm_demux_compact.*
    make compact-own-checks # the own checks on the compact layout
    make signoff         # a clean rebuild, then the whole sign-off of releases 1.1, 1.2 and 1.3 one
                         # after the other, each with the own checks on its layout
    make signoff SIGNOFF_CONFIGS=ddm_demux_compact  # release 1.3 alone
    bash .ci/run         # what CI runs

Release 1.0 is built by `make gds`, release 1.1 by `make eco1` (which builds
release 1.0 first), release 1.2 by `make g1600` and release 1.3 by
`make compact`. `make` builds all four. CI took 23 minutes on an otherwise
idle machine (ci-c1, [runs/signoff_5.rst](runs/signoff_5.rst)). CI (`.ci/run`) leaves out the
whole sign-off of the routed layouts, the scan shift, the hand-off views,
the insertion delay and the wrap run, which `make signoff` covers.

Build results go to `build/`. Runs and their records are in [runs/](runs/).
