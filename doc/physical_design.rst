Mayhaw-DDM physical design
==========================

``ddm_demux`` is hardened as one flat level on ASAP7, in a die of 461.16 x
230.58 um. The sixteen ``fakeram7_256x256`` macros stand in two rows of four
banks, split by a 100 um centre column that holds the band rotation and the
lane registers. The three wide interfaces enter on the south edge and the
ring, clocks and scan pins on the north edge. The function and the reasons
for this arrangement are in the *Mayhaw-DDM specification*.

This note derives the sizes and margins from the flow's settings
(``flow/settings.tcl``) and scripts (``flow/scripts``), and measured figures
name their run (``runs/``). The layout figures below were read on
``route-5``, with the flow's own extraction. The signed-off layout is
``route-6``, which differs from it only in the order of the scan chains
(the stitching was corrected), and whose figures from the whole sign-off
run ``so-full3`` are in the README and in ``runs/``. The 1.6 GHz grade has
a section of its own with the figures of its runs. Every figure that rests
on the SRAM timing or power is an estimate, because the macro has a typical
view only.

Outline
-------

The die is a 2:1 rectangle at 56% starting utilization of the synthesized
cells and macros. It was fixed at RTL freeze and now stands in ``die_size``.
With ``die_size`` empty, ``floorplan.tcl`` derives the outline itself:

* The height is sqrt((cells + macros) / ``start_utilization`` /
  ``aspect_ratio``), rounded to an even number of rows.
* The width is ``aspect_ratio`` times the height, rounded to whole sites.

The synthesized netlist of ``route-5`` gives the frozen outline
again:

==============================  ==========================================
item                            value
==============================  ==========================================
standard cells, synthesized     14,886 um2
macros, 16 x 33.25 x 84 um      44,688 um2
(cells + macros) / 0.56         106,382 um2
height                          230.63, rounded to 230.58 um (854 rows)
width                           461.16 um (8,540 sites of 0.054 um)
die area                        106,334 um2
starting utilization            0.560
==============================  ==========================================

Rows are 0.27 um high. The core lies 1.08 um (20 sites) inside the die on
the east and west and 2.16 um (8 rows) on the north and south, which gives
459.00 x 226.26 um (103,853 um2) with 838 rows of 8,500 sites. After scan, the
clock trees and repair, the cells and macros fill 61.9% of the core in the
routed layout.

Macros
------

Banks 0, 1, 4 and 5 form the north row and banks 2, 3, 6 and 7 the south row,
two banks on each side of the centre column. Each bank is an A macro and a B
macro with a 14 um channel (``bank_channel``) between them, which holds the
read combine between facing pins, the energy unit and the local address and
write-enable drivers. ``floorplan.tcl`` places them as follows:

* A bank is 2 x 33.25 + 14 = 80.5 um wide, with B 47.25 um (875 sites) east
  of A.
* The centre column is the smaller of ``centre_column`` (100 um) and the core
  width less four banks and four sites (136.8 um). Bank 1 ends at its west
  edge and bank 4 starts at its east edge, both rounded outward to sites.
* Banks 0 and 2 start at the core's west edge, and banks 5 and 7 end one site
  short of its east edge.
* The south band is the whole number of rows in half of what the two rows and
  the 14 um middle channel leave of the height, 89 rows (24.03 um). The north
  row starts on the first row boundary 84 + 14 um above the south row.

================  =========  =========  =========  =========
macro west edge   bank 0, 2  bank 1, 3  bank 4, 6  bank 5, 7
================  =========  =========  =========  =========
A (um)            1.080      100.062    280.584    379.512
B (um)            48.330     147.312    327.834    426.762
================  =========  =========  =========  =========

The rows land at y = 24.072 um (south) and 122.064 um (north), which leaves a
middle channel of 13.99 um. The centre column is 100.02 um wide, and the gaps
between the two banks of one side are 18.48 um (west) and 18.43 um (east).

The macro has its pins on the M4 west edge. Each A macro is mirrored so that
its pins face east into the bank channel, and each B macro keeps its pins to
the west. The south row is also flipped about the horizontal axis, so the
read-data pins of both rows lie next to the middle channel. The north row
places A as MY and B as R0, the south row A as R180 and B as MX.

The read pins lie within ``gather_reach`` (37 um) of the middle channel, so
the gather runs in one band from y = 71.07 to 159.06 um, 88 um high. The
write-data pins lie in the outer half of each row.

Every macro has a halo of 1.08 um (``macro_halo``) for cells, taps and the
grid. A gap east or north of a macro, against another macro or the core edge,
that is narrower than ``tap_pair_gap`` (5 um) is blocked, because a cell
there would have no tap within reach. The floorplan has two, the 0.068 um
strips between the B macros of banks 5 and 7 and the east edge of the core.
Taps stand every 25 um (``tap_distance``), 2,799 of them. The 9,356 row ends
take the same tap cell and give the short rows of the bank channels a tap at
each end.

Pins
----

Every signal pin is on M5, 0.024 x 0.6 um, on the M5 track grid (0.048 um
pitch, 0.012 um offset). The script asks for 4 um from the die corners and
then moves each pin to its nearest track, so the outermost pin centres lie
within 0.024 um of that (``cube_tdata[0]`` at x = 3.996 um).

The south edge carries 814 pins, west to east, in the order of the cube
fabric's ports, each bus with bit 0 to the west:

=========================================  =====  ==================  =========
group                                      pins   x (um)              step (um)
=========================================  =====  ==================  =========
cube, then candidates (data, control)      299    4.00 to 227.58      0.750
results (control, then data)               515    229.58 to 457.16    0.443
=========================================  =====  ==================  =========

The control bits of the cube and the candidates follow their data, and those
of the results lead theirs. The cube control pins lie near x = 202 um, the
candidate control pins at 227 um and the result control pins at 230 um, all
within the span of the centre column (180.6 to 280.6 um).

On the north edge ``core_clk`` sits on the track nearest the middle of the
die (x = 230.604 um, the middle being 230.58 um),
with ``core_rst_n`` 0.5 um west of it and ``scan_en`` and ``scan_mode`` east
of it. The register ring, ``ring_clk``, ``ring_rst_n`` and chain 0's scan
pins form one group of 70 pins, 0.5 um apart, from x = 183.58 to 218.08 um.
Each core chain's ``scan_in`` and ``scan_out`` sit 0.5 um apart over the
middle of its strip, the die divided into 19 strips of 24.27 um. Pins that
would fall within 1 um of the ring group or 3 um of the centre are moved clear
of them, and the north pins keep at least four tracks (0.192 um) apart.

Power grid
----------

The grid is generated with the floorplan. Sizes are in um, and VDD to VSS is
measured centre to centre.

============  ==========  ===========  ==========  ============================
layer         width       VDD to VSS   pitch       where
============  ==========  ===========  ==========  ============================
M1, M2        0.018       0.27         0.54        rails along the cell rows
M5            0.12        0.192        5.4         whole core, over the macros
M6            0.288       2.8          7.2         outside the gather band
M6            0.16        2.8          21.6        inside the gather band
M8            1.6         2.8          21.6        whole core
M9            1.6         2.8          43.2        whole core, 11 pairs
============  ==========  ===========  ==========  ============================

The macros block M1 to M4, and their supply pins are on M4. The M5 straps run
over and between the macros, and the grid joins them to those pins.

M6 is the only horizontal layer above the macros that signals can use, and
the gather takes most of its tracks in the band (88 um, 1,375 tracks at
0.064 um). Inside the band the M6 pairs therefore use the narrowest strap
that takes an M5 via (0.16 um) at three times the dense pitch. Four sparse
pairs lie in the band, 1.3 um of metal in all, where the dense pitch would
put twelve pairs with 6.9 um. They keep the M5 leg from a macro's supply pin
to the nearest M6 strap of its rail within half the sparse pitch, 10.8 um.
Without M6 in the band they would run up to the 37 um of the gather reach,
which alone takes about 16 mV (*Design review*, R11).

M8 pairs run at 21.6 um, three times the dense M6 pitch, with the same
2.8 um pair distance and on the same phase. Each M8 pair therefore lies over
an M6 pair (every third dense pair and every sparse pair). Both layers are
horizontal. A via array along their overlap would leave one M7 landing as
long as the strap, where M7 may be 0.64 um wide at most (rule M7.W.2, 22
markers in ``so-full1``). The M6 to M8 connection is therefore split into
single V6 and V7 stacks, one every 0.32 um (five M7 tracks), each with a
separate M7 landing. The wide V6 cut of the power rule is kept out, since its
landing is too short for M7 and its cuts stand too close (``route-3``). M8
joins M9 at a cut pitch of 0.114 um, and the pins of the grid are the M9
straps.

Bump array
~~~~~~~~~~

The grid is fed from a bump array above the block, which sign-off takes as
its power sources (``signoff/bumps.toml``, generated by
``scripts/bump_sources.py``):

* Each rail has a bump every 43.2 um in both directions, the M9 pitch, with
  a VDD and a VSS bump side by side over each M9 pair.
* The 11 columns lie on the M9 straps at x = 5.88 + 43.2k um (VDD) and
  3.08 + 43.2k um (VSS), and the 5 rows start at y = 28.8 um, 55 bumps a
  rail.
* A bump's 16 um pad joins its strap along 16 um and is given as a feed point
  every 2 um of that length, nine points a bump and 495 a rail.

Drop budget
~~~~~~~~~~~

Static drop may reach 3% of the 0.7 V supply, 21 mV on each rail, with each
SRAM counted at the power of its view plus the 6 mW of ``macro_mw``.
We divided it on the previous routed layout (``route-1``) with the power that
sign-off found in ``so-full1`` (an estimate), 192 mW at the bench workload,
of which 164 mW is SRAM (96 mW of it from ``macro_mw``, about 10 mW a macro).

===========================================  ===========  ======  ======
feed                                         points/rail  VDD mV  VDD %
===========================================  ===========  ======  ======
ideal, along every M9 strap                  11 straps    15.2    2.17
square array, 16 um pads as whole contacts   55           18.3    2.61
square array, nine points a pad (chosen)     495          18.8    2.69
square array, three points a pad             165          20.7    2.96
checkerboard, 16 um pads                     28           22.4    3.20
checkerboard, single points                  28           35.3    5.05
===========================================  ===========  ======  ======

The ideal feed measures the grid below M9 (rails, M5 legs and the M6 and M8
mesh), 15.2 mV. The bump array adds 3.1 to 3.6 mV for the M9 straps and the
bumps, which leaves about 2.2 mV of the 21 mV with the array as sign-off gets
it. VSS comes to 15.1 mV (2.15%) with the chosen array. The worst point is
the same for every feed, a clock leaf buffer in the channel of bank 4 in the
north-east quarter (x 315 um, y 178 um), in a short cell row beside a macro.

The checkerboard put the bumps of each rail in alternate rows of the 43.2 um
columns, 61 um apart on the diagonal, and missed the limit. Three points
model a pad too coarsely, while nine come within 0.5 mV of the whole pad.

Sign-off judged the drop of ``route-6`` against this bump array in
``so-full3``: 13.2 mV (1.88%) on VDD and 1.79% on VSS. That is less than our
own estimate above, which modelled each feed point as a 0.1 um strip of the
strap, so we keep the estimate's margins as the design figures. Current
density in the grid is not judged.

Clock trees
-----------

``core_clk`` enters at the middle of the north edge and is built as one tree
over the whole die, of SLVT buffers (BUFx4, BUFx8, BUFx12f and BUFx16f) under
a BUFx16f root, with a skew bound of 30 ps (``cts_max_skew``). Before the tree
is built each clock gate takes the SLVT version of its cell, so that gated
and free branches scale alike from SS to FF (``cts-2``). Tree wire is
estimated as M5, since the trunks run on M5 and above.

The result pin registers are clocked through one clock gate that takes
``res_tready`` at its enable. Placement fixes that gate beside the pin at
(230.42, 2.70) um before the other cells are placed, and the tree builder
balances its branch with the other port registers. ``ring_clk`` drives the
ring node, the configuration registers and the ring half of the crossing.
Every flop of the ring node lies within 28 um of the north edge, near the
ring pins.

Tree figures of ``route-5`` (clock tree log, placement estimates, SS):

============================  ================  ================
figure                        ``core_clk``      ``ring_clk``
============================  ================  ================
sinks                         24,251            545
buffers (leaf buffers)        1,215 (1,042)     44 (38)
depth                         9 to 10           5
latency (ps)                  276.1 to 298.0    122.6 to 129.3
skew (ps)                     21.9              6.7
largest slew at a register    37.9 ps           23.2 ps
wire                          50,437 um         944 um
============================  ================  ================

The builder expects routing to add up to 22.1 ps to the ``core_clk`` skew.
The timer, over all registers with derates and both edges, puts the
``core_clk`` registers 66.6 ps apart. The clock gates are reached 159.7 ps
(``core_clk``) and 74.5 ps (``ring_clk``) ahead of the last register, which
reports count as skew.

The port budgets count from the mean clock arrival of the registers, and a
port register clocked late or early moves the budget of its port. We allow 5%
of the period, 33 ps (0.05 x 666.7 ps), between any port register and that
mean, and the 30 ps bound of the tree builder sits within it. Sign-off
measured 20.5 ps in ``so-full3`` (19.9 ps in ``so-full1``).

The constraints set no slew limit on clock paths (no
``set_max_transition -clock_path`` in ``flow/constraints``), and no clock slew
measurement of our own is needed. Sign-off's electrical check judges the slew
of each pin against its Liberty limit, and sign-off also bounds the slew at
the register clock pins (60 ps at TT, 29.3 ps in ``so-full3``).

SRAM clock pins
~~~~~~~~~~~~~~~

The macros' clock pins are taken off ``core_clk`` before the tree is built
and hung on the register tree afterwards (``flow/scripts/cts.tcl``):

* The target is the mean arrival of the lane registers less
  ``sram_clock_lead`` (100 ps).
* Each bank gets a ``sram_clock_buffer`` (BUFx12f, SLVT) beside its two clock
  pins. It starts on the nearest ungated net of the ``core_clk`` tree, which
  measures the delay of the buffer and the pins.
* The tree nets within ``sram_feed_reach`` (150 um) are ranked by their
  arrival, that delay and 0.3 ps a micron of wire. The best
  ``sram_feed_trials`` (6) are tried and measured, and the closest to the
  target is kept.

The lane registers' mean arrival is 298.6 ps, and the stage reports each
bank (placement estimates, SS):

====  ==========  =========  ====  ==========  =========
bank  clock (ps)  lead (ps)  bank  clock (ps)  lead (ps)
====  ==========  =========  ====  ==========  =========
0     246.4       52.2       4     206.1       92.5
1     222.9       75.7       5     256.5       42.1
2     220.2       78.4       6     198.7       99.9
3     202.2       96.4       7     223.0       75.7
====  ==========  =========  ====  ==========  =========

No bank reaches the full 100 ps. Each keeps the best of its six trials, and
banks 3, 4 and 6 come within 8 ps of the target while bank 5, at the
north-east corner, leads by 42.1 ps. On extracted wires (flow report of the
routed layout) the macros lead the lane registers' mean by 57.8 to 104.8 ps
at SS and by 22.2 to 53.8 ps at FF.

Gather path
-----------

Read 2 runs from the SRAM clock through the read combine, across the die and
through the 8:1 rotation into the lane registers in one cycle. Its budget, as
the design review restated it (*Design review*, R12), takes both clocks as
arriving together. Beside it stands the worst gather path of the current
layout, from the B macro of bank 0 (extracted wires, SS, 5% OCV, in ps,
rounded):

=============================================  ======  ========
item                                           budget  measured
=============================================  ======  ========
period less setup uncertainty                  646.7   646.7
SRAM clock to output, 10% derate (estimate)    -240    -239.8
read combine (AO22 planned, AO32 placed)       -45     -36.8
wire from the bank, buffered                   -110    -225.0
8:1 AND-OR rotation                            -70     -105.2
lane register setup (SDFH)                     -25     -20.4
OCV on the data path (5%)                      -15     in delays
lane register clock less SRAM clock, OCV       -20     +21.7
credit for the common clock path               0       +9.6
slack                                          ~120    50.7
=============================================  ======  ========

The wire from the west end of the die and the rotation take more than
budgeted, and on ideal clocks the path had only 26 ps of slack in ``cts-2``.
The lead of the SRAM clock is what keeps it in hand. Bank 0 leads the lane
registers' mean by 70 ps, and with the late derate on the macro clock and the
early one on the lane register clock 21.7 ps of it remain on this path.

The select registers of the read combine are clocked with the other
registers and get no lead. Their path into the lane registers is now the
tightest of the gather, 38.1 ps (from bank 3). An early SRAM clock gives the
macro inputs more hold margin and less setup time. Their worst hold slack is
22.7 ps at FF and their worst setup slack 158.1 ps at SS.

Scan
----

Scan has 20 chains of at most 1,500 flops. Chain 0 takes the ``ring_clk``
flops and chains 1 to 19 the ``core_clk`` flops, so no chain changes clock.

* After the floorplan, ``scan_swap.tcl`` rebuilds each flop as the ``SDFH``
  flop of its drive and threshold and ties its scan enable to ``scan_en``.
  The four flops of the two reset synchronizers stay off the chains
  (``scan_skip``). In ``route-5`` and ``route-6`` 24,792 flops were swapped.
* After the first global placement, ``scan_stitch.tcl`` sorts the core flops
  west to east and cuts them into 19 strips of equal count. Each chain runs
  down the west half of its strip and back up the east half (or across, for a
  strip wider than it is tall), so both of its ends lie near its pins on the
  north edge. Chain 0 is stitched the same way over the ring flops. The
  chains hold 543 flops (chain 0) and 1,276 or 1,277 (chains 1 to 19).
* A flop that samples the other clock, such as a synchronizer's first stage,
  never ends a chain. The stitcher found 217 of them.
* The ASAP7 scan flop has only QN. Every stage inverts, and the shift test
  allows for it.

``scan_en`` reaches all scan flops and clock gates. Repair builds its buffer
tree with the scan ports freed from the case analysis that holds them
constant (maximum fanout 24), which kept all pins of that tree within the
320 ps slew limit in ``route-2``. Hold from the scan inputs and removal at the
reset synchronizers are repaired in shift mode on the routed design (see
Routing).

The scan shift check (``make scan-shift``) traces every chain in the final
netlist and shifts it in the simulator. All 20 chains of ``route-5`` and ``route-6`` pass
(``scan-1``).

Threshold voltages
------------------

LVT and RVT are used freely. SLVT may be at most 25% of the standard cells
(``slvt_share_max``), and the layout keeps a point in hand at 24%
(``slvt_share_layout``). After each repair in placement, in the clock tree
stage and on the global routes, the SLVT cells with the most setup slack go
back to their LVT twins until the share is met. Clock network cells keep
their threshold, because the tree was balanced with them. The two repairs on
extracted wires do not apply the budget, and the count on the final netlist
decides.

``scripts/vt_share.py`` counts the thresholds of the final netlist, without
taps and fill (``make slvt-share``). ``route-5`` has 23.8% SLVT of
124,699 cells, ``route-6`` 23.9% of 123,659.

Routing
-------

Signals are routed on M2 to M7 (``signal_layers``), the clock trees on M4 to
M7 (``clock_layers``). M8 and M9 carry power only. The gather and write buses
cross the macros on M5 to M7.

* Global routing, a repair on the global routes (design rules, setup at SS,
  hold at FF, SLVT budget) and detailed routing (``route.tcl``). In the current
  layout the first global route overflowed on 7,329 edges, four extra passes
  cleared it, and the detailed router ended with no violations.
* Shift-mode repair (``shift_repair.tcl``). The earlier stages repair under
  the functional constraints, where the scan inputs are held and the reset
  pins have no hold check. This stage reads the shift constraints, repairs
  hold and removal on extracted wires and routes the touched nets again.
* Functional repair (``route_repair.tcl``), hold at FF and then setup at SS
  on extracted wires, with the touched nets routed again.
* Fill (``finish.tcl``) with the fill cells of each threshold, so that the
  implant layers of a row stay continuous. Taps stay in place.

The two repairs after routing are scripted stages on the routed database,
which ``make`` rebuilds like any other stage. In ``route-5`` they
added 737 and 95 hold buffers, and each detailed route ended clean.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to the flow's
``handoff`` folder: the GDS, an abstract LEF, the netlist with and without
supply connections, the parasitics at SS and FF, a timing model for each of
SS, TT and FF, and the two mode constraints. Each timing model comes from a
session with only its corner loaded, from the functional constraints without
the input drivers.

* The abstract exposes ``VDD`` and ``VSS`` as pin shapes on the M9 straps,
  and its M9 obstruction is cleared 1.0 um around each of them, so that the
  top grid can reach them. The M5 obstruction is cleared 0.072 um around each
  signal pin (``ABSTRACT_CLEARANCE`` in ``flow/flow.mk``,
  ``scripts/abstract_lef.py``). The rest of each layer in use stays blocked.
* ASAP7 has one set of extraction rules, so the SS and FF parasitics hold the
  same wires.
* The timing models are written without the block's 5% OCV derate, so the
  chip applies its own. They keep the SRAM's 10% derate, which stands in for
  the corners that the SRAM's typical-only view lacks, and they leave out the
  exceptions that have ``-through`` or ``-to``, which makes them slightly
  pessimistic. The model's comment says whether any arc passes through an
  SRAM; none does, since every SRAM pin is behind a register.
* The hand-off constraints (``scripts/handoff_sdc.py``) stand alone: they
  restate each port budget as a plain number against the clock port, moved by
  the clock's arrival at the reference register at SS for the max delays and
  at FF for the min delays (the integration notes, Hand-off constraints).
* ``make handoff-readback`` reads each view in a fresh session: the abstract
  with a check that every pin shape is reachable from outside its
  obstructions, and each hand-off SDC with the hand-off netlist and SPEF,
  which fails on any warning or error while the SDC is read (an object that
  matches nothing is such a warning) and prints the worst slacks and the
  unconstrained endpoints. ``make
  handoff-readback-bad`` gives it the raw abstract and an SDC with a
  misspelt port, and both must fail.

ECO flow
--------

An ECO release changes the routed release 1.0 database by a script and
never runs the flow again, so every start cell, wire and scan chain that the
change does not need stays as it was. ``make eco1`` builds ECO 1 (release
1.1) on top of the release 1.0 build (``eco/eco1.mk``).

* The patches in ``eco/eco1`` go onto a copy of the frozen sources in
  ``build/eco1/src`` (``scripts/eco_source.py``), which must take them
  exactly, without fuzz or offset. The copy is synthesized alone, and the
  ECO's final netlist is proved against that copy's RTL. The layout does not
  use that synthesis.
* ``flow/scripts/eco1.tcl`` reads the release's final database and finds
  the counter registers, their D pins and QN nets, and the core reset by
  name. New cells take names that start with ``u_eco1_``, and their output
  nets the same names without ``u_``.
* Each new cell starts at the mean of its input drivers and its loads. The
  fillers within 3 um of those places come out, every start cell is locked,
  and the legalizer moves only the new cells into the freed sites. The
  fillers that no new cell covers go back under their own names and places,
  and new fillers (``ECO1_FILLER_*``) close what is left of the gaps.
* The router's incremental mode follows the edits. The wires of every start
  net whose pins changed are taken out, and the router lays them and the new
  nets again. Every other wire stays as it was.
* The GDS comes from the same merge as the release's. The hand-off views,
  the flow gate and the own checks run on the ECO's database with the
  release's rules (``eco1-handoff``, ``eco1-gate``, ``eco1-own-checks``).
* Sign-off judges the ECO with its own configuration
  (``signoff/ddm_demux_eco1.toml``). It takes the same limits, and its
  ``[frozen]`` table holds ports, pins, pin order, outline, clock tree and
  placement to the release 1.0 layout, with goals that bound the cells added
  and the nets routed again. The record *ECO 1: saturating loss counters*
  gives the change and its figures.

Speed grade 1.6 GHz
-------------------

Release 1.2 runs ``core_clk`` at 1.6 GHz (625 ps). It has the function of
release 1.1, from the same patched copy of the sources, and is synthesized
and laid out afresh. Its ports, pin positions, pin order and outline are
those of release 1.1, so that it drops into the same place in the chip.
``make g1600`` builds it in ``build/g1600``, apart from the two releases, and
sign-off judges it as ``ddm_demux_1600`` (``signoff/ddm_demux_1600.toml``).
The layout of release 1.2 is ``g1600-a3``, and the record *Speed grade
1600: layout at 625 ps* gives the reports of its attempts.

Flow
~~~~

* The patched copy's design description is written again with ``core_clk``
  at 0.625 ns (``scripts/grade_design.py``). Synthesis maps it for 625 ps
  under ``flow/constraints/func_1600.sdc``, which differs from the release's
  functional constraints only in the period and in the bounds of one period.
* The release's stage scripts and settings run on that netlist unchanged,
  from the floorplan to the functional repair on extracted wires. The
  floorplan script derives the macro places from the outline alone and
  writes the same pins, so the macros, pins and grid stand where they do in
  release 1.1. Cells, scan chains and the clock tree are placed afresh.
* The ECO stage (``flow/g1600/route_eco.tcl``) repairs the last violations
  on the routed database, as described under Levers.
* The fill stage (``flow/g1600/finish.tcl``) repeats the release's on the
  ECO stage's database. The GDS comes from the release's merge.

The ECO stage reads ``flow/g1600/settings.tcl`` after the release's
settings. The grade's reports and flow gate use the release's scripts,
extraction and derates.

Levers
~~~~~~

The plan listed five levers, to be tried in this order until the layout
closed. The runs below are those of the grade.

#. **Synthesis for 625 ps** (``g1600-a1``). The release's stage scripts ran
   unchanged on the grade's synthesis. On ideal clocks the placed layout
   missed by 53.9 ps, with a TNS of -12.9 ns over the hypothesis engine,
   the output compensation (421 endpoints), the band energy (104), the
   hypothesis select, the empty pair and the spectrum buffer. After the
   tree the worst path was -12.9 ps at the flow's placement estimate. The
   routed layout ended at -0.012 ps on eight endpoints, seven in the output
   compensation and one band energy register (the TNS rounds to -0.0 ps),
   with +8.7 ps of hold at FF, no overflow at the end of global routing and
   no router DRC. The gather passed with the release's clocks, and no
   family missed by more than 0.012 ps after routing.
#. **Placement of the compensation and channel-buffer cluster.** Not tried,
   since the misses of ``g1600-a1`` after routing were a hundredth of a
   picosecond.
#. **Useful skew** (``g1600-a2``). The tree builder was offered 15 ps of
   useful skew at the clock tree stage. It kept the whole of its skew bound
   in reserve for routing and reported that a bound of about 48 ps would
   leave room for skew, so the tree came out the same as in ``g1600-a1``. A
   larger bound would let the port registers drift towards the 31 ps that
   sign-off allows them against the mean, so the lever was not taken
   further, and ``g1600-a2`` stopped after the tree.
#. **The gather clocks.** Not needed. With the release's SRAM clock feed the
   gather of ``g1600-a3`` keeps 18.9 ps or more from every SRAM and 23.0 ps
   or more from every select register (Gather at 625 ps), so neither the
   early trunk branch for the corner banks nor a lead for the select
   registers was built.
#. **The ECO stage on the routed database** (``g1600-a3``). The stage takes
   the database of the functional repair, which in ``g1600-a3`` is that of
   ``g1600-a1``, extracts its wires again, repairs setup with a margin of
   2 ps (``eco_setup_margin``) and hold with the release's routed margin,
   and routes the touched nets again in the router's incremental mode.
   Repair weighs area against slack, and at first it made no change at these
   few endpoints, so area is given less weight in this stage
   (``eco_area_per_period``, 20). Where
   repair still finds nothing, the LVT and RVT cells on each path under the
   margin, its capture flop included, are swapped to their SLVT twins. A
   twin has the same footprint and pins, so no wire moves. Clock cells keep
   their threshold, because the tree was balanced with them. In
   ``g1600-a3`` 18 cells were swapped, and the swaps moved no wire.

Figures of the flow's own timer and extraction, and of sign-off's slack
check:

=================================  ============  =========  =========================
run                                worst setup   hold at    SLVT share
                                   at SS (ps)    FF (ps)
=================================  ============  =========  =========================
``g1600-a1``, routed               -0.012        +8.7       23.8% (30,312 of 127,099)
``g1600-a3``, ECO stage            +2.1          +8.7       23.9% (30,330 of 127,114)
``so-a1``, sign-off, g1600-a1      +1.1          +8.2       n/a
=================================  ============  =========  =========================

``g1600-a3`` ends with a TNS of 0 and no router DRC, and its final DEF has
the MD5 digest ``6326e7b4785b589b8a53fdd96a24c35c``. ``so-a1`` ran
sign-off's slack and electrical checks alone on ``g1600-a1``. All 45 slack
items and all 13 electrical items passed, the worst setup being in
functional mode. The whole sign-off run ``so-r12`` gave ``g1600-a3`` +3.5 ps
of setup at SS and +8.2 ps of hold at FF, and passed every check that
applies.

Gather at 625 ps
~~~~~~~~~~~~~~~~

The release's gather budget (Gather path above) loses 41.7 ps of period and
nothing else, so about 80 ps of slack are left with both clocks arriving
together:

=============================================  =========  =======
item                                           666.7 ps   625 ps
=============================================  =========  =======
period less setup uncertainty                  646.7      605.0
SRAM clock to output, 10% derate (estimate)    -240       -240
read combine                                   -45        -45
wire from the bank, buffered                   -110       -110
8:1 AND-OR rotation                            -70        -70
lane register setup (SDFH)                     -25        -25
OCV on the data path (5%)                      -15        -15
OCV on the two clock branches                  -20        -20
slack                                          ~120       ~80
=============================================  =========  =======

The delays of the worst gather path of ``route-5`` (bank 0, B macro) add up
to 627.2 ps before the clocks, so at 625 ps that path would miss by 22 ps on
ideal clocks. The SRAM clock lead is what closes the gather at this period.

The grade keeps the release's SRAM clock feed (SRAM clock pins, above). Each
bank's macro clock buffer is fed from the tree net within ``sram_feed_reach``
whose measured arrival comes nearest the target of 100 ps ahead of the lane
registers. ``make g1600-gather-report`` measures every bank on the
extracted wires of ``g1600-a3``, one session a corner
(``flow/g1600/gather_report.tcl``). A lead is the lane registers' mean
arrival less the bank's mean, late at SS and early at FF. The lane
registers' mean arrival is 312.4 ps at SS and 181.3 ps at FF. The select
registers are ``read_a`` and ``read_b`` of each bank, whose outputs gate the
macros' read data in the read combine.

At SS, leads and the worst setup slack into the lane registers (ps):

====  =========  ===========  ==================  ====================
bank  SRAM lead  select lead  SRAM to lane setup  select to lane setup
====  =========  ===========  ==================  ====================
0     61.5       7.5          18.9                26.7
1     127.1      19.3         67.5                36.0
2     96.0       13.8         32.2                27.3
3     112.1      21.7         54.3                41.4
4     116.8      -2.7         67.8                38.3
5     46.0       2.9          23.8                43.0
6     120.9      1.3          62.4                46.2
7     82.1       -5.2         24.7                23.0
====  =========  ===========  ==================  ====================

At FF, leads and the worst hold slack from the select registers (ps):

====  =========  ===========  =================  ======================
bank  SRAM lead  select lead  select, any path   select to energy unit
====  =========  ===========  =================  ======================
0     30.4       1.4          25.6               77.3
1     69.8       8.2          30.0               73.5
2     51.8       5.0          44.4               96.5
3     58.9       10.8         24.6               87.4
4     61.3       -1.2         30.6               99.6
5     19.3       -4.1         75.7               121.3
6     66.2       -1.4         39.0               96.4
7     41.2       -8.0         64.6               141.8
====  =========  ===========  =================  ======================

Banks 0, 5 and 7, three of the four corner banks, get the smallest SRAM
leads, 61.5, 46.0 and 82.1 ps at SS, because no early tree net lies within
reach of their clock pins. Their SRAM paths still keep 18.9 to 24.7 ps. The
other banks lead by 96.0 to 127.1 ps.

The select registers have no lead of their own. They are clocked with the
other registers, and the tree puts them between 5.2 ps behind and 21.7 ps
ahead of the lane registers' mean at SS. Their worst path into the lane
registers keeps 23.0 ps (bank 7), and bank 3's selects, which missed by
3.6 ps when release 1.1's layout was timed at 625 ps (*Design review*, G1),
keep 41.4 ps on the grade's layout. Hold at FF from the selects into the
energy unit, whose shortest path from a select is one AO22 and one XOR,
keeps 73.5 ps or more, and hold from the selects to any endpoint 24.6 ps or
more.

Clock tree and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the release's clock tree stage with its settings, on the
grade's own placement. ``g1600-a1`` has 927 leaf buffers at a depth of 9 to
10, where release 1.1's layout ``eco1-1`` has 834 at a depth of 8 to 9. The
ECO stage swaps no clock cell, so ``g1600-a3`` has the same
tree. At 625 ps the port registers may sit 31 ps (5% of the period) from the
mean arrival, and the tree builder's bound (``cts_max_skew``, 30 ps) still
lies within it.

The chip's clock tree is balanced to the block's clock pin for release 1.1,
and the port budgets count from the mean arrival of the registers. The
grade's mean ``core_clk`` arrival, late at SS and early at FF, must
therefore stay within 10 ps of release 1.1's. ``make g1600-insertion``
measures both layouts in one extracted session per layout and corner
(``flow/scripts/clock_insertion.tcl``) over the 24,251 ``core_clk``
registers, and fails when a difference is over the limit. Release 1.1's
layout against ``g1600-a1``, in ps:

=====================  ===========  ============  ==========
figure                 ``eco1-1``   ``g1600-a1``  difference
=====================  ===========  ============  ==========
mean, SS late          283.1        290.8         +7.7
mean, FF early         160.3        164.8         +4.6
spread, SS late        47.2         44.8
spread, FF early       36.3         36.0
=====================  ===========  ============  ==========

The differences are taken before rounding, and the spread is the latest
register less the earliest. On ``g1600-a3`` itself, in the own checks of
``so-r12``, the check gave the same differences (290.9 ps at SS, 164.8 ps
at FF). ``make
g1600-insertion-bad`` gives the check release 1.1 with its clock buffers in
RVT instead of SLVT, a copy that differs in nothing else, and the check
fails on it at +137.6 ps, as it must.

Threshold voltages and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT share is the binding limit of the grade, not a lever. At 625 ps
every path has 41.7 ps less slack, so the recovery after each repair returns
fewer SLVT cells to LVT than at 1.5 GHz. ``g1600-a3`` has 23.9% SLVT (30,330
of 127,114 cells), about 1,450 cells under the 25% cap, against 23.9% of
123,659 in release 1.0's ``route-6``. The count on the grade's final netlist
(``make g1600-slvt-share``) was 23.9% in the own checks of ``so-r12``.

Sign-off counts each SRAM of the grade at the power of its view plus
6.4 mW, raised from 6 mW in proportion to the clock, and the bench's
workload runs at 625 ps. The plan scaled the release's figures with the
power to about 204 mW. The drop scales with it to about 2.0% by sign-off's
method (1.88% in ``so-full3``) and to 2.86% by our own estimate (2.69% at
192 mW, Drop budget), under the 3% limit with about 1 mV to spare in the
latter. These are the plan's estimates. Sign-off measured 204.3 mW and a
drop of 1.86% on VDD and 1.89% on VSS on ``g1600-a3`` in ``so-r12``, also
estimates, since they rest on the SRAM's typical view.

Compact derivative
------------------

Release 1.3 has the function of release 1.1, from the same patched copy of
the sources, synthesized and laid out afresh at 1.5 GHz in a 2:1 die of at
most 90,000 um2, for the cost-reduced version of the radar processor. It
keeps release 1.1's ports and their edges and order, and its pins take new
positions, to which the chip's cube fabric is pinned (the integration notes,
Compact derivative). ``make compact`` builds it in ``build/compact``, and
sign-off judges it as ``ddm_demux_compact``
(``signoff/ddm_demux_compact.toml``). Its layout is ``compact-a1``, and the
record *Compact derivative: layout in a 423.36 x 211.68 um die* gives the
reports of its attempts.

Flow
~~~~

* Synthesis reads the patched copy with the release's constraints. It gives
  the same netlist as the patched copy's synthesis for release 1.1.
* Every stage runs the release's stage script through
  ``flow/compact/stage.tcl``, which reads ``flow/compact/settings.tcl``
  each time the script reads the release's settings. The settings give the
  die and the centre column. The floorplan script derives the macros, the
  bands, the pins and the grid from them, as it does for the release.
* The ECO stage (``flow/compact/route_eco.tcl``) and the fill stage
  (``flow/compact/finish.tcl``) are the grade's, so that the last
  violations are repaired on the routed database. In ``compact-a1`` the ECO
  stage found none.

Outline
~~~~~~~

The starting utilization counts the patched copy's synthesized cells
(14,817 um2) and the macros (44,688 um2), 59,505 um2 in all. The rows are
0.27 um high and the sites 0.054 um wide, and the flow keeps an even number
of rows. An exact 2:1 die of 2n rows is 0.54n um high and 1.08n um wide, so
its area is 0.5832 n2 um2, and n = 392 is the largest under 90,000 um2.

==============================  ==========================================
item                            value
==============================  ==========================================
rows, sites                     784 rows of 7,840 sites
die                             423.36 x 211.68 um, 89,617 um2
starting utilization            0.664 (59,505 / 89,617)
core, after the release's       421.20 x 207.36 um (87,340 um2)
insets of 1.08 and 2.16 um
cells and macros on the core    73% in the routed layout
after scan, tree and repair     (64,165 um2 of ``compact-a1``)
==============================  ==========================================

Two larger outlines remain within the limits if a later layout needs room:
785 rows of 7,850 sites (423.90 x 211.95 um, 89,846 um2), which breaks the
even-row rule, and 786 rows of 7,853 sites (424.06 x 212.22 um,
89,994 um2, a ratio of 1.998), which the aspect window of 1.99 to 2.01
allows. Neither was needed.

Macros and bands
~~~~~~~~~~~~~~~~

The arrangement is the release's, compressed. The floorplan script places
the banks against the core's edges and the centre column, and the column
is 95 um wide (``centre_column``):

================  =========  =========  =========  =========
macro west edge   bank 0, 2  bank 1, 3  bank 4, 6  bank 5, 7
================  =========  =========  =========  =========
A (um)            1.080      83.646     259.200    341.712
B (um)            48.330     130.896    306.450    388.962
================  =========  =========  =========  =========

===========================  ===============  =================
region (on the core)         release 1.1      compact
===========================  ===============  =================
die                          461.16 x 230.58  423.36 x 211.68
centre column                100.02 um        95.05 um
gap between a side's banks   18.48, 18.43 um  2.07, 2.01 um
south band                   21.91 um         12.46 um
north band                   22.36 um         12.91 um
middle channel               13.99 um         13.99 um
gather band                  88.0 um          88.0 um
===========================  ===============  =================

The rows land at y = 14.616 um (south) and 112.608 um (north). The gaps
between the two banks of a side and between bank 5 and the core's east edge
are narrower than a tap pair, so they are blocked (six blockages). The
gather band runs from y = 61.62 to 149.61 um.

The plan put the ring node at the top of the centre column. The placer put
it in bank 4's channel and the middle channel instead (mean at 294.5,
129.8 um). A region that held it to the top of the centre column
(``compact-a2``) halved the congestion of the middle channel at the first
global route but gave a wider spread of the clock at the port registers
(40 ps at SS) and less setup margin, so the release keeps the placer's
choice.

Pins
~~~~

The pins are placed by the release's script on the new die, so the order,
the edges, the layer and the rules for the north edge are the release's.
The south edge carries the same 814 pins:

=========================================  =====  ==================  =========
group                                      pins   x (um)              step (um)
=========================================  =====  ==================  =========
cube, then candidates (data, control)      299    4.00 to 208.67      0.688
results (control, then data)               515    210.68 to 419.34    0.408
=========================================  =====  ==================  =========

The cube control pins lie at x = 183.9 to 185.3 um, the candidate control
pins at 208.0 and 208.7 um and the result control pins at 210.7 to
211.5 um, all within the centre column (164.15 to 259.20 um), which
``make compact-check-floorplan`` checks. ``core_clk`` is at x = 211.692 um
on the north edge. The table of every pin's place, generated from the
final layout, is in the integration notes.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the release's, derived by the same script from the new die. Its
M9 pairs stand at the same 43.2 um pitch, ten pairs in the 423.36 um width,
and the M5, M6 and M8 straps keep the release's widths and pitches. The
dense M6 pitch under and over the gather band therefore stays as it is, so
the SRAMs' M5 legs stay within 10.8 um of an M6 strap of their rail.

The bump array (``signoff/bumps_compact.toml``, generated by
``scripts/compact_bumps.py``) keeps the release's 43.2 um pitch and pads:

* Ten columns on the M9 pairs, at x = 5.88 + 43.2k um (VDD) and
  3.08 + 43.2k um (VSS), and five rows centred on the die's height, at
  y = 19.44 + 43.2k um, 50 bumps a rail.
* A bump's 16 um pad is given as nine feed points along its strap, 450 a
  rail.

The same power falls on 16% less area, fed from 50 bumps a rail instead of
55, so each bump carries about 10% more current. Scaled that way, our own
estimate of the release's drop (2.69%, Drop budget) comes to about 2.96%,
with 0.3 mV of the 21 mV left, and sign-off's measure of release 1.1
(1.88%) to about 2.1%. Recomputed on the new grid by our own script
(``make compact-drop``, ``flow/scripts/drop_estimate.tcl``), the estimate is
15.1 mV (2.16%) on VDD and 16.5 mV (2.36%) on VSS, with 5.9 and 4.5 mV
left. The script runs the router's static grid analysis on the final
layout with the 450 feed points of each rail, each SRAM at its view's power
plus 6 mW, and the cells at the timer's power scaled to sign-off's cell
power of 27.2 mW (191.7 mW less 164.5 mW of SRAM), the clock tree
unscaled. Unlike the release's estimate it reads below sign-off, so
sign-off's margin stays the design figure. Sign-off measured 2.49% on VDD (17.5 mV) and 2.47% on VSS on
``compact-a1`` in ``so-c0`` and ``so-c1``, with the worst point at a clock leaf buffer in the middle
channel (294.2, 99.6 um), where the gather band keeps the M6 straps sparse.
That leaves 3.5 mV of the limit. The figures rest on the SRAM's typical
view and are estimates.

Clock tree and arrivals
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the release's script. The plan expected a smaller
insertion delay on the smaller die, but it came out larger: the mean
``core_clk`` arrival at the registers is 305.2 ps late at SS and 172.1 ps
early at FF, against 283.1 ps and 160.3 ps in release 1.1, 22.1 and 11.8 ps
later (``make compact-insertion`` in the own checks of ``so-c1``, and the release's own measure, on the
routed layouts with the flow's extraction). The builder made the tree
deeper, with levels up to 10 in its buffer names against 8 in release 1.1
and 886 leaf buffers against 846, which accounts for the later arrival at
about one buffer level, though that was not proved buffer by buffer. No
bound applies, since the derivative has its own place in its chip, and the
integration notes give its arrivals. The port registers lie within 21 ps of
each other at SS and 19 ps at FF, and the registers as a whole within 40.5
and 31.1 ps.
Each bank's SRAM clock buffer was fed for the release's lead of 100 ps
ahead of the lane registers, and the leads came out between 93.2 ps
(bank 5) and 113.9 ps (bank 6) at SS.

Gather
~~~~~~

The west and east banks stand about 18 um closer to the centre column than
in the release, so the gather is shorter. At SS on the routed layout every
bank keeps at least 46.9 ps of setup from its SRAMs into the lane registers
(bank 5) and 37.3 ps from its select registers (bank 4). Hold from the
selects is at least 19.3 ps at FF, and at least 73.5 ps into the energy
unit (``make compact-gather-report``; the record gives every bank). No bank
needed a lead of its own.

Congestion
~~~~~~~~~~

At the first global route of the placed layout, the router's first pass
found 8,387 edges short of tracks, against 6,277 for release 1.0's placed
layout by the same script, and 310 remained after its first pass
(``make compact-first-route``). Of those, 213 lay in the middle channel
next to the centre column, 16 over the macro rows, 6 in the centre column
and 4 in the south band. In the routing stage the first pass overflowed on
8,936 edges against release 1.0's 7,329, and five passes cleared it. On the
routed layout no layer carries more than 36% of its tracks in the south
band or over the south half of banks 6 and 7 (``make compact-layer-use``).
The router was given no guide for the result or the write bus.

Spare-cell base
---------------

Release 1.4 is the function of release 1.3 laid out again in release 1.3's
die with clusters of spare cells, so that a fix found later needs new metal
masks only, with every cell in its place. It replaces release 1.3 in the
cost-reduced chip, so its pins are release 1.3's to the shape and its clock
arrivals are held to release 1.3's (the integration notes, Spare-cell
base). ``make spares`` builds it in ``build/spares``, and sign-off judges
it as ``ddm_demux_spares`` (``signoff/ddm_demux_spares.toml``). Its layout
is ``spares-a4``, and the record *Spare-cell base: layout with spare
clusters* gives the attempts.

Flow
~~~~

* The base starts from release 1.3's global placement, since its netlist,
  die, macros, pins and grid are release 1.3's.
* The spare step (``flow/spares/spares.tcl``) places the clusters as fixed
  cells, legalized into the rows, before the scan stitch, so that detailed
  placement, the tree and the router see them.
* The release's stitch, detailed placement, routing and repair stages and
  release 1.3's ECO and fill stages follow through
  ``flow/spares/stage.tcl``, which reads release 1.3's settings and then
  the base's (``flow/spares/settings.tcl``) after the release's.
* The tree stage is the release's with two additions
  (``flow/spares/cts.tcl``), described under Clock tree below.
* The ECO stage on the routed database repairs every path under 6 ps by
  the flow's timer (``eco_setup_margin``), where release 1.3's repairs
  under 2 ps, since sign-off read setup 2.6 ps below the flow's timer on
  ``spares-a4``.

Cluster mix
~~~~~~~~~~~

A cluster holds the cells that a small logic fix most often needs, so that
one fix finds every kind within a short wire. They are LVT, which the SLVT
cap leaves free and which is fast enough for a fix on a 666.7 ps path.

====================  ======  ==================================
cell                  count   use
====================  ======  ==================================
NAND2x1, NOR2x1       2 each  terms of an enable or a select
INVx2                 2       polarity
BUFx2                 1       a long wire
AOI22x1, OAI22x1      1 each  a two-way select, a mask
XNOR2x1               1       a compare bit, a polarity change
NAND3x1, NOR3x1       1 each  a decode
SDFHx1 on core_clk    2       a state bit, a delay stage
SDFHx1 on ring_clk    0 or 1  a configuration or status bit
TIEHIx1, TIELOx1      1 each  the cluster's ties
====================  ======  ==================================

The cells sit in two adjacent rows, about 4 um long, with each tie cell in
the middle of the cells that it holds. The inputs of the NAND, AOI and XNOR
cells take the TIEHI (13 inputs) and the rest, flop D pins included, the
TIELO (16, or 17 with a ``ring_clk`` flop), so both tie cells have loads
and the stitch step keeps them. Outputs are left open. The spare logic and
tie cells and their tie nets are ``dont_touch``, so repair keeps them, and
their names are ``spare_<cluster>_<kind>_<n>`` (for example
``spare_c076_nand2_1``).

Strips and grid
~~~~~~~~~~~~~~~

The bands, the middle channel and the bank channels are narrower than any
grid, so the clusters run in rows along them, with a grid over the centre
column. The spare step finds each strip from the placed macros, inside the
macros' halos, and divides it into equal steps of about 20 um
(``spare_pitch``).

=======================  ========  ===================  =====================
strip                    clusters  step (um)            largest reach (um)
=======================  ========  ===================  =====================
north band               21        20.06                17.06
south band               21        20.06                16.71
middle channel           16        20.5 (8 a side)      17.09
bank channels            4 each    21.0                 15.93 to 16.15
centre column            45        18.6 x 20.2 (5 x 9)  19.41
=======================  ========  ===================  =====================

The reach is the largest distance, Manhattan, from a placed logic cell to
the centre of the nearest cluster, on the final layout
(``make spares-report``). The spare check holds it to 25 um in every region
and fails on release 1.3's layout, which has no clusters.

Spare flops
~~~~~~~~~~~

The spare flops are live scan flops, so a fix that takes one leaves it
testable. Each takes D from its cluster's TIELO and scan enable from
``scan_en``. Every cluster has two ``core_clk`` flops, and the 17 clusters
within 25 um of a ring register have a ``ring_clk`` flop, 287 flops in all.
The release's stitch puts each into the chain of its own clock that its
strip of the die belongs to, ``ring_clk`` flops on chain 0. The chains hold
560 flops (chain 0) and 1,290 or 1,291 (the others), within 1,500.

Clock tree
~~~~~~~~~~

With the spare flops among its sinks the tree builder drew another trunk,
and the port registers came 32 ps earlier than in release 1.3 at SS
(``spares-a1``). The base's tree stage therefore takes the spare flops off
their clocks while the tree is built, so that the builder has release
1.3's sinks. Each cluster's spare flops of one clock then get a BUFx4 of
their own beside them, fed from the nearest pin of an ungated leaf net of
that clock, and where that pin lies more than 10 um away
(``spares_feed_reach``), through a second BUFx4 beside the pin. A leaf net
thus takes one more input and no long wire. The farthest cluster lies
69.0 um from such a pin (63.2 um for ``ring_clk``), in a place whose
registers are all behind clock gates. Spare flops hung straight on a leaf
had put up to 69 um of wire on it and failed sign-off's clock pin slew
(78.6 ps at TT, ``spares-a4``), and buffers fed from the trunk moved every
register 7.8 ps later (``spares-a5``). The largest clock pin slew of
``spares-a8`` is 34.0 ps at TT by the flow's extraction.

Release 1.3 clocks its port registers about 14 ps after its mean, because
its result pin registers spread along the band behind one gate. The base's
placement gave that gate a shallower branch, and the port registers came
13 ps earlier than release 1.3's. The 43 cells that drive their leaf nets,
leaf buffers and clock gates, each get one BUFx4 in front, which drives a
single input and adds about 21 ps at SS. The mean arrivals then lie within
2.4 ps of release 1.3's at every register and within 5.8 ps at the port
registers (``make spares-insertion``), and the port registers within
7.1 ps of each other at SS. The cause of release 1.3's deeper tree is in
the record *Clock tree depth of release 1.3*.

The tree stage derives each bank's SRAM clock feed again for the base's
tree. On the placement estimate the leads came out between 67.9 ps
(bank 2) and 109.6 ps (bank 1) ahead of the lane registers at SS, against
the target of 100 ps, since no feed within reach of bank 2 arrived
earlier. Sign-off's setup slack, which includes every gather path, passed
with +8.6 ps (``so-s1``).

What the spares cost
~~~~~~~~~~~~~~~~~~~~

=============================  ==================  ==================
figure                         release 1.4         release 1.3
=============================  ==================  ==================
spare cells and their area     2,177, 295.5 um2    none
spare clock buffers            232, 80 of them     none
                               beside a leaf
port register clock stages     43                  none
cells in the routed layout     128,285             126,562
cell and macro area (um2)      64,444              64,165
SLVT share                     22.7%               20.6%
worst setup, flow timer        +6.5 ps             +18.8 ps
first routes short, placed     9,593 edges         8,387 edges
mean arrival, SS / FF          302.8 / 170.7 ps    305.2 / 172.1 ps
=============================  ==================  ==================

The clusters take 0.3% of the core. They displace the densest logic of the
centre column, and before the ECO stage the setup margin by the flow's
timer fell from 18.8 to 2.1 ps, with more of the repair spent in SLVT.
Power and drop are given with the sign-off figures in the integration
notes.

Metal-only fix
--------------

Release 1.5 adds ``FLAGS[3]`` (``new_losses``) to release 1.4 with new
metal only: every cell, fill cell and clock tree cell stays where release
1.4 put it, and release 1.4's spare cells carry the new logic. ``make eco2``
draws it in ``build/eco2``, and sign-off judges it as ``ddm_demux_eco2``
(``signoff/ddm_demux_eco2.toml``) against release 1.4's final layout, with
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
``base_layers`` kept. The record *Metal-only fix: new losses flag on the
spare-cell base* gives the attempts.

Fix stage
~~~~~~~~~

The fix stage (``flow/eco2/fix.tcl``) works on release 1.4's routed
database and refuses any other start: the digest of the start's final DEF
must be release 1.4's (``spares-a8``). It reads the gate-level change from
``flow/eco2/change.tcl``, a table of 21 gates and 3 flops, each with its
kind and pins, and finds the nets of release 1.4 that the change joins by
query:

* the loss events, at the QN pins of ``u_cfg_cdc.events_q[2]`` and
  ``[1]``;
* ``status_fill``, at the enable of the snapshot's clock gate, and
  ``status_load``, at the enable of the ring node's status gate (which
  also opens on the ring reset, a term that the ring bit's next state ORs
  in anyway);
* the ring inputs, after their input buffers;
* the old next state of ``ring_out_data[3]``, whose flop takes the new
  one;
* each reset as the active-low net of its tree whose driver lies nearest
  the gate that takes it.

Each gate takes the free spare of its kind nearest the mean place of what
it joins, its inputs leave the cluster's ties, and only the changed nets
lose their wires. The router then routes those nets in its incremental
mode. No cell is placed, sized or buffered, and the stage fails if any
cell's master, place or orientation differs from release 1.4's. The stage
writes the change table with the spares taken (``change_table.txt``), and
the lists of cells and nets that the picture and the route comparison read.

Change
~~~~~~

The change is 21 gates and 3 flops. On the core side, ``loss_any`` is the
NAND of the two event flops' and ``loss_pending``'s complements, and two
OAI22 cells make the next states of ``loss_pending`` (the reset, the fill
and ``loss_any``) and of the snapshot field (a hold loop through the
field's own output while ``status_fill`` is low). On the ring side, nine
gates decode a ``FLAGS`` read frame for this node from the 17 bits of
``ring_in_valid`` and ``ring_in_data[31:16]``, a tenth (a NAND3) adds data
bit 3 for the clear, an AOI22 and a NAND2 make the ring bit's next state, and an
OAI22 ORs the bit into the old next state of ``ring_out_data[3]``.

======  =========================================  ==========
side    spares taken (cluster)                     largest
                                                   distance
======  =========================================  ==========
core    c029 and c030 in the middle channel:       15.0 um
        2 flops, 2 OAI22, 1 NAND3, 3 INV
ring    c008 and c009 in the north band, c069 and  28.5 um
        c070 in the centre column: 4 NAND3,
        4 NOR3, 1 NOR2, 1 NAND2
ring    c054 and c055 in bank 4's channel, c073    60.6 um
        and c088 in the centre column: the ring
        flop, 3 INV, 1 OAI22, 1 AOI22, 1 NAND2
======  =========================================  ==========

The distance is from the mean place of what a spare joins to the spare.
The ring flop is the far one, since only 17 clusters have a ``ring_clk``
flop. The stage routes 64 nets: the 21 new ones and 43 of release 1.4
whose pins changed, and the router moved 2 more to make way.


Timing
~~~~~~

Timing by the flow's timer on extracted wires (``make eco2-timing``),
each mode and corner in a session of its own, against release 1.4 timed
the same way:

===================  ===========  ===========  ==================
figure (ps)          release 1.4  release 1.5  new paths
===================  ===========  ===========  ==================
func, setup SS       +6.6         +6.6         +169.9
func, hold FF        +3.2         +3.2         +34.5
shift, setup SS      +1,523.8     +1,523.7     +4,875.3
shift, hold FF       +3.2         +3.2         +34.5
===================  ===========  ===========  ==================

The worst new core path runs from the core reset synchronizer into
``loss_pending`` (+169.9 ps), and the cand_dropped event flop, 75 um from
the core side's spares, reaches the snapshot field with +289.4 ps. The worst
hold of the new paths is that of a spare flop's scan output into the next
flop of its chain. The snapshot field's copy into the ring bit
is held by the fix's exception (``flow/constraints/func_eco2.sdc``) to
10,000 ps without clock latency, with +9,649 ps at SS, and has no hold
check. With the change connected and before its route, on wires estimated from
the placement, the new paths had +185.8 ps of setup at SS and +35.7 ps of
hold at FF, and the worst of the die was that of release 1.4 timed the same
way, in both modes (``make eco2-timing-connected``).

Sign-off (``so-e1``) read +6.7 ps of setup at SS and +3.0 ps of hold at FF,
against release 1.4's +8.6 and +3.0 ps. The 1.9 ps are not a path of the
fix. Sign-off counts the port budgets from the register that stands for the
mean ``core_clk`` arrival, the fix's wires beside clock nets moved that mean
by 0.02 ps, and the register became one 1.9 ps later
(``u_bank_3.u_energy.ones_q[102]`` for ``u_bank_0.ce_a``), so every cube
input path reads 1.9 ps less with its cells, wires and clock unchanged.


Layers and masks
~~~~~~~~~~~~~~~~

The router changed wires and vias on M2 to M7 and V1 to V6, and the new
VIA12 cells change M1 where their enclosures lie. So the fix needs 13 new
masks, M1 to M7 and V1 to V6, and nothing on V7, M8 or M9. Sign-off's
``[frozen]`` holds each layer that its ``layers`` list names to release
1.4's wires, vias and fill, so the list names the layers that the fix must
leave alone, V7, M8, V8 and M9. A trial with the 13 changed layers in the
list failed on each of them, with 56 changes on M1 and 8 on M7. A route held to M2 to M4 (``eco2-a2``)
did not save masks, since the router moved 50 other nets onto M5 to M7 to
make way. The grid's rails, straps and via stacks on every layer equal
release 1.4's shape by shape (``make eco2-grid``).


Hand-off
~~~~~~~~

``make eco2-handoff`` writes release 1.5's views under the name
``ddm_demux_eco2`` from the fixed layout, with the release's scripts. The
functional constraint view is written from the release's file and the fix's
file joined, and the rule checks that the view holds the fix's
``set_max_delay`` and ``set_false_path`` on the snapshot's spare flop (it
fails on a view without them, ``make eco2-handoff-bad``). The clock
arrivals that the view's budgets count from are read with the release's file
alone, which is sound because the fix's file holds exceptions only, and the
rule refuses any other command in it. The pin table equals release 1.4's
(``make eco2-pin-table``).

Spares left
~~~~~~~~~~~

Of release 1.4's 1,907 spare logic cells and flops, 1,883 are left, and
every cluster keeps some. Every placed logic cell lies within 19.41 um of a
cluster with a free spare (the spare check, ``make eco2-spares-check``),
and every ring register within 24.1 um of a free ``ring_clk`` flop. The
nearest free NAND3 or NOR3 is now up to 37 um away in the north band and
the centre column. No tie cell lost all its loads.

Release 1.6
-----------

Release 1.6 holds the cube stream before a tile's first beat while no half
is free (patches in ``eco/eco3``, after those of ECO 1 and ECO 2), and its
ingest has no skid. The
patched copy is synthesized afresh and laid out by the spare-cell base's
flow in release 1.3's die, and every mode is timed with the SRAM's corner
derates. ``make eco3`` builds it in ``build/eco3``, and sign-off judges it
as ``ddm_demux_eco3`` against release 1.4's final layout, with ``ports``,
``pins``, ``pin_order`` and ``outline`` kept. The record *Release 1.6:
first-beat hold and SRAM corner derates* gives the runs.

SRAM corner derates
~~~~~~~~~~~~~~~~~~~

The SRAM's Liberty has a typical corner only, and releases up to 1.5
derated it by 10% at every corner. We estimate its SS and FF delays from
the kit's own RVT cells instead. For each library, ``scripts/sram_derate.py``
takes the ratio of every ``cell_rise`` and ``cell_fall`` entry at SS, and
at FF, to the same entry at TT, and the median of those ratios:

========  =====  =====
library   SS/TT  FF/TT
========  =====  =====
AO        1.443  0.729
INVBUF    1.392  0.746
OA        1.443  0.729
SIMPLE    1.448  0.724
SEQ       1.462  0.718
========  =====  =====

The late derate is the slowest median with the 5% on-chip variation that
every other cell gets, 1.462 x 1.05 = 1.54, and the early derate the
fastest one with it, 0.718 x 0.95 = 0.68 (``flow/constraints/sram_corners.sdc``).
The flow times both corners in one session, and a derate cannot tell them
apart there, so both apply at every corner. That times setup at SS and
hold at FF, and is pessimistic for setup at FF and hold at SS. The derates
apply to the macro's delays. Its setup and hold checks at its inputs and its
output slew keep the typical view's values, and 1.54 is a median of the
kit's cells, not a bound (the kit's flop clock to output alone scales by
1.48). The macro's
clock to output at SS becomes 218 x 1.54 = 335.7 ps, 95.9 ps more than the
10% gave. These figures, and every figure that rests on them, are
estimates. ``make sram-derate`` derives them again from the kit and fails
where the constraints are narrower, as it does on the release's func mode
(``make sram-derate-bad``).

Lane register clock
~~~~~~~~~~~~~~~~~~~

Timed with these derates, release 1.5's layout misses the gather at SS in
four banks (flow extraction, in ps):

====  =========  ==========
bank  SRAM lead  SRAM setup
====  =========  ==========
0     107.9      9.7
1     119.7      38.0
2     73.4       -50.9
3     113.5      29.6
4     87.7       -45.0
5     93.6       -32.6
6     105.7      -33.9
7     106.6      9.5
====  =========  ==========

Bank 2 found no tree net within reach that arrives early enough, as in
release 1.4. Feeding the macros from earlier nets as far as 250 um away
loaded the root and moved every register 26 ps later (``eco3-a1``), so
release 1.6 moves the lane registers instead. They have a clock gate of
their own, and ``flow/eco3/cts.tcl`` puts BUFx4 buffers in front of its
clock input until the lanes arrive ``lane_clock_delay`` (75 ps) later at
SS on placement estimates. Four buffers gave 92.9 ps in the release's
layout. The macros keep the
base's feeds, with the lead raised by the same amount to 175 ps. The lanes
feed the receive FFT, which had about 200 ps of setup to spare.

The tree then came out 17.4 ps earlier than release 1.4's at SS and
11.3 ps at FF (``eco3-a2``, by the flow's report). Release 1.6 takes
release 1.5's place in the chip, whose tree is balanced to release 1.3's
arrivals, so one BUFx4 goes in front of the root buffer (19.8 ps at SS).
Against release 1.3 the mean ``core_clk`` arrival of ``eco3-a5`` is then
7.4 ps later at SS and 4.9 ps at FF, and that of the port registers 6.7 ps
and 2.8 ps, within the 10 ps that the chip allows (``make eco3-insertion``;
the integration notes give the figures). The lane registers alone move the
mean of every register by about 6 ps.

Gather
~~~~~~

On the routed layout of ``eco3-a5`` (``make eco3-gather-report``, flow
extraction), every bank meets the gather at SS and the select registers'
hold at FF. The SRAM figures are estimates.

====  =========  ==========  ============  ===========
bank  SRAM lead  SRAM setup  select setup  select hold
                 (SS)        (SS)          (FF)
====  =========  ==========  ============  ===========
0     201.0      25.7        60.8          59.2
1     203.2      33.6        84.4          18.9
2     193.7      12.9        54.0          27.7
3     195.2      9.4         58.9          19.8
4     187.4      59.3        125.2         26.0
5     183.8      39.0        94.0          31.7
6     193.6      83.5        128.7         24.7
7     198.3      43.8        66.8          38.0
====  =========  ==========  ============  ===========

The select registers now lead the lanes by 92 to 105 ps at SS, since the
lanes moved, and their hold into the lanes at FF stays at 18.9 ps or more.
Sign-off's slack check times every other path across the lane clock, the
lanes into the receive FFT and the channel buffer and the lane gate's enable
among them, at SS and FF in both modes.

Hierarchy
---------

The design is one flat level with no hardened partition. Flat timing across a
hierarchy and the sharing of the IR-drop limit between levels therefore do
not apply, and the 3% drop limit belongs to ``ddm_demux`` alone.
