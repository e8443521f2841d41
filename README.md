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

Not signed off. The RTL is frozen as of commit aa90570, and the die outline
with it (461.16 x 230.58 um). The figures below come from the whole
sign-off run `so-full3`, in both modes, on the layout `route-6` built from
commit b0788c8 (the layout inputs have not changed since), and are recorded
in [runs/signoff.csv](runs/signoff.csv) and [runs/](runs/). A clean
checkout of commit 2205923 built the previous layout to the same final DEF
bit for bit, and `make signoff` in a clean checkout of commit 8507abc ended
in SIGNOFF OPEN (only the goals open) with every own check passing.

Closed in that run: lock, size, design, structure, equiv, bench, coverage,
placement, gatesim, mutants, rtl, crossings, lvs, grid, electrical,
parasitics, slack, corners, drc, power, macros, exceptions, clocks,
constrained, sdc, ir and routing (antenna, levels and faults do not apply).
The project's own checks pass on the same layout: the scan shift through all
20 chains, the floorplan and scan check, the SLVT share, the four-state
check, and the equivalence proof of the final netlist with scan held off.

Open: the whole sign-off run under the limits that now hold the one-engine
goals (interval 288, latency 360) and the outline (106,335 um2). A run of the
goals alone on `route-6` passed them at 288 cycles, 342 cycles and
106,334 um2, so the pending list is empty; the clean rebuild and whole run
that close the block have yet to be recorded.

The design is one flat level, so flat timing across a hierarchy and the
sharing of the drop limit between levels do not apply. Figures that rest on
the SRAM's typical-only model (its timing, its power and the drop) are
estimates.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 20 ps uncertainty | >= 0 ps | +16.8 ps | so-full3 |
| hold, every corner and mode | >= 0 ps | +8.2 ps (FF) | so-full3 |
| shift mode setup, SS, 100 MHz | >= 0 ps | +1,697 ps | so-full3 |
| port-register skew | <= 33 ps | 20.5 ps | so-full3 |
| clock-pin slew (TT) | <= 60 ps | 29.3 ps | so-full3 |
| slew, SS | <= 320 ps | 288 ps | so-full3 |
| static IR drop per rail, bump array | <= 3% | 1.88% VDD, 1.79% VSS (estimate) | so-full3 |
| SLVT share of cells | <= 25% | 23.9% | route-6, `make slvt-share` |
| DRC, router and deck | 0 | 0 and 0 | so-full3 |
| signals on M1 to M7, power on M8 and M9 | | M2 to M7, M8 and M9 | so-full3 |
| scan chains | 20, <= 1,500 flops | 543 and 1,276 to 1,277 | route-6, `make scan-shift` |
| candidate interval | 144 (limit, two engines); 288 required at one engine | 288 cycles | so-full3 bench |
| acceptance to first beat | 216 (limit); 360 required at one engine | 342 cycles | so-full3 bench |
| synthesized cells (ENGINES = 1) | 172,000 | 97,145 | so-full3 |
| die | 2:1 at 56% | 461.16 x 230.58 um, 106,334 um2, 0.560 | so-full3, `make check-floorplan` |
| power at the workload | (estimate) | 190.9 mW, 164.1 mW of it SRAM | so-full3 |
| line and branch coverage | 90% | 99.6%, 99.2% | so-full3 |
| mutants caught | | 100%, control 100% | so-full3 |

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
    make own-checks      # four-state, floorplan, SLVT share, scan shift, equivalence, hand-off read-back
    make signoff         # a clean rebuild, the whole sign-off and the own checks
    bash .ci/run         # what CI runs

Build results go to `build/`. Runs and their records are in [runs/](runs/).
