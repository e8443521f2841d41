Spare-cell base: layout with spare clusters
===========================================

Release 1.4 is the function of release 1.3 laid out again in release 1.3's
die with 135 clusters of spare cells (``make spares``, build folder
``build/spares``). The flow starts from release 1.3's global placement,
since the netlist, die, macros and pins are release 1.3's. The spare step
(``flow/spares/spares.tcl``) places the clusters as fixed cells, and the
release's stitch, detailed placement, routing, ECO and fill stages follow,
with a tree stage of the base's own (``flow/spares/cts.tcl``).

Eight attempts decided the layout. All have the same clusters and the same
placement. They differ in how the spare flops and the port registers meet
the clock tree, which decides whether the base keeps release 1.3's clock
arrivals (review finding S1) and whether the clock pins keep sign-off's
slew limit, and the last one gives setup more margin. ``spares-a8`` is the
layout of release 1.4.

Clusters and placement
----------------------

The spare step found the strips from the placed macros and placed 135
clusters: 21 along each band, 8 along each half of the middle channel, 4 in
each bank channel and a grid of 5 by 9 over the centre column. That is
2,177 cells and 295.5 um2, 17 clusters with a ``ring_clk`` flop::

    spares: north band, 21 clusters
    spares: middle channel, 16 clusters
    spares: bank 0 channel, 4 clusters
    ...
    spares: 135 clusters, 2177 cells, 17 ring_clk flops, 295.5 um2

Repair kept every tie cell, which the dont_touch flag holds. Its log
reports 270 tie outputs, such as ``spare_c000_tiehi_0/H``, left as they
were (``tools/logs/spares_1.txt``). The stitch put the 287 spare flops
into the chains of their clocks, 560 flops on chain 0 and 1,290 or 1,291
on the others.

At placement, with ideal clocks, the worst setup slack was -32.3 ps
against release 1.3's -34.1 ps, but the TNS was -2,428 ps over 260
endpoints against -389 ps over 63, 155 of them in the output compensation,
which shares the centre column with 45 clusters. Repair after the tree
and after routing cleared them. The first global route of the placed layout
(``make spares-first-route``) found 9,593 edges short of tracks against
8,387, and 429 after its first pass against 310: 247 in the middle channel
(213), 74 over the macro rows (16), most of them at the top of bank 3's B
macro below the middle channel, 12 in the centre column (6). The routing
stage's first pass overflowed on 10,973 edges (release 1.3: 8,936), and
five passes and the incremental pass cleared it. The detailed router ended
with no violation.

Clock arrivals
--------------

``make spares-insertion`` compares the mean ``core_clk`` arrival at every
register and at the 815 port registers with release 1.3's, late at SS and
early at FF on the routed layouts, and fails beyond 10 ps. The spread is
that of the port registers.

==========  ================================  ====================  ===============  =========
attempt     tree                              every register        port registers   spread SS
            (SS / FF, ps against 1.3)
==========  ================================  ====================  ===============  =========
spares-a1   spare flops among the sinks       -9.9 / -8.1           -32.4 / -21.3    35.7 ps
spares-a2   spare flops hung on the nearest   -2.8 / -1.4           -13.3 / -6.7     9.9 ps
            register's leaf after it
spares-a3   as a2, a buffer after each port   +2.0 / +1.3           +24.2 / +10.5    28.8 ps
            leaf, spares also on gate nets
spares-a4   as a2, a buffer in front of the   -1.7 / -0.8           +7.6 / +5.2      7.9 ps
            port registers' clock drivers
spares-a5   as a4, a buffer in each cluster   +7.8 / +4.8           +14.2 / +9.4     17.4 ps
            fed from any net of the tree
spares-a6   as a5, fed from leaf nets         stopped               stopped
spares-a7   as a6, a second buffer beside a   -2.4 / -1.4           +5.8 / +3.6      7.1 ps
            leaf pin farther than 10 um
spares-a8   as a7, ECO margin 6 ps            -2.4 / -1.4           +5.8 / +3.6      7.1 ps
==========  ================================  ====================  ===============  =========

In ``spares-a1`` the tree builder took the 270 ``core_clk`` spare flops as
sinks and drew another trunk. The port registers came 32.4 ps earlier than
in release 1.3 at SS, and their spread (35.7 ps) passed the 33.3 ps that
sign-off allows at the port registers. The spare flops themselves land
near the mean. It is the redrawn trunk that moves the arrivals, as the
record *Clock tree depth of release 1.3* found on release 1.3's own
placement.

In ``spares-a2`` the spare flops come off their clocks while the tree is
built, so that it has release 1.3's sinks, and each is then hung on the
nearest ungated leaf net of a register of its clock. The mean came within
3 ps, but the port registers stayed 13.3 ps early at SS. Release 1.3
clocks them 14 ps after its mean because its result pin registers spread
wide behind their gate, and the base's placement gave that gate a
shallower branch.

``spares-a3`` put a BUFx4 after each of the 43 leaf nets of the port
registers, with the leaf's whole load, which added 37 ps, and it let the
spare flops join nets that feed clock gates, where some landed at 145 ps.
``spares-a4`` puts the BUFx4 in front of the 43 cells that drive those leaf
nets instead, leaf buffers and clock gates, where it drives one input and
adds about 21 ps. Its arrivals passed, and sign-off's structure, frozen,
placement, grid, electrical, slack, power and ir checks passed on it
(``so-s0``), but its clock check failed::

    FAIL  clocks       14 of 16 items passed, 2243 s
            fail slew/func/TT: 78.574 ps (at most 60), spare_c025_flop_1/CLK; 86 of 25083 pins over

A spare flop far from any ungated register had been hung on a leaf up to
69.1 um away, and the long wire slowed that leaf's own registers too
(``u_bank_1.addr_a[5]`` at 70 ps by the flow's extraction).
``spares-a5`` gave each cluster's spare flops of one clock a BUFx4 of
their own, fed from the nearest pin of any net of the tree. Those feeds
loaded the trunk, and every register moved 7.8 ps later and the port
registers 14.2 ps. ``spares-a6``, fed from leaf nets only, was stopped,
since it left the long wires on the leaves. ``spares-a7`` feeds each
cluster's buffer from the nearest pin of an ungated leaf net, through a
second BUFx4 beside that pin where it lies more than 10 um away, so a leaf
takes one more input and no long wire. The largest clock pin slew at TT is
34.0 ps by the flow's extraction, against 73.6 ps on ``spares-a4``, and no
clock pin is over 60 ps.

``so-s0`` gave ``spares-a4`` a worst setup slack of +0.1 ps at SS
(``setup_slack_ns=0.000108``), 2.6 ps below the flow's own extraction
(+2.7 ps). ``spares-a8`` therefore runs the ECO stage on the routed
database with a margin of 6 ps instead of release 1.3's 2 ps. It repaired
the paths under 6 ps, two of them by SLVT swaps, and left +6.5 ps by the
flow's timer. The tree is untouched, so the arrivals are those of
``spares-a7``.

Results
-------

============================  ==========  ==========  ==========
figure                        spares-a8   spares-a1   release 1.3
============================  ==========  ==========  ==========
worst setup, flow timer (ps)  +6.5        +5.4        +18.8
worst hold at FF (ps)         3.2         8.4         8.4
cells                         128,285     130,596     126,562
area with macros (um2)        64,444      64,610      64,165
SLVT share                    22.7%       19.6%       20.6%
routing stage, first pass     10,293      8,524       8,936
router violations             0           0           0
============================  ==========  ==========  ==========

The worst hold of ``spares-a8`` by the flow's timer is a scan path into a
cube input register, whose clock the extra port stage makes 21 ps later.

In ``spares-a8`` the farthest cluster lies 69.0 um from a pin of an
ungated ``core_clk`` leaf net, in a place whose registers are all behind
clock gates, and 63.2 um for ``ring_clk``; the second buffer carries that
wire.

Checks seen to fail
-------------------

* ``make spares-insertion-bad`` holds release 1.1's layout to release
  1.3's arrivals and fails at SS and FF on every register and on the port
  registers (``insertion: FAIL, SS every register, SS port registers, FF
  every register, FF port registers``).
* ``make spares-check-bad`` runs the spare check on release 1.3's layout,
  which fails on the spares themselves and on the reach in every strip.
  The check also failed, item by item, on ten damaged copies of
  ``spares-a4``'s final DEF (an input moved to another cluster's tie, a TIEHI
  removed, every input of a cluster on its TIELO, the clusters of bank
  0's channel and of the west middle channel removed, a spare flop clocked
  behind a gate, its scan enable on a tie, its scan input open, a spare
  swapped to SLVT, an output wired to another spare, an extra ring flop
  in the south band).
* The own drop estimate failed on release 1.3's layout with the feed
  points of one bump column (772 mV) and with the SRAM power doubled
  (4.24% on VDD).

Not done
--------

* The clusters' places were not tuned for congestion. The first global
  route of the placed layout is 38% fuller after its first pass than
  release 1.3's, and the routing stage cleared it.
* ``spares-a2``, ``spares-a3`` and ``spares-a5`` were judged on the flow's
  timer and the insertion check alone, and ``spares-a4`` by sign-off's
  checks other than routing, which ``so-s0`` had not finished when it was
  stopped. The clock pin slews of ``spares-a4`` and ``spares-a7`` were read
  with a session of the timer at TT that is not kept.
