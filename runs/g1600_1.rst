Speed grade 1600: layout at 625 ps
==================================

Release 1.2 is the function of release 1.1 laid out afresh for ``core_clk``
at 625 ps (``make g1600``, build folder ``build/g1600``). Synthesis reads the
patched copy of release 1.1 with ``flow/constraints/func_1600.sdc``, and the
layout runs the release's stage scripts on it, with the same outline, macro
rows and pin placement. Three attempts decided the flow. Each is judged at
the stage named, on the flow's own timer, and its SLVT share is counted by
``scripts/vt_share.py``.

g1600-a1: synthesis for 625 ps
------------------------------

The release's stage scripts unchanged, on the grade's synthesis (96,920
cells). At placement, with ideal clocks, the worst setup slack was
-53.9 ps and the TNS -12.9 ns over 677 endpoints::

    g_engine                          93 worst   -53.9 tns   -2340.6
    u_out_comp                       421 worst   -48.7 tns   -8007.8
    u_bank_                          104 worst   -43.3 tns   -1805.3
    u_hyp_select                      26 worst   -34.4 tns    -340.8
    u_empty_pair                      23 worst   -25.5 tns    -311.1
    u_spectrum_buf                     6 worst   -22.7 tns     -59.7

The worst path ran from the engine's phasor through four full adders in
LVT to an RVT capture flop with 40 ps of setup. Repair after the tree went
to 31.4% SLVT and the budget step returned 9,120 cells to LVT, so the SLVT
share bound the repair, as the plan expected. Repair on global routes and
on extracted wires then closed every family but one endpoint. Routed, by
the flow's extraction::

    worst slack max -0.0     (-0.012 ps, eight endpoints under 0, seven of
                              them in the output compensation, one band
                              energy register)
    worst slack min 8.7
    SLVT 30,312 of 127,099 cells, 23.8%

The router reported no violation and the global route no overflow at the
end of its passes. The gather met with room on every bank (see
g1600-a3, whose tree and gather are those of this run).

Sign-off's timing checks on this layout (``so-a1``, ``--only`` the slack,
electrical and placement checks, beside another whole run) passed: slack
45 of 45 items, with +1.1 ps of setup at SS in functional mode and +8.2 ps
of hold at FF, electrical 13 of 13, placement 4 of 4. The run was stopped
before its clocks, goals and routing checks ended, once g1600-a3 had
replaced the layout. Its first start failed on ``frozen`` because the
release 1.1 layout had not been built in that folder.

The tree has 927 leaf buffers and a depth of 9 to 10, against 834 and 8 to
9 in release 1.1, and the mean ``core_clk`` arrival is 7.7 ps later at SS
and 4.6 ps later at FF than release 1.1's (``make g1600-insertion``, within
the 10 ps that the drop-in allows). Two trials of the tree builder's
clustering, a cluster size of 32 with a diameter of 60 um and a buffer
distance of 150 um, did not bring the depth back to 9 (969 leaves, and an
identical tree), so the tree was left as the builder makes it.

g1600-a2: useful skew in the tree
---------------------------------

The plan's third lever. The tree builder was offered 15 ps of useful skew
with the grade's skew limit of 31 ps. It spent none. Its log reports the
tree as balanced, with 41 ps kept back for what cells, legalization and
routing may add to a tree with skew on purpose. That takes up the limit of
31 ps, and a limit of about 48 ps would leave room
(``tools/logs/g1600_1.txt``).

The tree came out identical to g1600-a1's, and the run was stopped after
the tree. A skew limit of 48 ps would let the port registers drift from the
mean by more than the 31 ps that sign-off's clock check allows at 625 ps,
and g1600-a1 left no family that needed the skew, so the lever was not
taken further.

The second lever (placing the compensation and channel buffer cluster
before the tree) and the fourth (new gather clocks) were not tried: no
family of g1600-a1 missed at the routed stage, and the gather met with at
least 18.9 ps on every bank.

g1600-a3: ECO stage on the routed database
------------------------------------------

The plan's fifth lever. ``flow/g1600/route_eco.tcl`` reads the routed
database, extracts it, repairs setup with a 2 ps margin and hold, and
routes the touched nets again. Repair first made no change at all (rows
marked ``x`` in its log), because it weighed the area of every step
against the slack. Its log reports that further steps gained less than
they cost, since at this slack 1% of the period was worth 2.8% of area
(``tools/logs/g1600_1.txt``). With area weighed less, letting repair spend
20% of area for 1% of the period (``eco_area_per_period`` in
``flow/g1600/settings.tcl``), it still made no change. The stage therefore
swaps the LVT and RVT cells of each path under the margin, capture flops
included, to their SLVT twins in place.
A twin has the same footprint and pins, so no net is routed again::

    eco: 18 cells to SLVT on paths under 2 ps
    worst slack max 2.1

The hold repair of the same stage padded 20 narrow endpoints with 15
buffers. The fill stage then reads this database.

=====================  ==========  ========  =====  ========  ====  =====
run                    worst (ps)  TNS (ps)  hold   overflow  DRC   SLVT
=====================  ==========  ========  =====  ========  ====  =====
g1600-a1 placed        -53.9       -12,881   n/a    0         n/a   23.1%
g1600-a1 routed        -0.012      -0.0      8.7    0         0     23.8%
g1600-a2 tree          as a1       as a1     as a1  n/a       n/a   n/a
g1600-a3 routed, ECO   +2.1        0.0       8.7    0         0     23.9%
=====================  ==========  ========  =====  ========  ====  =====

The final DEF of g1600-a3 has the MD5 digest
6326e7b4785b589b8a53fdd96a24c35c, the same in two builds from the same
inputs.

Checks of g1600-a3
------------------

Every own check of the grade passed on this layout
(``make g1600-own-checks``): the four-state check on the patched RTL, the
floorplan and scan check (outline 461.16 x 230.58 um, 926 pins, the south
order, 20 chains of 543 and 1,276 to 1,277 flops), the SLVT share (23.9%),
the scan shift through all 20 chains with no mismatch, the proof of the
final netlist against the patched RTL, the read-back of the hand-off views
(928 pins, 0 unreachable, the four SDCs read cleanly) and the insertion
delay::

    insertion SS: mean 290.9 ps against 283.1 ps, difference +7.7 ps, within the limit of 10 ps
    insertion FF: mean 164.8 ps against 160.3 ps, difference +4.6 ps, within the limit of 10 ps

The patched bench passed its eleven runs in the simulator at 0.625 ns
(``make g1600-bench``). The gather at 625 ps, on extracted wires
(``make g1600-gather-report``; the lead is the lane registers' mean arrival
less the bank's)::

    bank    SRAM lead select lead     SRAM setup   select setup     (SS)
    0            61.5        7.5           18.9           26.7
    3           112.1       21.7           54.3           41.4
    5            46.0        2.9           23.8           43.0
    7            82.1       -5.2           24.7           23.0
    bank    SRAM lead select lead    select hold select to energy   (FF)
    3            58.9       10.8           24.6             87.4
    7            41.2       -8.0           64.6            141.8

The whole sign-off of this layout is in the record of the sign-off runs of
release 1.2.

.. image:: g1600_1.png
