# Mayhaw-DDM

`ddm_demux` is the Doppler-division MIMO demultiplexer with velocity
extension of a 4D imaging radar processor. It takes the range-Doppler cube of
a six-transmitter, eight-receiver array one tile at a time, finds the empty
Doppler band pair of each CFAR candidate, maps the six live bands to the
transmitters, runs an 8-point receive FFT per transmitter, picks the velocity
fold from six hypotheses by beamforming, and returns the 48 virtual channels
with the fold compensated. It is one flat ASAP7 block at 1.5 GHz with sixteen
256 x 256 SRAM macros.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and formats are in [doc/interface.rst](doc/interface.rst),
and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The figures below come from a whole sign-off run
(`so-full1`) on the first routed layout, ``route-1`` in [runs/](runs/), built
from the RTL of commit 892ee6f before the flow scripts were committed in
2910e79, and from later runs named in the table. The four-state check and
the equivalence of the routed netlist with the RTL pass on commit 32a7c82. Closed in that run: lock, design, bench, coverage, size,
structure, equiv, rtl, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, clocks, sdc, constrained and exceptions. Open, with
their reasons in `signoff/pending`: gatesim, crossings, drc, slack and
electrical, each with a fix committed since and not yet rerun in a whole run;
the goals, which the sign-off limits state for two engines while `ENGINES` is
1; the record of a whole run; our own scan shift simulation, which is not
written yet; and the IR drop against the bump array, which is not yet given
as power sources. The RTL is not frozen.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 20 ps uncertainty | >= 0 ps | -4.3 ps (92 cube-input endpoints) | so-full1 |
| hold, all corners and modes | >= 0 ps | +7.8 ps | so-full1 |
| port-register skew | <= 33 ps | 19.9 ps | so-full1 |
| clock-pin slew (TT) | <= 60 ps | 31 ps | so-full1 |
| static IR drop per rail | <= 3% | 2.17% (ideal supplies at M9 pins, estimate) | so-full1 |
| SLVT share of cells | <= 25% | 23.6% | route-3 |
| candidate interval | 144 (limit, two engines); 288 required at one engine | 288 cycles | bench workload |
| acceptance to first beat | 216 (limit); 360 required at one engine | 342 cycles | bench latency |
| synthesized cells (ENGINES = 1) | 172,000 x 1.5 | 95,207 | so-full1 |
| die | 2:1 at 56% | 461.16 x 230.58 um, 106,330 um2 | so-full1 |
| power at the workload | (estimate) | 192 mW, 164 mW of it SRAM | so-full1 |
| mutants caught | 26 of 30 | 30 of 30, 20 of 20 control | tb2 mutant run |
| coverage | 90% | passes | so-full1 |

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
    make signoff         # a clean rebuild and the whole sign-off
    bash .ci/run         # what CI runs

Build results go to `build/`. Runs and their records are in [runs/](runs/).
