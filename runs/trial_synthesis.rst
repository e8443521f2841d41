Trial synthesis: engine count
=============================

We synthesized the full RTL at the slow corner (SS) once for each allowed
engine count, with registers kept and the instantiated clock gates left in
place, to choose ``ENGINES``. The counts at two and three engines come from
scratch copies of the RTL with only ``ENGINES`` changed in the package. The
functional SDC was the one with the crossing bounds of this round.

Results
-------

=========  ========  =========  ============  ===========  ==========  =====
ENGINES    cells     registers  area (um2)    logic (um2)  SLVT share  gates
=========  ========  =========  ============  ===========  ==========  =====
1          96,806    24,796     58,853        14,165       12.3%       85
2          101,591   25,308     59,537        14,849       12.7%       86
3          108,814   25,820     60,303        15,615       14.3%       87
=========  ========  =========  ============  ===========  ==========  =====

The area includes the sixteen macros (44,688 um2 by their LEF outline).
Logic is the area of the standard cells alone. The cell count includes the
macros. The SLVT share is our own count on the netlist and ignores the
macros.

An earlier trial on the RTL as it stood before the last changes to the FFT,
output and result units gave 95,460, 102,524 and 107,190 cells with the
same register counts. The synthesis is repeatable: two runs on the same
inputs gave the same netlist.

Decision
--------

* One engine takes 4.7% fewer cells than two and 11% fewer than three. All
  three fit the 110,000 cells that sign-off handles in one level, and all
  lie under the size check's ceiling.
* The area moves little with the engine count, because the macros hold 76%
  of it. The outline therefore hardly depends on this choice.
* ``ENGINES = 1`` stands. The candidate interval is then 288 cycles.

Synthesis estimates
-------------------

Synthesis reports the clock as missed by about 40 ps at every engine count,
on its own estimate of wires and clock tree. Its latest path runs from the
core reset synchronizer (``u_core_reset_sync.stages[1]``) through the
combinational masking of ``cube_tready``, ``cand_ready`` and ``res_tvalid``
to the pins. The placed timing of that path meets with about 50 ps to spare
(``place-2``), so synthesis overestimates it.

Unchecked
---------

* Synthesis counts no scan flops, clock tree or hold buffers. The cell count
  grows by about 26% to the clock tree stage (``cts-2``).
