# Mayhaw-DDM

`ddm_demux` is the Doppler-division MIMO demultiplexer with velocity
extension of a 4D imaging radar processor. It takes the range-Doppler cube of
a six-transmitter, eight-receiver array one tile at a time, finds the empty
Doppler band pair of each CFAR candidate, maps the six live bands to the
transmitters, runs an 8-point receive FFT per transmitter, picks the velocity
fold from six hypotheses by beamforming, and returns the 48 virtual channels
with the fold compensated. It is one flat ASAP7 block at 1.5 GHz with sixteen
256 x 256 SRAM macros.

![Routed layout, route-6](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and formats are in [doc/interface.rst](doc/interface.rst),
the floorplan, power grid, clock trees and scan in
[doc/physical_design.rst](doc/physical_design.rst), the integration notes
(pins, clocks and budgets, resets, configuration, scan, power and the
hand-off views) in [doc/integration.rst](doc/integration.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Signed off: release 1.0 is commit fdd8c5f. The commits after it add only
run records, notes and the two scripts that count DRC windows and compare
GDS files, none of which the build reads. `make signoff` from a clean
checkout of that commit, with the locked limits beside it so that the lock
check was judged, ended in `SIGNOFF PASS ddm_demux: 28 passed` (run
`so-full4`), and every own check passed. The whole run with the release
bars, `signoff run signoff/ddm_demux.toml --release`, from a second clean
checkout of the same commit, ended in `SIGNOFF PASS ddm_demux: 29 passed`
(run `so-rel1`). Both checkouts rebuilt the layout `route-6` bit for bit.
The figures below come from `so-full4` and are recorded in
[runs/signoff.csv](runs/signoff.csv) and
[runs/signoff_3.rst](runs/signoff_3.rst); `so-rel1` gave the same. The
pending list (`signoff/pending`) is empty.

Closed in those runs: lock, size, design, structure, equiv, bench,
coverage, placement, gatesim, mutants, rtl, crossings, lvs, grid,
electrical, parasitics, slack, corners, drc, power, macros, exceptions,
clocks, constrained, sdc, ir, routing, goals and record (frozen, rebuilt,
antenna, levels and faults do not apply: nothing is frozen or rebuilt, the
kit has no antenna rules, the design is one level and no fault is listed).
The project's own checks pass on the same layout: the four-state check, the
floorplan and scan check, the SLVT share, the scan shift through all 20
chains, the equivalence proof of the final netlist with scan held off, and
the read-back of the hand-off views.

Open, or known limits that sign-off does not close:

- DRC is judged on samples. Each run of the deck judges 226 of the die's
  1,128 windows of about 10 um. Twelve draws (seeds 0 to 11) judged at
  least 622 distinct windows (55%), with no finding; 332 of the 506 windows
  never judged lie over the SRAM macros, which the draw seldom picks
  ([runs/signoff_3.rst](runs/signoff_3.rst), DRC window coverage).
- Figures that rest on the SRAM's typical-only model (its timing, its power
  and the drop) are estimates. Current density in the grid is not judged.
- Scan is checked for shift only. There are no capture-mode constraints, no
  test patterns and no fault coverage figure.
- The sign-off's own RTL proof left 1,208 of 79,209 compare points to
  random cycles; the project's equivalence proof of the final netlist
  proves every point.
- The hand-off timing models leave out exceptions with `-through` or `-to`
  (slightly pessimistic), and the hand-off SDC is 8.8 ps more pessimistic
  than the sign-off SDC at hold on the outputs (see
  [doc/integration.rst](doc/integration.rst)).

The design is one flat level, so flat timing across a hierarchy and the
sharing of the drop limit between levels do not apply.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 20 ps uncertainty | >= 0 ps | +16.8 ps | so-full4 |
| hold, every corner and mode | >= 0 ps | +8.2 ps (FF) | so-full4 |
| shift mode setup, SS, 100 MHz | >= 0 ps | +1,697 ps | so-full4 |
| port-register skew | <= 33 ps | 20.5 ps | so-full4 |
| clock-pin slew (TT) | <= 60 ps | 29.3 ps | so-full4 |
| slew, SS | <= 320 ps | 288 ps | so-full4 |
| static IR drop per rail, bump array | <= 3% | 1.88% VDD, 1.79% VSS (estimate) | so-full4 |
| SLVT share of cells | <= 25% | 23.9% | so-full4, `make slvt-share` |
| DRC, router and deck | 0 | 0 and 0 (deck: 226 of 1,128 windows a draw, 622 over twelve draws) | so-full4, drc-s1 to drc-s11 |
| signals on M1 to M7, power on M8 and M9 | | M2 to M7, M8 and M9 | so-full4 |
| scan chains | 20, <= 1,500 flops | 543 and 1,276 to 1,277 | so-full4, `make scan-shift` |
| candidate interval, one engine | <= 288 cycles | 288 cycles | so-full4 bench |
| acceptance to first beat | <= 360 cycles | 342 cycles | so-full4 bench |
| synthesized cells (ENGINES = 1) | 172,000 | 97,145 | so-full4 |
| die | 2:1 at 56%, <= 106,335 um2 | 461.16 x 230.58 um, 106,334 um2, 0.560 | so-full4, `make check-floorplan` |
| power at the workload | (estimate) | 190.9 mW, 164.1 mW of it SRAM | so-full4 |
| line and branch coverage | 90% | 99.6%, 99.2% | so-full4 |
| mutants caught | | 100%, control 100% | so-full4 |

## Building

The project needs the machine's `signoff` command (the sign-off), an
OpenROAD installation and KLayout, Verilator, Python 3 with pytest, and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which holds everything specific to
them.

    make model-test      # reference model tests
    make bench           # the testbench in the simulator
    make place           # synthesis to detailed placement
    make                 # every result from the committed files, to GDS
    make handoff         # GDS, LEF, netlists, SPEF, Liberty per corner, SDCs
    make handoff-readback  # each hand-off view read back in a fresh session
    make own-checks      # four-state, floorplan, SLVT share, scan shift, equivalence, hand-off read-back
    make signoff         # a clean rebuild, the whole sign-off and the own checks
    bash .ci/run         # what CI runs

Build results go to `build/`. Runs and their records are in [runs/](runs/).
