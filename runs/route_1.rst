route-1: routing, repair on extracted wires, fill and GDS
=========================================================

``route-1`` takes ``cts-2`` through global routing with repair, detailed
routing, a repair on extracted wires with an incremental route, fill and the
GDS merge. Every figure below comes from one ``make`` run of all stages on
the same RTL as ``place-2`` and ``cts-2``. The flow is repeatable: two runs
from the same inputs gave the same placement and clock tree figures.

Routing
-------

The first global route left 13,930 tracks short on 6,435 gcell edges, and
six extra passes cleared them (M2 to M7, 15.6% of the tracks used). Repair
on the global routes added 4,941 hold buffers at FF and raised the SLVT
share to 28.7%. The budget step then turned the 5,922 SLVT cells with the
most slack back to LVT. Detailed routing reached no violations on its
sixth pass (11,889, 3,777, 1,561, 681, 370, 0) and took under a minute.

A false alarm on hold
---------------------

The first report of the routed design showed hold missing by 16.7 ps at FF
at the cube pin registers and the banks' write data. The extraction had not
reached the timer: the tool times extracted wires only after the SPEF has
been written and read back, and until then it timed the layout with no wire
load at all. The mean clock arrival of 175 ps in that report, against
322 ps on the placement estimate, gave it away. Both the report and the
repair stage now write the SPEF and read it back. On extracted wires the
routed design meets hold with 7.4 ps to spare before any further repair.

The repair stage on extracted wires stays as a guard. On this run it found
no hold miss of its own and added 229 hold buffers during setup repair to
keep a margin. The incremental route then cleared 28 violations in four
passes.

Timing on extracted wires
-------------------------

Worst setup slack by unit at SS (ps), with 5% OCV and 20 ps of uncertainty:

=======================  =====  =======================  =====
unit                     slack  unit                     slack
=======================  =====  =======================  =====
``g_engine[0]``          16.0   ``u_result_tx``          23.0
``u_out_comp``           17.3   ``u_empty_pair``         23.8
``u_bank_5`` (energy)    19.6   gather (lane registers)  57.0
``u_bank_6``             20.8   ``res_tready`` to gate   48.8
=======================  =====  =======================  =====

Hold at FF is 7.4 ps at worst, on a scan input
(``u_bank_1.u_energy.ones_i[33]/SI``). No slew, capacitance or fanout
limit is broken.

Clock arrivals at the port registers, in ps from the mean of the clock's
registers (late at SS, early at FF):

========================  =====  ===============  ===============
group                     pins   SS min to max    FF min to max
========================  =====  ===============  ===============
core_clk registers        24251  -28.1 to 30.3    -22.8 to 25.0
cube inputs               264    -11.8 to 18.3    -8.6 to 17.3
candidate inputs          33     -5.7 to 3.6      0.0 to 10.1
result outputs            515    -24.4 to 0.8     -11.2 to 9.5
ready outputs             3      0.8 to 3.7       6.6 to 9.5
ring_clk registers        545    -4.2 to 3.4      -2.9 to 4.2
========================  =====  ===============  ===============

The mean arrival of ``core_clk`` is 310 ps at SS and 182 ps at FF. The SRAM
clock pins arrive 78 to 131 ps ahead of the lane registers at SS and 30 to
72 ps ahead at FF.

Sign-off on route-1
-------------------

Sign-off's own slack, clock and electrical checks ran on ``final.def``
with their own extraction::

  signoff run signoff/ddm_demux.toml --only slack,clocks,electrical --out build/signoff-route

Every functional item passed at SS, TT and FF, with hold at 7.1 ps at FF
against the flow's 7.4. These failed, all in shift mode or on the scan
enable::

  fail hold/shift/FF: -0.04005 ns (at least 0), scan_in[18] to u_bank_5.write_data[220]$_DFF_P_/SI;
       19 of 53710 endpoints miss, by 0.3951 ns in all
  fail removal/shift/FF: -0.012408 ns (at least 0), core_rst_n to u_core_reset_sync.stages[0]$_DFF_PN0_/RESETN
  fail slew/func/SS: 65 pins over; worst u_bank_5.u_energy.u_gate.u_icg/SE 0.4155 ns (at most 0.32)

The flow repairs under the functional constraints only. There the scan
inputs are held and cut for hold and the reset pins have no hold check, so
nothing repaired the path from ``scan_in`` to the first flop of a chain or
the removal check at the reset synchronizers. Both modes also hold
``scan_en`` constant, and repair leaves a constant net as it is, so the
scan enable tree reached the clock gates' SE pins at 450 ps of slew. These
are fixed in ``route-2``.

Fill and GDS
------------

Fill takes the fill cell of each threshold, so that the implant layers
stay continuous (1,240,324 cells of one or two sites). The GDS merge takes
the standard cells' layouts from the platform. The SRAM macro has no
layout there, so its cell is empty in the GDS, as in a stock block. The
merge fails on any other empty cell.

Figures
-------

============  ======  ====  =====  ========  ===  ========  =======  =====
run           worst   TNS   hold   overflow  DRC  area      cells    SLVT
============  ======  ====  =====  ========  ===  ========  =======  =====
cts-2         10.8    0.0   6.9    n/a       n/a  63,766    121,653  23.9%
route-1       16.0    0.0   7.4    0         0    64,340    126,894  24.0%
============  ======  ====  =====  ========  ===  ========  =======  =====

The ``cts-2`` figures are on placement estimates and the ``route-1``
figures on extracted wires, so the gain in setup slack comes from the
extraction as much as from the repair. The floorplan check passes on
``final.def`` (14 of 14 items), and so does the SLVT count on the final
netlist (24.0%).

Unchecked
---------

* The figures are the flow's own timing with the platform's extraction
  rules. Sign-off extracts afresh and has the last word.
* The hold buffers add up to 11,452 (6,282 at the tree, 4,941 on global
  routes, 229 after routing), about 9% of the cells. We did not try to
  reduce them.
* The GDS was not run through DRC or LVS here.
