so-full1: first whole sign-off run
==================================

``so-full1`` is the first run of every sign-off check, in both modes, on the
``route-1`` layout (RTL of commit 892ee6f). It ran with four jobs and took
2 hours 11 minutes. The limits and the configuration were those of that
day, with no power sources, so the drop was taken over the M9 pins.

Result
------

Closed: lock, design, bench, coverage, size, structure, equiv, rtl,
placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, clocks, sdc, constrained and exceptions. Failures that the
pending list then named for other reasons, or no longer needed, were
trimmed from it afterwards.

Open after the run::

    fail synth/test=workload,seed=1: fails from ones: BENCH FAIL 335 ns: res_tlast is 1 on beat 0 of a packet
    fail reset/core_rst_n: core_rst_n reaches g_engine[0].u_hyp_engine.u_gate.u_icg.ENA, which is no flip-flop ... and 846 more
    fail rule/M7.W.2: 22 of 'Max. horizontal width of M7 : 640nm' at (230.58, 89.62) ...
    fail setup/func/SS: -0.004342 ns, cube_tdata[246] to u_cube_ingest.pin_beat[246]$_DFF_P_/D; 92 of 53929 endpoints miss
    fail slew/func/SS: 4 pins over; worst sram_clock_buffer_731762/A 0.648 ns (at most 0.32)

Causes and fixes
----------------

* gatesim: the netlist runs start every flop at one. The testbench's
  packet monitor judged ``res_tlast`` before the first reset had ended, so
  a flop's start value read as a protocol error. The monitors now judge
  outputs only after the first reset.
* crossings: the scan bypass of the reset synchronizer was written as a
  multiplexer, and synthesis mapped it with a consensus term, so the reset
  pin reached 849 clock gate enables through logic that the check could
  not see as a synchronizer output. The bypass is now two kit cells
  (an inverter and an AO22) instantiated in ``ddm_reset_sync``.
* drc: the M6 to M8 via arrays of the grid left M7 landings wider than
  0.64 um. The connection is now single V6 and V7 stacks every 0.32 um
  (``route-3``, *drc_1*).
* slack: 92 cube input ports missed setup by up to 4.3 ps at SS on
  ``route-1``. ``route-2`` met setup by 15.2 ps in the flow's extraction.
* electrical: four SRAM clock feed buffers saw 0.65 ns input slew from far
  feed nets. The feed choice was rewritten (*route_2*).

Figures
-------

=====================  ==============
figure                 so-full1
=====================  ==============
setup slack, SS        -4.3 ps
hold slack             +7.0 ps
power at workload      192.2 mW
of it SRAM             164 mW
IR drop (M9 pins)      2.17 %
synthesized cells      95,207
wire length            1.368 m
=====================  ==============

Not checked in this run: the scan shift through the chains, which the
command does not trace, and the drop against the bump array.
