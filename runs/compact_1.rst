Compact derivative: layout in a 423.36 x 211.68 um die
======================================================

Release 1.3 is the function of release 1.1 laid out afresh at 1.5 GHz in a
2:1 die of at most 90,000 um2 (``make compact``, build folder
``build/compact``). Synthesis reads the patched copy of release 1.1 with the
release's constraints and gives the same netlist as the patched copy's own
synthesis (``build/eco1/synth``), byte for byte. The layout runs the
release's stage scripts through ``flow/compact/stage.tcl``, which reads the
derivative's settings after the release's. The settings change the die to
784 rows of 7,840 sites and the centre column to 95 um, and the release's
floorplan script derives the rest from them: the banks, the bands, the pins
and the grid.

Two attempts decided the layout. ``compact-a1`` is the release's flow on the
derivative's settings. It was judged at placement, at the first global
route and after routing, on the flow's own timer, and then by sign-off's
timing, frozen, electrical, clocks and ir checks (``so-c0``).
``compact-a2`` held the ring node to the top of the centre column, as the
plan draws it, and was judged after routing. The release takes
``compact-a1``.

Placement
---------

At placement, with ideal clocks, the worst setup slack was -34.1 ps and the
TNS -389 ps over 63 endpoints, in the output compensation's multipliers, the
engine's multiplier, the hypothesis select and the band energy units of
banks 4, 5 and 2. Release 1.0's first placement (``place-1``) was at
-18.5 ps on the same kinds of path. The cells fill 72% of the core
(62,752 um2 with the macros), and the SLVT share is 18.8%.

First global route
------------------

``make compact-first-route`` runs the router's first pass alone on the
placed layout (``flow/compact/first_route.tcl``, no rip-up passes) and
sums its congestion markers by floorplan region
(``scripts/congestion_regions.py``). The same script on release 1.0's
placed layout gives the reference. The router names no layer in its
markers, so the layers come from its own table and the regions from the
markers' places::

    compact-a1                                 release 1.0 (route-6 rebuilt)
    first routes: 8387 gcell edges short       first routes: 6277 gcell edges short
      of 15478 tracks                            of 11163 tracks
    after the first pass, by layer (edges):    after the first pass, by layer (edges):
      M2      131                                M2        3
      M4      144                                M4       90
      M6       24                                M6       17
      M7       11                                M7        7
      all     310                                all     117
    by region:                                 by region:
      south band           4 edges             south band           0 edges
      macro rows          16 edges             macro rows          96 edges
      middle channel     213 edges             middle channel       5 edges
      centre column        6 edges             centre column       15 edges
      north band           0 edges             north band           0 edges

The south band, which carries the 814 port registers and the write bus,
and the centre column stay nearly clear after the first pass. The
congestion of the derivative sits in the middle channel next to the centre
column, where the gather of banks 1 and 3 turns into the column on M2 and M4
(tightest area at x = 152 to 155 um, y = 109 to 112 um, 141% of what
detailed routing can fill). The release's sat over the macro rows beside
the column instead.

On the routed layout, ``make compact-layer-use`` sums the signal wire by
layer in the south band and over the south row east of the centre column
(``flow/compact/layer_use.tcl``; the share is wire length over the layer's
tracks in the region, power straps not counted)::

    south band, 423.4 x 14.6 um
      M4 horizontal    46170 um of wire on   304 tracks, 35.8%
      M6 horizontal    25764 um of wire on   228 tracks, 26.6%
    banks 6 and 7, outer half, 164.2 x 42.0 um
      M6 horizontal    30407 um of wire on   656 tracks, 28.2%
    banks 6 and 7, inner half, 164.2 x 42.0 um
      M6 horizontal    33940 um of wire on   656 tracks, 31.5%

No layer is more than 36% used in either region, well below the 56% and
58% that the plan expected of the result bus over banks 6 and 7 and of the
write bus in the band. The router was given no guide for either bus, and
which nets take which tracks was not traced.

In the routing stage, after the clock tree, the first pass overflowed on
8,936 edges, against 7,329 in the log of release 1.0's rebuilt ``route-6``
(the physical design note gave 7,126, from an earlier build), and five
passes of rip-up and reroute cleared it (296, 134, 57, 10, 2, then 0
edges). The release needed four. Detailed routing then ended with no
violation.

Clock tree and routing
----------------------

The tree builder ran with the release's settings. Each bank's SRAM clock
buffer was fed from the tree net nearest the target of 100 ps ahead of the
lane registers (``sram_clock_lead``), and the leads came out between 78.0
and 102.0 ps at the tree (bank 5 the smallest), against 1.4 to 110.2 ps in
release 1.0. On the placement estimate the tree left -47.8 ps of setup
(469 endpoints, 309 of them in the output compensation). Repair on the
global routes closed it, as in the release, and the stages on extracted
wires ended at:

==============  ======  ======  =====  ========  ===  ======  =======  =====
stage           worst   TNS     hold   overflow  DRC  area    cells    SLVT
==============  ======  ======  =====  ========  ===  ======  =======  =====
placed          -34.1   -389    9.9    0         n/a  62,752  112,639  18.8%
clock tree      -47.8   -6,528  4.1    n/a       n/a  63,562  120,301  17.4%
routed, ECO     18.8    0.0     8.4    0         0    64,165  126,562  20.6%
==============  ======  ======  =====  ========  ===  ======  =======  =====

Hold is at SS before the tree and at FF after it, in ps. The ECO stage on
the routed database found no setup or hold violation. It padded 27
endpoints that met hold too narrowly with 21 buffers and swapped no cell to
SLVT. The flow gate on the routed layout (``make compact-gate``) passed in
both modes: setup +20.3 ps at SS and hold +7.8 ps at FF in functional mode,
+1,474.3 ps and +11.2 ps in shift mode, no unrouted net and no router
violation.

Gather
------

``make compact-gather-report`` reads each bank's leads and the gather's
slack on the routed layout (SRAM and select leads against the lane
registers' mean arrival, setup into the lanes at SS, hold from the selects
at FF, in ps)::

    bank  SRAM lead  select lead  SRAM setup  select setup  select hold  select to energy
    0     101.4      -0.9         101.6       72.4          32.2         87.0
    1     110.8      16.7         123.3       82.1          32.2         74.7
    2     109.9      -0.2         64.7        49.1          28.4         76.7
    3     99.1       -4.4         98.3        74.1          22.9         77.4
    4     110.0      -3.9         80.9        37.3          36.3         95.4
    5     93.2       21.8         46.9        52.7          28.6         105.6
    6     113.9      11.2         85.5        52.3          26.9         73.5
    7     102.2      18.8         61.8        77.0          19.3         91.6

The leads are those of the SS session. The shorter gather leaves every bank
at least 46.9 ps of setup from its SRAMs (bank 5) and 37.3 ps from its
selects (bank 4), so no lead was set apart for a bank.

compact-a2: the ring node in the centre column
----------------------------------------------

In ``compact-a1`` the placer spread the ring node's 332 cells over x = 181
to 314 um and y = 104 to 209 um, around a mean in bank 4's channel and the
middle channel (294.5, 129.8 um), where release 1.1 has them in the north
band under the ring pins (229.0, 214.9 um). The plan puts the ring node at
the top of the centre column. ``compact-a2`` added an inclusive region for
its cells over the top 15 um of the centre column, between the macro halos,
written by a floorplan script that ran the release's script first. Other
cells could share the region.

============================  ===========  ===========
figure                        compact-a1   compact-a2
============================  ===========  ===========
placed, worst setup (ps)      -34.1        +6.3
first routes, placed (edges)  8,387        7,019
after the first pass (edges)  310          168
  of them, middle channel     213          75
first routes, routing stage   8,936        6,847
routed, worst setup (ps)      +18.8        +11.7
routed, worst hold, FF (ps)   +8.4         +7.9
SLVT share                    20.6%        23.7%
port registers, SS (ps)       +1.8 to      -18.4 to
                              +17.8        +21.9
SRAM lead at SS, least (ps)   93.2         53.4
============================  ===========  ===========

The region took the ring node out of the middle channel and halved its
congestion, and the placed timing improved by 40 ps. After the tree and
routing, though, ``compact-a2`` came out worse. Its tree put the core_clk
arrivals at the port registers 40.3 ps apart at SS, from the result outputs
(-18.4 ps against the registers' mean) to the cube inputs (+21.9 ps),
where sign-off allows 5% of the period (33.3 ps) about their mean, and
``compact-a1`` has 16.0 ps. Repair spent 3 points more of the SLVT share
for 7 ps less setup margin, and two banks' SRAM clocks (2 and 7) came out
only 53 and 61 ps ahead of the lanes. The cause of the wider spread at the
port registers was not traced. Both layouts routed with no overflow and no
router violation, and the first kept the better margins in every figure
that sign-off judges, so the release takes ``compact-a1`` and its ring node
stays where the placer put it. The region script is not kept in the flow.

Sign-off's checks
-----------------

``so-c0`` ran sign-off's frozen, goals, slack, clocks, electrical and ir
checks on this layout in the main build, beside other runs::

    PASS  frozen       2 of 2 items passed, 363 s
    PASS  electrical   13 of 13 items passed, 1198 s
    PASS  slack        45 of 45 items passed, 1203 s
    PASS  ir           2 of 2 items passed, 1929 s
    PASS  clocks       16 of 16 items passed, 2276 s
    ERROR goals        0 of 4 items passed, 0 s

Setup at SS in functional mode was +23.6 ps and hold at FF +7.8 ps. The
frozen check found release 1.1's ports and pin order unchanged on the new
die. The static drop was 2.49% on VDD (17.5 mV) and 2.47% on VSS, both at
a clock leaf buffer in the middle channel (294.2, 99.6 um), an estimate
since the SRAM power rests on its typical view. The port-register skew was
23.4 ps and the clock-pin slew 39.1 ps. The goals failed only because
their figures come from checks that this partial run left out (bench and
placement). The whole sign-off of the derivative is in the record
*sign-off 5: release 1.3 and the grade's DRC windows*.

Unchecked
---------

* ``compact-a2`` was judged by the flow's timer and its own reports, not by
  sign-off. Its port-register spread is read from the flow's extraction.
* The select lead per bank and a guide for the result bus were not tried,
  since ``compact-a1`` met every figure without them.
* The congestion by region counts markers by their centres. The router's
  markers name no layer, so the split by layer and the split by region are
  two separate counts.
