Release 1.6: first-beat hold and SRAM corner derates
=====================================================

Release 1.6 holds the cube stream before a tile's first beat while no half
is free (``eco/eco3``) and is timed with SRAM derates taken from the kit's
spread between corners (``flow/constraints/sram_corners.sdc``). Both need a
layout, so the patched copy is synthesized afresh and laid out by the
spare-cell base's flow in release 1.3's die (``make eco3``, build folder
``build/eco3``). Five layouts were made; ``eco3-a5`` is release 1.6.

Release 1.5 under the new derates
---------------------------------

The late derate of 1.54 adds 95.9 ps to the SRAM's clock to output at SS.
Release 1.5's routed layout, timed with it by the flow's gather report,
misses the gather in four banks: -50.9 ps from bank 2, -45.0 ps from bank 4,
-33.9 ps from bank 6 and -32.6 ps from bank 5, where it had 46.9 ps or more
with the 10% derate in release 1.3. Bank 2's macros led the lane registers by
73.4 ps only, since no tree net within the feed reach arrives earlier.

Layouts
-------

=======  ==========================================  =======  =====  =========  ===============
run      change                                      setup    hold   gather     mean arrival
                                                     (ps)     (ps)   (ps, SS)   SS / FF (ps)
=======  ==========================================  =======  =====  =========  ===============
a1       lead 160 ps, feeds within 250 um            +6.1     +8.9   +17.8      337.8 / 198.2
a2       lanes behind four buffers, lead 175 ps      +6.3     +8.7   +27.4      294.2 / 167.9
a3       one buffer in front of the root buffer      +6.0     +8.0   +9.6       314.5 / 180.0
a4       the new losses bit's crossing bounded       +6.4     +9.0   +40.2      318.9 / 181.0
a5       the cube skid removed                       +5.9     +9.2   +9.4       320.7 / 184.8
=======  ==========================================  =======  =====  =========  ===============

Setup and hold are the flow's own, on its extraction of the routed layout
(``make eco3-route-report``), gather the worst bank's setup from the SRAMs
into the lane registers (``make eco3-gather-report``, an estimate), and the
mean arrival that of every ``core_clk`` register. Release 1.4
(``spares-a8``) reads 311.6 ps and 179.2 ps by the same report.

``a1`` took the macros' clocks from tree nets up to 250 um away for a lead of
160 ps. Banks 0, 1, 4 and 5 went on the root buffer's net, whose load then
moved every register about 26 ps later than release 1.4's, and put the cube
input registers 28.5 to 37.6 ps after the mean at SS, past the 33 ps that
sign-off allows at the ports. Banks 2 and 7 found no earlier net and led by
61 and 23 ps on placement estimates.

``a2`` moved the lane registers instead: their clock gate takes buffers in
front of its clock input until the lanes arrive 75 ps later at SS on
placement estimates (four BUFx4, 88.5 ps), and the macros keep the base's
feeds for a lead of 175 ps. The lanes feed the receive FFT, which had
199.2 ps of setup on ``a1``'s tree. Every bank met the gather, but the tree
was 17.4 ps earlier than release 1.4's at SS and 11.3 ps at FF.

``a3`` put one BUFx4 in front of the root buffer (19.9 ps at SS), which
brought the mean within 3 ps of release 1.4's. Sign-off's crossing check on
it (``so-p1``) found the status copy of the new losses bit,
``u_cfg_cdc.snapshot_new_losses`` into ``u_ring_node.new_losses``, with no
listed scheme: the release's exception on the status copy ends at
``u_ring_node.status_*``. Release 1.5 bounded it under the spare flops'
names. ``a4`` bounds it in release 1.6's func mode
(``flow/constraints/func_eco3.sdc``, one ring period, no hold check) and lists
it with the snapshot's qualified crossing. Its synthesis reads that mode, so
the layout was built again from synthesis.

``so-p2`` ran sign-off's timing and crossing checks on ``a4``: crossings,
slack (45 items), corners, parasitics and electrical passed. A review of the
plan then found that the hold leaves the cube skid nothing to hold: a first
beat reaches the ingest only with a half free, so the skid was never
written. ``a5`` is built from the patch without it (94,292 cells against
97,738, 528 fewer registers), again from synthesis. Its worst gather is
9.4 ps from bank 3 at SS, where ``a4`` had 40.2 ps from bank 1: the lanes
and the macros moved with the new placement, and the flow repairs the
gather as one path among the others. The project's insertion check puts
its mean arrival 7.4 ps (SS) and 4.9 ps (FF) after release 1.3's at every
register and 6.7 ps and 2.8 ps at the port registers, within the 10 ps of
the chip (``make eco3-insertion``), and its own proof of the final netlist
is equivalent (``make eco3-equiv``, 52 s). The same check with release
1.1's layout (``eco1-1``, rebuilt to its digest) in release 1.6's place
failed on all four means, as it must (``make eco3-insertion-bad``).

Sign-off
--------

``so-f1``, the first signing run (``make signoff
SIGNOFF_CONFIGS=ddm_demux_eco3 SIGNOFF_ARGS=--record`` in a clean clone of
e1794a0), rebuilt ``eco3-a5`` to the same final DEF digest
(6790321378f554a3cf71c30a67cbbc41) and failed its design check: the
bench had 13 runs, where sign-off allows twelve. It was stopped after lock,
size, structure and frozen had passed. The first-beat stages now run inside
the ``tiles`` run, after a core reset and on their own cases, and the
separate run is gone. ``tiles`` then takes about 1.3 s in sign-off's
Verilator build and the twelve runs 16.2 s together.

``so-f2``, the signing run of release 1.6 (the same command in a clean clone
of 2c7e909), rebuilt ``eco3-a5`` to the same digest and gave SIGNOFF PASS
ddm_demux_eco3 with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable; record wrote its 16 first figures), and every own
check passed. From its report:

==============================  ==================  =====================
figure                          release 1.6         limit
==============================  ==================  =====================
setup, func, SS                 +7.5 ps             >= 0
setup, func, FF                 +109.5 ps           >= 0
hold, func and shift, FF        +8.9 ps             >= 0
hold, SS                        +27.1 ps            >= 0
shift setup, SS                 +1,657.8 ps         >= 0
port-register skew, func, SS    21.8 ps             <= 33.3 ps
clock-pin slew, TT              37.8 ps             <= 60 ps
slew, SS                        279.8 ps            <= 320 ps
static drop                     2.11% VDD, 2.06%    <= 3%
                                VSS (estimate)
power at the workload           193.4 mW            (estimate)
synthesized cells               94,276
coverage, lines and branches    99.6%, 99.2%        90%
mutants                         30 of 30, control   85%, 70%
                                20 of 20
DRC deck                        0 on 190 of 946     0
                                windows
==============================  ==================  =====================

Its run took 216 minutes, with the layouts built one after the other and
CI running beside it for 75 of them. No run with the release bars was made
in the time left.

CI
--

``ci-f1`` ran ``.ci/run`` in a fresh clone of 2c7e909 with an empty HOME
and ``CI=true``: 53 passed, 0 failed in 75 minutes, with release 1.6's
function checks (lock, design, bench, mutants, coverage) in 997 s, its flow
beside the grade's and the compact ones (889 s), and its gate, early run,
floorplan, spare and four-state checks and proof in the last wave (556 s).
The signing run ran on the same machine throughout, and used memory reached
43.6 GB for the two together (sampled every 3 s).
