place-1 and place-2: first placements of the full RTL
======================================================

``place-1`` was the first run of the full RTL through scan swap, global
placement, stitching and detailed placement. ``place-2`` is the same flow on
the RTL after the last changes to the FFT, output and result units, with the
fixes below. Timing is at SS with scan flops, clock gates, 5% OCV, 10% on
the SRAM view and 20 ps of setup uncertainty, on ideal clocks and placement
estimates of the wires.

Floorplan
---------

The synthesized cells (14,823 um2) and macros (44,688 um2) at 56% give a
die of 461.16 x 230.58 um. The centre column came out at the full 100 um.
Two gaps beside macros narrower than a tap pair were blocked. The floorplan
check passes every item on both runs: outline, starting utilization (0.559
and 0.560), macro rows and orientation, 14 um bank channels, keep-outs, 926
pins on their sides, the south-edge order of 814 pins, ``core_clk`` at the
middle of the north edge, 20 chains from ``scan_in`` to ``scan_out`` and
routing layers M2 to M7.

Scan
----

24,792 flops were swapped to SDFH and four reset synchronizer flops stay
off the chains. Stitching by location gave chain 0 with the 543 ring clock
flops and chains 1 to 19 with 1,276 or 1,277 core flops each.

Worst paths
-----------

In ``place-1`` the only failing paths (22 endpoints) were in the output
compensation::

  Startpoint: u_out_comp.u_phasor.p[5]$_DFF_P_
  Endpoint: u_out_comp.gen_rotator[0].u_cmul.im_cos_low[21]$_DFF_P_
     3   10.0   69.1   75.0   75.0 ^ u_out_comp.u_phasor.p[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     ...   five inverters of fan-out buffering, 97 ps
     1    1.5   41.2   27.9  232.8 v _133385_/CON (FAx1_ASAP7_75t_SL)
     ...   15 cells of partial products and adder
                             -18.5   slack (VIOLATED)

Each phasor bit feeds the partial products of the four rotators, so the
path spends 97 ps buffering one register's fan-out before a 16 by 14
product and its adder (22 cells in all). The lane registers of the gather
path had 26 ps, measured on ideal clocks.

Worst slack by unit in ``place-2`` (ps):

=======================  =====  =======================  =====
unit                     slack  unit                     slack
=======================  =====  =======================  =====
``u_out_comp``           15.4   ``u_hyp_select``         24.4
``u_bank_3`` (energy)    17.0   ``u_empty_pair``         24.8
``u_bank_2``             17.9   ``u_rx_fft``             27.1
``g_engine[0]``          21.0   ``u_spectrum_buf``       29.0
``u_cfg_cdc``            21.5   ``u_band_rotate``        34.6
=======================  =====  =======================  =====

The output compensation is still the tightest unit. Its margin moved by 34 ps
between the two runs, so the multiply stage is not safe. A copy of the
phasor register for each rotator in the RTL would take the fan-out buffering
off the path.

Congestion and picture
----------------------

Global routing on the placed design ends with no overflow on both runs
(M2 to M7, 15% of the tracks used, M6 the fullest at 27%). The first pass
left 999 tracks short on 907 gcell edges in ``place-1`` and 13 in
``place-2``, which the extra iterations cleared. The picture
(``make place-report``, ``build/flow/reports/4_placed.png``) shows the
centre column full from the middle channel to the south band, logic
spilling into the middle channel and the channels of banks 1, 3 and 6, the
south band filled with the cube, candidate and result pin registers, and
the north band nearly empty apart from the ring node above the centre
column.

Fixes taken into ``place-2``
----------------------------

* The crossings are bounded at the synchronizers' first stages and at the
  two holding registers, instead of from clock to clock, so that a crossing
  that was not designed would show up as a timing failure.
* The scan swap no longer reads the constraints, because the timer dropped
  the exceptions of each flop that the swap rebuilds.

Figures
-------

=========  ======  ======  =====  ========  =======  ===========  =====
run        worst   TNS     hold   overflow  cells    area (um2)   SLVT
=========  ======  ======  =====  ========  =======  ===========  =====
place-1    -18.5   -148.8  9.8    0         112,329  62,865       22.8%
place-2    15.4    0.0     13.9   0         114,158  62,981       24.0%
=========  ======  ======  =====  ========  =======  ===========  =====

Worst is the worst setup slack. Hold is at SS on ideal clocks here, so it says little until the clock tree
is built.
