# Mayhaw-DDM

`ddm_demux` is the Doppler-division MIMO demultiplexer with velocity
extension of a 4D imaging radar processor. For each CFAR candidate in the
range-Doppler cube of a six-transmitter, eight-receiver array, it finds the
empty Doppler band pair, maps the live bands to the transmitters, picks the
velocity fold by beamforming and returns the 48 virtual channels with the
fold compensated. It is one flat ASAP7 block with sixteen 256 x 256 SRAM
macros, at 1.5 GHz (releases 1.0, 1.1 and 1.3 to 1.6) and 1.6 GHz
(release 1.2).

![Release 1.6 (eco3-a5): placed cells, signal wiring and the sixteen SRAM macros (power grid and fill not drawn)](doc/layout.png)

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst) (ports, registers, formats),
[physical design](doc/physical_design.rst),
[integration](doc/integration.rst) (pins, clocks, hand-off views) and
[design review](doc/design_review.rst).

## Releases

Release 1.1 is an ECO on release 1.0 in which `DROPPED` and `FRAME_ERRORS`
saturate at 0xFFFF (patches in [eco/eco1](eco/eco1)).
Release 1.2 is release 1.1 laid out afresh for a 625 ps `core_clk` in the
same outline, and release 1.3 is release 1.1 laid out afresh at 1.5 GHz in
a 2:1 die of at most 90,000 um2. Release 1.4 is release 1.3 laid out again
in release 1.3's die with 135 clusters of spare cells for later metal-only
fixes, and drops into release 1.3's place. Release 1.5 adds `FLAGS[3]`
(`new_losses`) to release 1.4 with new metal masks only: every cell stays
where release 1.4 put it, and release 1.4's spare cells carry the new logic
(patches in [eco/eco2](eco/eco2), after those of ECO 1). Release 1.6 holds
the cube stream before a tile's first beat while no half is free (patches in
[eco/eco3](eco/eco3), after those of ECO 2), and is laid out afresh in
release 1.4's die with its pins and spare clusters, timed with SRAM derates
taken from the kit's spread between corners. Release 1.5's metal-only fix
(`eco/eco2.mk`, `flow/eco2`) is no longer part of the default build or CI;
`make eco2` still draws it, and it runs with the build and CI as of commit
cc53b98.

| release | commit | configuration | signing run | verdict |
|---|---|---|---|---|
| 1.0 | fdd8c5f | `signoff/ddm_demux.toml` | so-full4 (`make signoff`, clean clone of fdd8c5f) | SIGNOFF PASS ddm_demux: 28 passed, own checks passed |
| 1.1 | f7876a5 | `signoff/ddm_demux_eco1.toml` | so-r14 (`make signoff SIGNOFF_CONFIGS=ddm_demux_eco1`, clean clone of f4831c4) | SIGNOFF PASS ddm_demux_eco1: 30 passed, own checks passed |
| 1.2 | 53f8e3a | `signoff/ddm_demux_1600.toml` | so-r12 (`make signoff`, clean clone of 53f8e3a) | SIGNOFF PASS ddm_demux_1600: 29 passed, own checks passed |
| 1.3 | f6a291c | `signoff/ddm_demux_compact.toml` | so-c1 (`make signoff SIGNOFF_CONFIGS=ddm_demux_compact`, clean clone of f6a291c) | SIGNOFF PASS ddm_demux_compact: 29 passed, own checks passed |
| 1.4 | 77887e5 | `signoff/ddm_demux_spares.toml` | so-s2 (`make signoff SIGNOFF_CONFIGS=ddm_demux_spares SIGNOFF_ARGS=--release`, clean clone of 77887e5) | SIGNOFF PASS ddm_demux_spares: 30 passed, with the release bars, own checks passed |
| 1.5 | f18904b | `signoff/ddm_demux_eco2.toml` | so-e1 (`make signoff SIGNOFF_CONFIGS=ddm_demux_eco2 SIGNOFF_ARGS=--record`, clean clone of f18904b) | SIGNOFF OPEN ddm_demux_eco2: 28 passed, open: equiv; own checks failed: eco2-equiv. Not signed off |
| 1.6 | 2c7e909 | `signoff/ddm_demux_eco3.toml` | so-f2 (`make signoff SIGNOFF_CONFIGS=ddm_demux_eco3 SIGNOFF_ARGS=--record`, clean clone of 2c7e909) | SIGNOFF PASS ddm_demux_eco3: 29 passed, own checks passed |

The runs with the release bars (`signoff run --release`) passed as well.
They are so-rel1, so-eco1-rel, so-r15-rel and so-c2-rel on releases 1.0 to
1.3 (29, 30, 30 and 30 passed), and so-c2-rel, from a clean clone of
4941cb3, also passed its record check against so-c1. For release 1.4 the
signing run so-s2 itself ran `signoff run --release` from its clean build,
and its record check passed against so-s1's figures. Release 1.5 is
open: so-e1 wrote its first figures to `runs/signoff.csv`, and a run with
the release bars was not made, since its open equivalence item would fail
it. Release 1.6's signing run so-f2 wrote its first figures to `runs/signoff.csv`; a run with the release bars was not made in the time left. The runs so-r14 and
so-r15-rel were made on the later commit f4831c4, whose clean builds gave
the same final DEF digests as so-r12. The run records are in [runs/](runs/).

## Targets and results

The figures come from so-eco1 (commit 9749c68), so-r12 (commit 53f8e3a),
so-c1 (commit f6a291c), so-s1 (commit 1893eb5, the same layout as
release 1.4), so-e1 (commit f18904b, release 1.5) and so-f2 (commit 2c7e909, release 1.6). Release 1.1 was signed off by so-r14, which repeated
so-eco1's figures within 2%, as so-r15-rel did so-r12's and so-s2 so-s1's.
A cell that names a run gives that run's figure, and an empty cell does not
apply.

| target | limit | 1.1 (so-eco1) | 1.2 (so-r12) | 1.3 (so-c1) | 1.4 (so-s1) | 1.5 (so-e1) | 1.6 (so-f2) |
|---|---|---|---|---|---|---|---|
| `core_clk` setup, SS, 5% OCV, 20 ps uncertainty (1.6 rests on the SRAM estimate) | >= 0 ps (1.2 at 625 ps) | +16.8 ps | +3.5 ps | +23.6 ps | +8.6 ps | +6.7 ps | +7.5 ps |
| gather, SRAMs to lane registers at SS, worst of each bank 0 to 7 (estimate, flow extraction) | >= 0 ps | | | +46.9 ps or more (10% derate) | | -50.9 ps (bank 2) with 1.6's derates | +25.7, +33.6, +12.9, +9.4, +59.3, +39.0, +83.5, +43.8 ps |
| hold, every corner and mode | >= 0 ps | +8.2 ps (FF) | +8.2 ps (FF) | +7.8 ps (FF) | +3.0 ps (FF) | +3.0 ps (FF) | +8.9 ps (FF) |
| shift mode setup, SS, 100 MHz | >= 0 ps | +1,697 ps | +1,701 ps | +1,474 ps | +1,570 ps | +1,570 ps | +1,658 ps |
| port-register skew | <= 33 ps (1.2: 31 ps) | 20.5 ps | 16.1 ps | 23.4 ps | 26.0 ps | 26.0 ps | 21.8 ps |
| clock-pin slew (TT) | <= 60 ps | 29.3 ps | 33.5 ps | 39.1 ps | 37.6 ps | 37.6 ps | 37.8 ps |
| slew, SS | <= 320 ps | 288 ps | 298 ps | 286 ps | 275 ps | 275 ps | 280 ps |
| static IR drop per rail (estimate) | <= 3% | 1.88% VDD, 1.79% VSS | 1.86% VDD, 1.89% VSS (SRAMs at 6.4 mW) | 2.49% VDD, 2.47% VSS | 2.18% VDD, 2.21% VSS | 2.18% VDD, 2.21% VSS | 2.11% VDD, 2.06% VSS |
| own drop estimate per rail | | | | 2.16% VDD, 2.36% VSS (`make compact-drop`) | 2.20% VDD, 2.36% VSS | 2.20% VDD, 2.36% VSS (`make eco2-drop`) | 2.12% VDD, 2.34% VSS (`make eco3-drop`) |
| SLVT share of cells | <= 25% | 23.9% | 23.9% | 20.6% | 22.7% | 22.7% | 23.4% |
| DRC, router and deck | 0 | 0 and 0 (deck: 226 of 1,128 windows a draw, every window over the ECO's nets judged in so-eco-drc and so-eco-drc-s1) | 0 and 0 (deck: 645 of 1,128 windows judged in 14 draws, with drc-g-s1 to drc-g-s13) | 0 and 0 (deck: at least 532 of 946 windows judged in nine draws, drc-c-s0 to s8) | 0 and 0 (deck: at least 542 of 946 windows judged in ten draws, so-s1 and drc-s-s1 to s9) | 0 and 0 (deck: at least 542 of 946 windows judged in nine draws, so-e1 and drc-e-s2 to s13; 80 of the 98 windows that the fix's nets cross) | 0 and 0 (deck: 190 of 946 windows in so-f2's draw) |
| signals on M1 to M7, power on M8 and M9 | | M2 to M7, M8 and M9 | M2 to M7, M8 and M9 | M2 to M7, M8 and M9 | M2 to M7, M8 and M9 | M1 to M7 and V1 to V6 changed (13 masks); V7, M8, V8, M9 held | M2 to M7, M8 and M9 |
| scan chains | 20, <= 1,500 flops | 543 and 1,276 to 1,277 | 543 and 1,276 to 1,277 | 543 and 1,276 to 1,277 | 560 and 1,290 to 1,291, spare flops included | as 1.4, 3 spare flops in use | 557 and 1,263, spare flops included |
| candidate interval, one engine | <= 288 cycles | 288 cycles | 288 cycles (180 ns) | 288 cycles | 288 cycles | 288 cycles | 288 cycles |
| acceptance to first beat | <= 360 cycles | 342 cycles | 342 cycles | 342 cycles | 342 cycles | 342 cycles | 342 cycles |
| synthesized cells (ENGINES = 1) | 172,000 | 96,246 | 96,904 | 96,246 | 96,246 | 95,286 (patched copy, for the proof only) | 94,276 |
| die, starting utilization | 2:1 at 56%, <= 106,335 um2 (1.2: 461.16 x 230.58 um, <= 106,335 um2, 1.3 and 1.4: 2:1 within 1.99 to 2.01, <= 90,000 um2) | 461.16 x 230.58 um, 106,334 um2, 0.560 | 461.16 x 230.58 um, 106,334 um2 | 423.36 x 211.68 um, 89,617 um2, 0.664 at synthesis | 423.36 x 211.68 um, 89,617 um2 | 423.36 x 211.68 um, 89,617 um2 | 423.36 x 211.68 um, 89,617 um2 |
| ports and pin order against 1.1 (1.2: also pins, outline; 1.4: ports, pins, pin order, outline against 1.3) | 0 changes | | 0 changes | 0 changes | 0 changes | 0 changes against 1.4 (ports, pins, pin order, outline, clock tree, base layers) | 0 changes against 1.4 (ports, pins, pin order, outline) |
| mean `core_clk` insertion delay, SS and FF | 1.2: within 10 ps of 1.1; 1.4: every register and the port registers within 10 ps of 1.3 | | +7.7 ps, +4.6 ps against 1.1 | 305.2 ps, 172.1 ps | -2.4 ps, -1.4 ps; port registers +5.8 ps, +3.6 ps (`make spares-insertion`) | +0.0 ps, +0.0 ps against 1.4 (`make eco2-insertion`) | +7.4 ps, +4.9 ps against 1.3; port registers +6.7 ps, +2.8 ps (`make eco3-insertion`) |
| spare clusters, reach from any logic cell | 1.4: <= 25 um | | | | 135 clusters, 2,177 cells, 287 flops, 295.5 um2; 19.4 um (`make spares-check`) | 24 spares taken from 10 clusters, 1,883 of 1,907 left; 19.4 um (`make eco2-spares-check`) | 135 clusters, 2,173 cells, 283 flops; 19.4 um (`make eco3-spares-check`) |
| power at the workload (estimate) | | 190.9 mW | 204.3 mW | 191.7 mW | 193.9 mW | 193.9 mW | 193.4 mW |
| line and branch coverage | 90% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% |
| mutants caught | | 100%, control 100% | 100%, control 100% | 100%, control 100% | 100%, control 100% | 100%, control 100%; 14 hand-made mutants of the fix caught | 100%, control 100%; 11 hand-made mutants of the hold caught (`make eco3-bench-bad`) |
| ECO cells added, removed, resized, moved | <= 42, 0, 0, 0 | 42, 0, 0, 0 | | | | 0, 0, 0, 0 (limit 0) |  |
| ECO nets routed again | <= 108 | 108 | | | | 66 (limit 128) |  |

Release 1.2's bench ran at 0.625 ns.

## What is open

- Release 1.6's timing rests on the SRAM estimate: the derates come from
  the kit's own cells (a median, not a bound) and apply at every corner,
  and the macro's own setup and hold checks keep the typical view's values.
  The smallest gather margin is 9.4 ps from bank 3 at SS on the flow's
  extraction.
- Timed with release 1.6's SRAM derates, release 1.5's layout (release
  1.4's cells and tree) misses the gather at SS by up to 50.9 ps. Releases
  1.0 to 1.3 were not timed with them, and releases 1.0 to 1.5 stay signed
  off, or open, with the 10% derate.
- Three one-line changes of release 1.6's hold are not caught by the bench,
  since they only move the cycles of the hold after a tile that ended early,
  which the specification allows (`eco/eco3_bench.mk`).
- Release 1.5 is not signed off. Sign-off's equivalence leaves 141 of
  25,008 registers undecided, all in the hypothesis engine's complex
  multiplier (and one bit of a rotator's): the fixed layout keeps release
  1.3's synthesis of it, since a metal-only fix moves no cell, while the
  synthesis of the patched copy builds its eight partial products
  otherwise, even when built after release 1.3's choices. Every other
  register is proved, the three new ones among them. Three attempts missed
  (`signoff/pending`), so its verdict is open and the release bars were not
  run. The signing run so-e1 passed every other check (28 passed) and
  every own check but the proof.
- Release 1.5's setup slack at SS reads +6.7 ps against release 1.4's
  +8.6 ps, though no data or clock path of the worst paths changed.
  Sign-off counts the port budgets from the register nearest the mean
  `core_clk` arrival; the fix's wires moved that mean by 0.02 ps, the
  reference moved from `u_bank_0.ce_a` (313.3 ps at SS) to
  `u_bank_3.u_energy.ones_q[102]` (315.2 ps), and every cube input path
  lost 1.9 ps. Hold stays at +3.0 ps. The fix's own paths have over
  169 ps of setup and 34 ps of hold.
- The project's own proof of release 1.5 ends without an answer, on the
  fixed netlist and on the copy with a connection of the change table
  swapped, so neither is seen to pass or to find the swap
  (`signoff/pending`). Against release 1.4's RTL it finds the fix at
  `ring_out_data[3]`.
- Of the 98 DRC windows that release 1.5's changed nets cross, 80 were
  judged in nine draws, with no finding. The other 18 lie over bank 4's and
  5's SRAMs, which no draw of 16 seeds picked.
- After a core reset alone, `FLAGS[3]` reads 1 once the first status
  transfer after the reset has reached the ring side, a few ring cycles
  later; a read right after the reset can still return the old value.
- Sign-off's `[frozen]` `layers` list holds the layers that it names, so
  release 1.5 lists V7, M8, V8 and M9, the layers that the fix must not
  change, rather than the 13 layers that it changed.
- No single `make signoff` run has judged releases 1.1 to 1.4 together.
  Each was signed off by a clean run of its own configuration, and one
  after the other they take about six hours.
- Release 1.4's margins are thinner than release 1.3's: +8.6 ps of setup
  and +3.0 ps of hold at FF, on a scan path into a cube input register
  whose clock the base delays to keep release 1.3's port arrival.
- Release 1.2's margins are thin. The flow's timer gives +2.1 ps of setup,
  and the insertion delay is 7.7 ps later than release 1.1's at SS, against
  the 10 ps that the drop-in allows.
- Release 1.3's static drop, 2.49%, leaves 3.5 mV of the 3% limit. Our own
  estimate, recomputed on its grid, reads below sign-off (2.16% VDD,
  2.36% VSS), so sign-off's margin stays the design figure.
- DRC is judged on sampled windows, with no finding in any draw: at least
  622 of 1,128 (55%) on release 1.0 in twelve draws, 645 of 1,128 (57%) on
  release 1.2 in 14, 532 of 946 (56%) on release 1.3 in nine and 542 of
  946 (57%) on release 1.4 in ten, and 190 of 946 on release 1.6 in so-f2's
  one draw. The windows never judged lie mostly over the SRAM macros, which
  the draw seldom picks.
- Figures that rest on the SRAM's typical-only model are estimates, and
  current density in the grid is not judged.
- Scan is checked for shift only.
- No drawn mutant lies in the saturation compares, so two hand-made mutants
  stand in (`make eco1-bench-bad`), and 14 for release 1.5's new logic
  (`make eco2-bench-bad`).
- The hand-off timing models leave out `-through` and `-to` exceptions.

[runs/history.rst](runs/history.rst) keeps these items in full. The design
is one flat level, so flat timing across a hierarchy and the sharing of the
drop limit between levels do not apply.

## Building

The project needs the machine's `signoff` command, OpenROAD, KLayout,
Verilator, Python 3 with pytest, and the synthesis, place-and-route,
simulation and equivalence tools in [tools/README.rst](tools/README.rst),
which holds everything specific to them. Only SIGNOFF PASS from `signoff`
is a sign-off, and `signoff/pending` lists what is open.

    make model-test   # reference model tests
    make              # releases 1.0 to 1.4 and 1.6 from the committed files
    make eco1         # release 1.1
    make g1600        # release 1.2
    make compact      # release 1.3
    make spares       # release 1.4, the spare-cell base
    make eco2         # release 1.5, the metal-only fix on release 1.4's layout
    make eco3         # release 1.6, laid out afresh
    make eco3-own-checks   # its own checks
    make eco3-gather-report   # each bank's gather at SS and FF (an estimate)
    make eco3-handoff      # its hand-off views (also handoff, eco1-, g1600-, compact-, spares-handoff)
    make signoff      # clean rebuild, then sign-off and own checks of 1.1 to 1.4 and 1.6
    make signoff SIGNOFF_CONFIGS=ddm_demux_eco3   # release 1.6 alone
    bash .ci/run      # what CI runs

`make signoff` runs the five sign-off runs one after the other, since two
side by side overran the machine's 47 GB. CI builds six layouts (releases
1.0 to 1.4 and 1.6) and runs their checks in waves, and its function checks
run on release 1.6's patched copy. CI passed on 2c7e909 (ci-f1, empty HOME,
CI=true, 53 passed, 0 failed) in 75 minutes while the signing run so-f2 ran
beside it, with the two together peaking at 43.6 GB of memory. CI leaves
out the whole sign-off, the scan shift, the hand-off views, the insertion
delay and the drop estimate ([runs/eco3_1.rst](runs/eco3_1.rst)).
