route-2: shift mode, scan enable and SRAM clock fixes
=====================================================

``route-2`` is a full run from synthesis to GDS after the three fixes that
``route-1`` called for, on the same RTL. It is recorded at three stages as
``place-3``, ``cts-3`` and ``route-2``.

Fixes
-----

* ``repair_design`` runs with ``scan_en`` and ``scan_mode`` freed from case
  analysis, in placement and on the global routes, and puts the case
  analysis back afterwards. With the case analysis lifted, no pin of the
  scan enable tree is over the 320 ps limit (the energy units' gates see
  140 to 211 ps at SE), where ``route-1`` had 454 ps.
* A stage after the first detailed route reads the shift-mode constraints,
  repairs hold and removal on extracted wires and routes the touched nets
  again. The functional repair on extracted wires follows it. On a copy of
  ``route-1`` this took the scan input hold from -41.5 to 10.0 ps and the
  removal at the reset synchronizers from -16.1 to 34.9 ps.
* The freed scan enable changed the placement, and with the new tree the
  two-pass choice of the SRAM clock feed failed: banks 0, 2, 4, 6 and 7
  were clocked 13 to 80 ps after the lane registers. A far feed brings a
  wire that the first pass did not measure. Each bank now starts on the
  nearest ungated tree net, which measures the delay of the buffer and the
  macro pins. The feeds within 150 um are ranked by their arrival plus that
  delay plus 0.3 ps per um of wire, and the best six are tried and
  measured.

SRAM clock
----------

At the tree (placement estimates), the lead of each bank's macros over the
lane registers' mean is:

=====  =====  =====  =====  =====  =====  =====  =====
bank   0      1      2      3      4      5      6      7
=====  =====  =====  =====  =====  =====  =====  =====
ps     27.8   102.8  57.7   101.3  102.2  36.2   105.6  39.1
=====  =====  =====  =====  =====  =====  =====  =====

Banks 0, 5 and 7 sit at corners of the die where no early tree net lies
within reach, so they keep a smaller lead. Ten trials in place of six gave
the same choice. On extracted wires the macros lead by 52 to 122 ps at SS
and 18 to 66 ps at FF, and the gather path into the lane registers has
40.5 ps of setup slack.

Timing on extracted wires
-------------------------

Worst setup slack at SS by unit (ps): ``u_out_comp`` 8.6, ``u_bank_1`` and
``u_bank_6`` (energy) 14.5, ``g_engine[0]`` 14.6, ``u_bank_3`` 15.9,
``u_empty_pair`` 18.8. Hold at FF is 8.0 ps at worst, inside the energy
unit of bank 3. No slew, capacitance or fanout limit is broken.

Clock arrivals at the port registers, in ps from the mean of the clock's
registers (late at SS, early at FF):

========================  =====  ===============  ===============
group                     pins   SS min to max    FF min to max
========================  =====  ===============  ===============
core_clk registers        24251  -22.5 to 28.9    -16.7 to 22.1
cube inputs               264    -15.0 to 3.6     -2.9 to 8.1
candidate inputs          33     -13.3 to -6.3    -6.6 to -1.4
result outputs            515    -19.0 to -7.2    -10.0 to -5.2
ready outputs             3      -14.6 to -7.2    -6.2 to -2.8
ring_clk registers        545    -6.5 to 4.6      -3.8 to 2.9
========================  =====  ===============  ===============

Figures
-------

============  ======  ====  =====  ========  ===  ========  =======  =====
run           worst   TNS   hold   overflow  DRC  area      cells    SLVT
============  ======  ====  =====  ========  ===  ========  =======  =====
route-1       16.0    0.0   7.4    0         0    64,340    126,894  24.0%
place-3       2.6     0.0   10.8   0         n/a  62,823    111,361  22.2%
cts-3         11.2    0.0   5.5    n/a       n/a  63,477    117,134  24.0%
route-2       8.6     0.0   8.0    0         0    63,998    122,951  23.8%
============  ======  ====  =====  ========  ===  ========  =======  =====

Hold buffers: 5,493 at the tree, 4,754 on the global routes, 1,088 in shift
mode and 65 in the last repair, 11,400 in all. The global route's first
pass left 15,992 tracks short, which its extra passes cleared. Detailed
routing reached no violations on its eighth pass, and the two incremental
routes after it ended with none. The floorplan check passes on
``final.def`` and the SLVT count on the final netlist is 23.8%.

Sign-off on route-2
-------------------

Sign-off's own checks ran on ``final.def`` with their own extraction::

  signoff run signoff/ddm_demux.toml --only slack,clocks,electrical --out build/signoff-route

Every slack item passed (45, setup, hold, recovery, removal, gating and
pulse width in both modes at SS, TT and FF), and so did every electrical
item (13) and every clock item (16)::

  figures: period_ns=0.6667 setup_slack_ns=0.015197 hold_slack_ns=0.007851
  pass port_skew/func/SS/core_clk | 0.012008 ns (at most 0.033335), u_result_tx.res_tdata[147]$_DFF_P_/CLK
       at 0.26, mean 0.272; 0 of 815 port registers over
  pass slew/func/TT | 29.986 ps (at most 60), u_bank_2.u_energy.ones_q[40]$_DFF_P_/CLK; 0 of 24796 pins over

The worst port register lies 12 ps from the mean at SS and 9 ps at TT and
FF, the result registers behind the ``res_tready`` gate included. The only
failures left in the three checks are the pending rows
``ddm_demux:slack``, ``ddm_demux:clocks`` and ``ddm_demux:electrical``,
under which nothing fails any more, so they must go. The early run on ``place-3``
(``early-3``) passed lock, placement, sdc, constrained and exceptions.

Unchecked
---------

* The flow's own reports time the functional mode only. Shift mode is
  judged by sign-off.
* Figures that rest on the SRAM view are estimates.
