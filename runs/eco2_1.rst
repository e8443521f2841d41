Metal-only fix: new losses flag on the spare-cell base
=====================================================

Release 1.5 adds ``FLAGS[3]`` (``new_losses``) to release 1.4 as a
metal-only fix (``make eco2``, build folder ``build/eco2``). The fix stage
(``flow/eco2/fix.tcl``) starts from release 1.4's routed database, connects
21 spare gates and 3 spare flops as the change table
(``flow/eco2/change.tcl``) says, and routes the changed nets again. No cell
is added, removed, moved or resized. Three routes of the same change were
made; ``eco2-a3`` is the layout of release 1.5.

The change
----------

The stage took each gate from the nearest cluster with a free spare of its
kind, by the mean place of what it joins. Distance is from that place to
the spare, in um (``build/eco2/reports/change_table.txt``):

=====================  ======================  ========  ========
role                   spare                   distance  becomes
=====================  ======================  ========  ========
status_fill_n          spare_c030_inv_1        2.6
loss_any               spare_c029_nand3_0      9.3
loss_any_n             spare_c029_inv_1        1.4
loss_pending_next      spare_c030_oai22_0      10.2
snapshot_next          spare_c029_oai22_0      15.0
frame_high_n           spare_c008_nand3_0      13.0
address_high_n         spare_c009_nand3_0      9.1
node_low_a             spare_c009_nor3_0       14.7
node_low_b             spare_c008_nor3_0       12.1
address_low_a          spare_c070_nor3_0       28.5
address_low_b          spare_c009_nor2_0       13.0
frame_low_n            spare_c070_nand3_0      19.4
flags_match            spare_c069_nor3_0       21.5
flags_read_n           spare_c009_nand2_0      15.5
clear_n                spare_c069_nand3_0      19.6
read_old_n             spare_c054_inv_0        6.6
read_next              spare_c073_oai22_0      21.3
snapshot_high          spare_c030_inv_0        1.7
new_losses_high        spare_c055_inv_0        24.8
new_losses_keep_n      spare_c088_aoi22_0      10.1
new_losses_next        spare_c088_nand2_1      0.6
loss_pending           spare_c029_flop_0       9.5       ``u_cfg_cdc.loss_pending``
snapshot_new_losses    spare_c030_flop_0       4.1       ``u_cfg_cdc.snapshot_new_losses``
new_losses             spare_c054_ringflop_0   60.6      ``u_ring_node.new_losses``
=====================  ======================  ========  ========

The 24 spares come from 10 clusters: c008 and c009 in the north band
beside the ring input pins, c029 and c030 in the middle channel beside the
snapshot's clock gate, c054 and c055 in bank 4's channel, and c069, c070,
c073 and c088 in the centre column. Only 17 clusters have a ``ring_clk``
flop, and the nearest to the ring bit's logic, c054, is 60.6 um from the
mean place of its neighbours.

The change needs 21 new nets and changes 43 nets of release 1.4: the 18 ring
inputs after their buffers, the two enables, the two loss events, the read
bit's old next state, two reset taps, the three spare flops' scan outputs
and 15 tie nets that spares left.

Routes
------

The three routes differ only in the router's settings and constraints; the
change and the spares are the same. Nets are counted by
``scripts/route_diff.py`` against release 1.4's final DEF.

===========  ====================================  ==============  =========  =================================
layout       route                                 nets routed     final DEF  result
                                                   again (made
                                                   way)
===========  ====================================  ==============  =========  =================================
``eco2-a1``  the fix's constraint file empty       67 (3)          70e6ffaf   superseded: the router is
                                                                              timing-driven, so the route
                                                                              changed once the exception
                                                                              named the spares
``eco2-a2``  changed nets held to M2 to M4         114 (50)        not kept   50 nets moved to make way, two
             (``set_net_routing``)                                            clock nets and M5 to M7 among
                                                                              them: no mask saved
``eco2-a3``  as ``eco2-a1``, with the exception    66 (2)          e71d3dde   release 1.5
===========  ====================================  ==============  =========  =================================

Each route took under two minutes on 8 threads, the detailed router ended
with no violation (3 after its first pass in ``eco2-a3``), and the stage
found no cell added, removed, moved or resized. ``eco2-a3`` repeated to the
same digest in a second session. The router changed wires on M2 to M7 and
vias V1 to V6, and its new VIA12 cells change M1 where their enclosures
lie, so the fix takes 13 masks. Nothing changed on V7, M8 or M9, and the
VDD and VSS wiring equals release 1.4's shape by shape on every layer
(``make eco2-grid``; 1,660 and 1,661 rail shapes on M1 and M2, 78 stripes
on M5, 20 straps on M6 and 13,160 shapes on V6 to V7 a net).

Timing
------

The flow's timer, each mode and corner in a session of its own on freshly
extracted wires (``make eco2-timing``), against release 1.4 timed the same
way:

==================  ===========  ===========  ==========================
figure (ps)         release 1.4  release 1.5  paths of the change
==================  ===========  ===========  ==========================
func setup, SS      +6.6         +6.6         +169.9 (reset into
                                              ``loss_pending``)
func hold, FF       +3.2         +3.2         +34.5 (a spare's scan
                                              output into its chain)
shift setup, SS     +1,523.8     +1,523.7     +4,875.3
shift hold, FF      +3.2         +3.2         +34.5
status copy, SS     n/a          +9,649.2     under the 10,000 ps
                                              exception
==================  ===========  ===========  ==========================

With the change connected and before its route (``7_1_connected``), the
layout was timed in both modes at SS and FF on wires estimated from the
placement, beside release 1.4 timed the same way
(``make eco2-timing-connected``):

==================  ===========  ==============  ==========================
figure (ps)         release 1.4  change          paths of the change
                                 connected
==================  ===========  ==============  ==========================
func setup, SS      -6.5         -6.5            +185.8
func hold, FF       +5.5         +5.5            +35.7
shift setup, SS     +1,456.4     +1,456.4        +4,810.5
shift hold, FF      +5.5         +5.5            +35.7
status copy, SS     n/a          +9,620.6        under the exception
==================  ===========  ==============  ==========================

The placement estimate reads the die's worst setup path 13 ps below
extraction, for release 1.4 as for the fix, and leaves it unchanged.

Synthesis of the patched copy and the proofs
--------------------------------------------

Sign-off compares the fixed netlist with ``files.synth``, the synthesis of
the patched copy. A free synthesis of the copy missed the clock by another
path than release 1.3's (from ``u_out_comp.u_phasor`` into a rotator,
-290 ps by its estimate, against the reset path at -252 ps) and built the
hypothesis engine's complex multiplier otherwise than release 1.3's
synthesis, which the fixed layout keeps. The synthesis script now writes
each run's choices beside its netlist, and the copy is built after release
1.3's (``SYNTH_LIKE``): 359 of 367 operators were built as in release 1.3,
and the eight others are the multiplier's partial products. Release 1.3's
synthesis run again with the new script gave its netlist byte for byte.

=============  ==========================================  ==========================================
run            ``files.synth``                             equiv
=============  ==========================================  ==========================================
``so-eq``      free synthesis of the patched copy          140 of 25,008 registers undecided, 744 s
``so-eq2``     built after release 1.3's choices           141 undecided, 737 s
``so-eq3``     the same, with five times the patience      141 undecided, 3,137 s
=============  ==========================================  ==========================================

The lines of the logs that these figures rest on are in
``tools/logs/eco2_1.txt``. The undecided registers are the 140 bits of the eight partial products of
``g_engine[0].u_hyp_engine.u_cmul`` and one of
``u_out_comp.gen_rotator[0].u_cmul``. Every other register is proved,
the three new ones among them, and the proof's list of open points
(``equiv/points.txt``) names nothing else, so no spare, used or unused, is
left unpaired there. The item stays open in ``signoff/pending``.

The project's proof (``make eco2-equiv``) renames the three spare flops to
their registers by the change table (``scripts/eco_pairs.py``), so that it
pairs them by name. It ended without an answer (exit 2, with no relation
found between the registers of the two designs) in every form tried:

* with the hints of release 1.3's synthesis, of the copy's, and of both;
* with and without the renaming;
* with both resets named, in the proof's reset mode;
* pairing every register by name, where 45,338 registers found no partner
  by name.

The same proof against release 1.4's RTL found the difference at
``ring_out_data[3]`` (exit 1) in 6 minutes, so it sees the fix. With one
connection of the table swapped (the D nets of the two ``core_clk`` flops)
it again ended without an answer, so ``make eco2-equiv-bad``, which asks
for the difference to be found, fails too. Both stay in ``signoff/pending``
as misses. Sign-off's gate-level simulation of release 1.1's bench on the
fixed netlist and on the copy's synthesis (``so-gs``, before the bench
learned ``FLAGS[3]``) passed 40 of 44 runs on each and failed the same four
on both: the ring run's check that ``FLAGS`` reads 0x0000 after reset,
where release 1.5 reads 0x0008.

Testbench
---------

The patched bench (``eco/eco2/3_bench.patch``) adds the run
``+test=new_losses +seed=12`` and a step of the saturation run, and fails
any ``FLAGS`` reply whose bit 3 is unknown. The run measures from the
ports that status copies come at most 6 ring cycles apart and sizes its
sweeps from that:

* a read-and-clear swept over 13 frames after a loss's copy, each offset
  reporting the loss exactly once (one offset met the copy in its cycle);
* a loss swept over 30 core cycles of each kind, across a fill;
* plain reads, a register dump, a write to ``FLAGS`` and reads for nearby
  addresses and nodes, all leaving the flag, then two read-and-clears back
  to back returning 1 and 0;
* a ring reset at 27 points and a core reset at 135 points of a status
  transfer with a loss in flight, and each reset at its 40 ns minimum in
  traffic, the next read-and-clear returning 1.

All 12 runs pass on the patched RTL in the simulator (14 s) and in
Verilator (under 8 s of CPU), and cover 99.61% of the lines and 99.17% of
the branches, every new line and branch included. Release 1.1's RTL fails
the new run at its first check, and ``make eco2-bench-bad`` saw all 14
one-line mutants of the new logic fail. The bench's weak points:

* After a core reset alone the bit reaches ``FLAGS`` with the first status
  transfer after the reset, a few ring cycles later, which the bench and
  the interface note take as the behaviour; the first read right after a
  core reset can still return the old value.
* The fill cycle is not visible at the ports. The sweep is only seen to
  cross a fill, though the mutant without the fill cycle's event fails at
  exactly one offset of it.
* After a reset the bench accepts a second report of the same loss, so
  exactly-once is checked only in the trials without a reset.
* A read-and-clear lost further along the ring cannot be made with one
  node.
* The older runs poll ``FLAGS`` with data 0x5A5A, which has bit 3 set, so
  every such poll is a read-and-clear.

Own checks on the fixed layout
------------------------------

All ran on ``eco2-a3`` in the build folder, each as its make target:

==========================  =======  ==================================================
check                       result   figures
==========================  =======  ==================================================
``eco2-check-floorplan``    pass     outline, macros, bank channels, spare clocks
``eco2-slvt-share``         pass     22.7% (29,075 of 128,285 cells), as release 1.4
``eco2-scan-shift``         pass     all 20 chains, 560 and 1,290 to 1,291 flops, 561 s
``eco2-xprop``              pass     ``loss_pending`` and the ring bit known (1) after
                                     reset, the snapshot field 5 core cycles after the
                                     core reset's release, ``FLAGS[3]`` known on every
                                     read (1, 1, then 0 after the read-and-clear)
``eco2-xprop-bad``          pass     fails as it must with ``loss_pending``'s D on its
                                     cluster's TIELO
``eco2-insertion``          pass     mean arrival +0.0 ps at SS and FF against release
                                     1.4, port-register spread 7.1 ps SS, 10.1 ps FF
``eco2-spares-check``       pass     24 used in 10 clusters, as the stage's list;
                                     reach of what is left 19.41 um
``eco2-grid``               pass     VDD and VSS wiring equal on every layer
``eco2-grid-bad``           pass     fails on M5 of VDD with one strap removed
``eco2-drop``               pass     2.20% VDD, 2.36% VSS, margin 4.5 mV
``eco2-handoff-readback``   pass     views named ``ddm_demux_eco2``, the func view
                                     with the fix's exception, pin table equal to
                                     release 1.4's
``eco2-equiv``              open     no answer, see above
==========================  =======  ==================================================

DRC
---

The changed nets cross 98 windows of sign-off's 43 x 22 grid
(``make eco2-route-diff``). Sign-off's DRC judges 190 windows a draw, chosen
by its seed from the die's geometry alone: the clips of seeds 2, 5 and 9 on
the fixed layout were the windows that the same seeds drew on release 1.4.
Clipping without judging (a draw stopped once its 190 clips were written)
gave the windows of seeds 10 to 15 too. Over 16 seeds, 18 of the 98
windows are never drawn. They lie over bank 4's and 5's SRAM macros in
columns 26 to 29, where the changed nets cross the macros on upper metal,
and the draw seldom picks windows over the macros.

Nine draws judged the fixed layout, with no finding in any: seeds 2, 3, 5,
6, 7, 9, 12 and 13 (``drc-e-s2`` to ``s13``, 2,134 to 2,704 s each at three
jobs) and seed 0 in the signing run ``so-e1``. They judged at least 542 of
the die's 946 windows and 80 of the 98 that the changed nets cross
(``scripts/drc_windows.py --windows``). The other 18 are the windows over
the macros named above.

Sign-off
--------

``so-e1`` ran ``make signoff SIGNOFF_CONFIGS=ddm_demux_eco2
SIGNOFF_ARGS=--record`` in a clean clone of f18904b, 4,348 s with the
layouts rebuilt. Its clean build gave the final DEF digests of release 1.0
(route-6), 1.1 (eco1-1), 1.3 (compact-a1), 1.4 (spares-a8) and 1.5
(``eco2-a3``, e71d3dde9a427ec7bcca5fdf971ffc5d)::

    OPEN  equiv        5 of 6 items passed, 1253 s
            error registers: 141 of 25008 registers' next states are undecided: ...
    PASS  rtl          7 of 7 items passed, 1368 s
    PASS  frozen       10 of 10 items passed, 484 s
    PASS  slack        45 of 45 items passed, 1719 s
    PASS  gatesim      24 of 24 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2467 s
    PASS  drc          3 of 3 items passed, 2705 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ddm_demux_eco2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    ddm_demux_eco2: own checks failed: eco2-equiv

The frozen check counted 0 cells added, removed, resized or moved and 66
nets routed again, and held ports, pins, pin order, outline, clock tree,
base layers and V7 to M9. Setup at SS was +6.7 ps against release 1.4's
+8.6 ps, hold at FF +3.0 ps as release 1.4's, the drop 2.18% on VDD and
2.21% on VSS, the port-register skew 26.0 ps and the power 193.9 mW.

The 1.9 ps of setup come from the port budgets, not from a path of the
fix. Sign-off times every input against the register whose arrival stands
for the mean ``core_clk`` arrival. ``so-s14`` ran the slack check alone on
release 1.4 in this session and repeated +8.6 ps, with
``u_bank_0.ce_a`` (313.3 ps at SS) as that register; on release 1.5 the
mean moved by 0.02 ps, with the fix's wires beside clock nets, and the
register became ``u_bank_3.u_energy.ones_q[102]`` (315.2 ps). The worst
path, ``cube_tdata[85]`` into ``u_cube_ingest.pin_beat[85]``, has the same
cells, wires and clock arrival in both, and arrives 2.0 ps later only by
its input delay. The flow's timer reads the same slack on every one of the
20 worst endpoints in both layouts. Release 1.4's setup margin is therefore
not held by sign-off's figure, and no attempt was made to move the
reference back.

CI
--

CI runs the function checks on the fix's patched copy, draws the fix on the
base that it routes, and adds a fourth wave of checks for the fix: its
gate, its early run (constraints and exceptions with the fix's file), its
floorplan, supply and four-state checks, and its proofs, which are open in
``signoff/pending``. ``ci-e1`` (fresh clone of 2b2c53f, empty build folder,
empty home, ``CI=true``, 12 threads, the machine otherwise idle) rebuilt all
six layouts to their digests (route-6, eco1-1, g1600-a3, compact-a1,
spares-a8, ``eco2-a3``) and ended with 47 passed, 1 failed and the two
proofs open, in 2,572 s, with used memory peaking at 25.6 GB. The failure
was the fix's gate: the joined func constraint file was named in the
hand-off include, which make reads after the rule that needs it, so a clean
build never made it (fixed in b7fe40e). ``ci-e2`` on b7fe40e ran out of disk, with the
build folders of ``so-e1`` and ``ci-e1`` still on the machine, and failed
11 steps on writes; its results are not used. ``ci-e3``
ran b7fe40e again on an emptied disk, the machine otherwise idle: 48
passed, 0 failed, the two proofs open as listed, in 2,564 s, with used
memory peaking at 25.6 GB, and all six digests repeated.

The run passed 40 minutes. Where the time went in ``ci-e3``:

=====================================================  ======
part                                                   s
=====================================================  ======
function checks on the patched copy (mutants,          551
coverage; 361 s with release 1.1's bench in ci-s2)
flows side by side, the fix's stage among them         379
wave 1: release 1.0 and its ECO                        363
wave 2: the grade and the compact derivative           427
wave 3: the spare-cell base                            343
wave 4: the fix (its early run 456 s, gate 305 s)      456
install, model tests, patched copies, the rest         45
=====================================================  ======

What was not run or not closed
------------------------------

* Sign-off's equivalence and the project's proof are open, as above.
* 18 of the 98 windows that the changed nets cross were never drawn.
* Sign-off's ``layers`` list holds the layers that it names. The plan had
  read it as the layers that may change, so the list was inverted after a
  trial, and the layers that the fix changed are stated from the route
  comparison and that trial.
