scan-1: shift through every chain
=================================

``make scan-shift`` traces each chain in the final netlist from
``scan_out[i]`` back to ``scan_in[i]`` through the scan flops' SI and QN
pins and any buffers and inverters on the way, then shifts patterns of
zeros, ones, alternating bits and pseudo-random bits through all twenty
chains at once in the simulator, in shift mode with both resets held
inactive. Each scan output must give the input bit of exactly the traced
number of cycles earlier, at the traced polarity. The simulation has no
cell delays, so each flop's output is delayed by 50 ps in the generated
copy of the netlist; hold in shift mode is left to the timing runs.

Run on the final netlist of ``route-5`` (commit 8660b68 and the scripts of
this record)::

    scan-shift: build/equiv-netlist/final.v: 124715 cells, 20 chains traced
    scan-shift: 24792 flops on the chains, 4 off them
    scan-shift:     0 posedge ring_clk    543       4         0    odd    6243          0
    scan-shift:     1 posedge core_clk   1276     143        64   even    5510          0
    scan-shift:    19 posedge core_clk   1277     494        12    odd    5509          0
    SCAN-SHIFT PASS

The four flops off the chains are the two stages of each reset
synchronizer. Chains 1 to 19 hold 1,276 or 1,277 flops, chain 0 the 543
``ring_clk`` flops. The simulation takes 4 s, the whole check about 25 s.

Bad inputs
----------

``make scan-shift-bad`` runs the check on a copy of the netlist with one
fault put in, and must fail. Both faults failed on the final netlist:

==========================================  =========================================================
fault                                       result
==========================================  =========================================================
two scan inputs of chain 4 swapped          426 scan flops on no chain (found by the trace)
test enable of the FFT's clock gate tied    5,509 to 5,510 mismatches on each of chains 2 to 15
low                                         (found by the simulation, the outputs read unknown)
==========================================  =========================================================

A missing netlist, a one-second time-out, a simulator that exits with an
error, an unparsed netlist line, a cut scan net and a core flop moved to
``ring_clk`` were also tried once each by hand, and each failed the check;
those are not kept as targets.

Not checked: that chain 0 is the ``ring_clk`` chain (the report prints
each chain's clock, and the floorplan check requires chain 0 on ``ring_clk`` and the others on ``core_clk``).
