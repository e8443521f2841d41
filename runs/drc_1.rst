route-3: M7 landings of the power grid
======================================

A sign-off run on the ``route-1`` layout failed one DRC rule that stock
blocks do not break::

  fail rule/M7.W.2: 22 of 'Max. horizontal width of M7 : 640nm' at (230.58, 89.62) in ddm_demux,
       (230.58, 92.42) in ddm_demux, (230.58, 111.22) in ddm_demux and 19 more; stock blocks have none
  note: the deck ran on 226 of the die's 1128 windows; --seed draws others

Cause
-----

Each of the 22 markers spans the core from x = 1.1 to 460.1 um and is 0.13
or 0.27 um high, at the y of one M6 strap under an M8 strap. These are the
11 VDD and VSS pairs, the sparse ones of the gather band included. Both
layers are horizontal, so the grid's M6 to M8 connection laid one via array
along the whole overlap of each pair, 1,350 columns by two or four rows.
The via generator gave that array a single M7 landing 459 um wide, where M7
may be 0.64 um wide at most.

Fix
---

The M6 to M8 connection now splits its cuts into single V6 and V7 stacks,
one every 0.32 um (five M7 tracks) along each pair, each with its own M7
landing of 32 by 54 nm. The first try left the wide V6 cut of the power
rule (``M7_M6widePWR1p152``, 288 by 32 nm) on the dense straps. Those cuts
stood 32 nm apart, and their landings were 32 nm high, so they broke
V6.S.1-2-3 and M7.W.5. That rule is now kept off the connection, so every
stack uses the 32 nm cut. The M5 legs, the M6 pitches and the M8 and M9
straps are unchanged. Each M7 track between two stacks now crosses a strap
pair on M7, where the old landing blocked every track.

Proof
-----

The flow's own KLayout deck, cut down to its rules for V5 through M9, ran
over the whole die, once on the floorplan stage of the old and of the new
script with the same netlist, and once on the GDS of the new run. A flat
count of merged M7 polygons wider than 0.64 um ran beside it.

=================  ================  ================  ============
markers            floorplan, old    floorplan, new    route-3 GDS
=================  ================  ================  ============
M7.W.2             22                0                 0
M7.W.5             0                 0                 0
V6.S.1-2-3         0                 0                 0
V6.M7.AUX.2        8,088             0                 0
V7.M8.AUX.2        8,100             2                 2
V5.M6.AUX.2        6                 6                 7
wide M7, flat      22                0                 0
=================  ================  ================  ============

The deck runs hierarchically, so a marker inside a via counts once for
every placement of that via. The extra V5.M6.AUX.2 marker of the GDS was
not traced. The 22 wide polygons of the old floorplan lie at exactly the
places of sign-off's 22 markers on ``route-1``. V7.M8.AUX.2
and V5.M6.AUX.2 are among the rules that stock blocks break too (18,752
and 32,787 markers in sign-off's sample of ``route-1``).

``route-2`` was built by the same grid script as ``route-1``, and the
script's floorplan on today's netlist gives the same 22 strips. The layout
of ``route-2`` itself had been overwritten before this run, so it was not
read.

Figures
-------

============  ======  ====  =====  ========  ===  ========  =======  =====
run           worst   TNS   hold   overflow  DRC  area      cells    SLVT
============  ======  ====  =====  ========  ===  ========  =======  =====
route-2       8.6     0.0   8.0    0         0    63,998    122,951  23.8%
route-3       6.5     0.0   8.7    0         0    64,042    123,814  23.6%
============  ======  ====  =====  ========  ===  ========  =======  =====

Global routing ended with no overflow, and detailed routing reached no
violations (two incremental routes after it also ended with none).

Unchecked
---------

* Sign-off's DRC was not run on ``route-3``. At 226 windows a seed it
  takes about an hour, so the whole die would need five seeds or more.
* Static IR drop was not rerun. The M6 to M8 connection now has one cut
  stack a column where it had two or four, 1,434 stacks for each strap.
  ``route-1`` had 2.17% on VDD against 3%.
* The shift-mode and sign-off timing checks were not rerun.
