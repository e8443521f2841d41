cts-1 and cts-2: clock tree, SRAM clock and hold
================================================

``cts-1`` was the first clock tree of the full RTL. The tree met its own
skew aim, but hold repair added 10,048 buffers and the port registers of the
cube stream sat outside the port skew limit at FF. Its database was not
kept, and it ran while the FFT, output and result units were being changed,
so which of the two RTL versions it saw is not recorded. ``cts-2`` is the
tree after the three fixes below, on ``place-2``.

What went wrong
---------------

The tree builder reported a skew of 25.6 ps at SS, but the cube pin
registers were clocked 46 ps after the mean of all registers at FF, so every
cube input missed hold by up to 49 ps::

  Startpoint: cube_tdata[39] (input port clocked by core_clk)
  Endpoint: u_cube_ingest.pin_beat[39]$_DFF_P_
    19.0  102.6 ^ u_rx_fft.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)      reference register, 4 buffers behind a gate
    24.2  224.6 ^ clkbuf_leaf_28_core_clk/Y (BUFx8_ASAP7_75t_SL)      pin register, 9 buffers, no gate
                 -49.2   slack (VIOLATED)

The clock gates come from synthesis in RVT while the tree is built of SLVT
buffers. RVT slows down more than SLVT from FF to SS, so the builder, which
balances at SS, gave the free branches more buffers than the gated ones. At
FF the gated branches, which hold most registers, then ran ahead. The mean
followed them, and the free port registers fell behind it. The same spread
gave 2,929 hold misses at FF before repair.

The SRAM clock pins were hung on the tree net whose arrival was nearest to
100 ps before the lane registers, but that pick left out the buffer and wire
that followed it. A BUFx4 drove both 25 fF clock pins of a bank from up to
100 um away, and bank 5's macros were clocked at 307 to 348 ps, later than
the lane registers (324 ps), not earlier. The write data into the macros
then missed hold by up to 27 ps. The query for feed nets could also have
picked a net behind a clock gate.

Fixes
-----

* Every clock gate takes the SLVT version of its cell before the tree is
  built, so gated and free branches scale alike between the corners.
* The SRAM buffer is a BUFx12f beside the clock pins. For ``cts-2`` the feed
  was picked in two passes: the first assumed 40 ps for the buffer and its
  wire, the second moved each buffer to the feed that the measured delay
  called for. Only nets that reach the clock pin through buffers alone are
  fed from. That method failed on a later tree (see ``route-2``) and was
  replaced by trials that are measured.
* The SLVT budget leaves the clock network alone. It had turned clock gates
  and the SRAM clock buffers back to LVT after the tree was built.

Figures
-------

=========  ======  ======  ======  ============  ========  =======  =====
run        worst   TNS     hold    hold buffers  cells     area     SLVT
=========  ======  ======  ======  ============  ========  =======  =====
cts-1      9.3     0.0     5.1     10,048        n/a       n/a      n/a
cts-2      10.8    0.0     6.9     6,272         121,653   63,766   23.9%
=========  ======  ======  ======  ============  ========  =======  =====

Worst setup slack and TNS are at SS, hold at FF, both on placement estimates with the
propagated tree. The ``cts-1`` figures are the repair's own, since the stage
stopped in its report before saving.

Clock arrivals of ``cts-2`` (``make cts-report``), in ps from the mean of
the clock's registers, late at SS and early at FF:

========================  =====  ===============  ===============
group                     pins   SS min to max    FF min to max
========================  =====  ===============  ===============
core_clk registers        24251  -23.3 to 29.4    -19.7 to 25.1
cube inputs               264    -10.5 to 29.2    -7.3 to 24.5
candidate inputs          33     -5.7 to 11.3     -0.6 to 16.0
result outputs            515    -18.6 to 10.2    -8.8 to 15.9
ready outputs             3      8.5 to 10.4      9.9 to 15.9
ring_clk registers        545    -4.5 to 3.3      -2.6 to 4.8
========================  =====  ===============  ===============

Every group of port registers lies within 33 ps (5% of the period) of the
mean at both corners, the result registers behind the ``res_tready`` gate
included. The mean arrival of ``core_clk`` is 321.6 ps at SS.

The SRAM clock pins arrive 71 to 122 ps before the lane registers' mean at
SS and 25 to 64 ps before it at FF. The lead varies by bank because only
existing tree nets can feed the buffers: bank 5 got the least (52 ps at the
stage's own count). With it the gather path into the lane registers has
43 ps of slack at SS, against 26 ps on ideal clocks.

Unchecked
---------

* All figures rest on placement estimates and on the macro's typical-only
  view with its 10% derate, so the SRAM arrivals and the gather slack are
  estimates.
* Hold repair at FF used a margin of 5 ps for the step to extraction.
