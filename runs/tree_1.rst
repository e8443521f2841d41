Clock tree depth of release 1.3
===============================

Release 1.3's ``core_clk`` tree is deeper and later than release 1.1's,
although its die is smaller. The mean arrival at the 24,251 registers is
305.2 ps at SS and 172.1 ps at FF, against 283.1 and 160.3 ps. Both trees
come from ``flow/scripts/cts.tcl`` with the same settings (SLVT BUFx4, x8,
x12f and x16f, a BUFx16f root, 30 ps of skew, clock wire priced on M5),
on the same netlist, so the difference lies in what the builder was given
and what it chose. We traced it with ``make tree-levels`` (``flow/scripts/tree_levels.tcl``) on
both final layouts. The script reads the DEF with the open timer and the
extracted wires, as the insertion check does, and its means match that
check's to 0.1 ps.

Levels
------

A level counts every cell from the pin, the root at level 1, clock gates
included. Arrivals are the mean at the outputs of each level's cells, late
at SS and early at FF. The flops column counts the flops that each level
drives, so their depth is one more. The eight SRAM feed buffers are left
out.

=====  ============  ======  =======  =====  =====  =====  ============  ======  =======  =====  =====  =====
\      release 1.1                                         release 1.3
-----  --------------------------------------------------  --------------------------------------------------
level  bufs + gates  fanout  wire um  flops  SS ps  FF ps  bufs + gates  fanout  wire um  flops  SS ps  FF ps
=====  ============  ======  =======  =====  =====  =====  ============  ======  =======  =====  =====  =====
1      1             1.0     129             27.3   13.6   1             1.0     105             28.0   13.9
2      1             3.0     209             74.2   43.5   1             3.0     162             64.8   36.5
3      3             4.3     619             116.0  67.2   3             1.7     225             98.3   56.4
4      9             2.7     1092            159.7  94.0   5             2.4     712             126.8  72.4
5      12 + 12       3.1     1382            188.8  110.0  10            2.5     894             164.5  95.3
6      36 + 42       2.4     3242            222.3  128.9  15 + 5        2.1     725             190.9  109.9
7      173 + 15      4.1     8610            253.2  145.5  24 + 19       1.9     1617            211.7  120.2
8      767           29.0    34174    22160  281.7  159.7  54 + 29       4.5     6764            244.1  138.5
9      85            24.6    2922     2091   290.2  166.2  357 + 14      18.8    16904    6402   293.0  166.3
10                                                         554 + 2       31.4    29639    17445  304.6  171.0
11                                                         18            18.0    689      315    304.2  170.2
12                                                         9             9.9     201      89     313.6  176.6
=====  ============  ======  =======  =====  =====  =====  ============  ======  =======  =====  =====  =====

The flops of release 1.1 sit at depth 9 and 10 (mean 9.09), those of
release 1.3 at depth 10 to 13 (mean 10.76). Each level of release 1.3 is
quicker, since its wires are shorter, but there are 1.7 more of them on
the way to the mean flop. The 69 clock gates of ``core_clk`` sit at levels
5 to 7 in release 1.1 and at levels 6 to 10 in release 1.3.

Cause
-----

The sinks are the same in both layouts: 24,251 flops, the same 69 gates,
the same flops behind each gate and 3,584 ungated flops. What changed is
the area that each large gate's registers cover. The compact's centre
column holds the same logic in 13% less area, and the placer spread those
units into the middle channel, the bank channels and the north band:
11,604 flops lie outside the column against 9,782, among them 935 of the
channel buffer's (271 in release 1.1), 361 of the band rotation's (none)
and 1,727 of the spectrum buffer's in the north band (1,320 in the south
band). From the two reports at SS::

  release 1.1
  gate                                                     level flops      box_um gate_in gate_out mean_ps  max_ps
  u_channel_buf.gen_slot\[0\].u_gate.u_icg                     5  1573   134x174     149.8   174.7   280.3   290.0
  u_result_tx.u_pin_gate.u_icg                                 5   517   128x17      140.1   163.0   276.0   281.5
  u_spectrum_buf.g_slot\[0\].g_tx\[0\].u_gate.u_icg            6   256   126x39      188.5   212.3   279.9   284.4
  u_bank_6.u_energy.u_gate.u_icg                               6   419    74x49      177.1   204.1   276.7   285.2

  release 1.3
  u_channel_buf.gen_slot\[0\].u_gate.u_icg                     6  1573   265x153     147.6   168.7   305.2   312.2
  u_result_tx.u_pin_gate.u_icg                                 6   517   204x18      166.1   187.9   323.0   329.1
  u_spectrum_buf.g_slot\[0\].g_tx\[0\].u_gate.u_icg            7   256   296x33      186.8   209.9   305.0   312.6
  u_bank_6.u_energy.u_gate.u_icg                               8   419    57x39      221.8   244.8   306.9   308.4

Behind the gate, each channel buffer slot now takes four buffer levels and
136 ps instead of three and 106 ps, the result pin registers 135 ps
instead of 113 ps, and each spectrum buffer slot 95 ps instead of 68 ps.
The trunk reaches the channel buffer gates at about 150 ps in both
layouts, so these subtrees end later, and the builder balances every other
branch to them. The tree builder's own log shows the longer subtrees and
the later target. In release 1.0's tree the clock reaches a gate 155.2 ps
before its last register, and in release 1.3's 165.9 ps before it. The
latency of ``core_clk`` is 271.9 to 298.7 ps against 301.0 to 319.5 ps.
The log lines are kept in ``tools/logs/tree_1.txt``.

The balancing is where the extra levels come from. The trunk reaches the
other gates through more and weaker stages (bank 6's energy gate at level
8 and 221.8 ps instead of level 6 and 177.1 ps), so the gated flops arrive
21.7 ps later, 15.5 ps of it above the gates, 8.3 ps below them and
-1.9 ps in the gates. The ungated flops arrive 23.8 ps later: 10 ps more to
their leaves, and 14 ps more in the leaves, which are now BUFx4 driving 18
sinks (39.7 ps) instead of x12f and x8 driving 29 (26.6 ps). No group of
registers escapes: every one is 13 to 47 ps later at SS, and the mean
moves by 22.1 ps at SS and 11.8 ps at FF.

The following do not explain it:

* Clock entry. The pin and the root stay at the middle of the north edge.
  The flops' centroid is 98.6 um from the root in release 1.3 and
  143.1 um in release 1.1, and level 2 reaches the die's centre 9.4 ps
  earlier.
* Aspect. Both dies are 2:1.
* Leaf clustering as a whole. Release 1.3 has 807 buffers that drive flops
  against 813, at 30.1 sinks each against 29.8. The 886 and 846 "leaf
  buffers" are the instances named ``clkbuf_leaf_*``. They include the
  ``ring_clk`` tree (52 against 25), whose node moved into the centre
  column, and ``core_clk`` buffers of that name that drive no flop (41
  against 21).
* SRAM feeds. The eight feed buffers are hung on the tree after it is
  built and are not balanced. Their clock pins arrive at 196 to 217 ps
  in release 1.3 and 163 to 256 ps in release 1.1.

Variation of the builder
------------------------

We ran the tree builder alone on release 1.3's and release 1.0's placed
layouts, with the stage's commands and settings but only the SS library
(run ``tree-t1``, a trial script that is not kept). Both reruns gave the logged trees
exactly (301.0 to 319.5 ps, 271.8 to 298.7 ps). Five small changes to
release 1.3's placement then moved the mean by -15 to +5 ps at SS on the
placement estimate. Release 1.0's moved by -2 to -4 ps. Between the two
estimates the layouts differ by 28.4 ps at SS, where the routed layouts
differ by 22.1 ps.

==================================  =======  ============  =====  =============  =============
tree builder on a placed layout     buffers  trunk leaves  depth  SS mean ps     FF mean ps
==================================  =======  ============  =====  =============  =============
release 1.3 as placed               1051     195           10.76  324.2          188.0
with 278 spare flops, planned grid  1217     218           10.29  314.4 (-9.8)   183.4 (-4.6)
with spare flops, grid 7 um east    1145     231           10.96  329.1 (+4.9)   190.3 (+2.3)
with spare flops, grid 6 um west    1121     182           9.91   310.9 (-13.3)  177.8 (-10.2)
with the same cells, not clocked    1275     238           10.89  316.2 (-8.0)   182.6 (-5.4)
not clocked, grid 7 um east         1063     109           9.81   308.8 (-15.4)  179.1 (-8.9)
release 1.0 as placed               1087     122           9.09   295.8          171.2
with 288 spare flops                1007     136           9.33   293.4 (-2.4)   168.4 (-2.8)
with the same cells, not clocked    1009     126           9.35   292.2 (-3.6)   168.1 (-3.1)
==================================  =======  ============  =====  =============  =============

The spare flops themselves land near the tree's mean (2 to 4 ps after it).
Legalization alone moves release 1.3's tree as much as the new sinks do,
because the builder then picks another trunk. The subtrees behind the wide
gates stay within 5 ps of each other in these trials, while the trunk's
arrival at those gates moves by up to 20 ps.

The layouts of the base are in the record *Spare-cell base: layout with
spare clusters*. With the spare flops among the sinks (``spares-a1``) the
builder drew another trunk and the mean came 9.9 ps earlier at SS. With
the spare flops hung on the tree after it was built (``spares-a2``), 2.8 ps
earlier.

Keeping release 1.3's arrival
-----------------------------

The arrival follows from the latest subtrees and from the trunk that the
builder draws to them. A layout that must stay within 10 ps of release 1.3
at SS and FF keeps:

* the clock pin and root at the middle of the north edge;
* the boxes of the large gated units, which set the target: the channel
  buffer slots (about 265 x 153 um), the receive FFT (219 x 102 um), the
  band rotation (183 x 54 um), the result pin registers (204 x 18 um along
  the south band), the engine (118 x 160 um) and the spectrum buffer slots
  (about 295 x 36 um in the north band). Placed as compactly as in release
  1.1, they would be expected to pull the mean back toward release 1.1's;
* the trunk to the big gates: the channel buffer and result pin gates at
  level 6, reached at about 148 and 166 ps, and the mean flop at depth
  10.8. Reaching those gates one level earlier took 10 ps off
  ``spares-a1``'s mean at SS, and across the trials the mean moved by
  15 to 20 ps for each level of mean depth on the placement estimate;
* the builder's settings as they are, with the gates in SLVT and the SRAM
  clock pins off the tree while it is built.

Even then, the builder moves the mean by up to about 15 ps on the placement
estimate when the placement changes by a few microns. The base therefore
holds its arrivals by the insertion check on the routed layout, and its
tree stage keeps the spare flops off the tree while it is built.

Unchecked
---------

* The trials ran the tree builder alone, with the SS library only and
  without repair, on placement estimates. They add the spare flops to
  release 1.3's placement and do not place the design again, which the
  base does.
* The router's timer, reading the ``.odb`` with its own extraction, puts
  both means about 7 ps later at SS (290.2 and 313.8 ps) and 7 to 8 ps
  later at FF. The difference between the layouts is about the same (23.6
  and 13.5 ps). The figures here come from the open timer on the DEF.
* Only ``core_clk`` was traced. We did not trace why the placer spread
  each unit as it did, or what the builder uses to choose how many
  levels the trunk gets.
