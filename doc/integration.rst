Mayhaw-DDM integration notes
============================

``ddm_demux`` is the Doppler-division MIMO demultiplexer of the radar
processor, delivered as one flat ASAP7 hard macro of 461.16 x 230.58 um
(106,334 um2) that holds sixteen ``fakeram7_256x256`` macros. The data path
runs on ``core_clk`` at 1.5 GHz (666.7 ps) in releases 1.0 and 1.1 and at
1.6 GHz (625 ps) in release 1.2, the 1.6 GHz grade. Configuration arrives
over a daisy-chained register ring on ``ring_clk`` at 100 MHz, which is
asynchronous to ``core_clk``. The three wide interfaces sit on the south edge
and abut the cube fabric, and the ring, clock, reset and scan pins sit on the
north edge. Signals are routed on M2 to M7, and M8 and M9 carry power only.
The function is in the specification (*Mayhaw-DDM specification*), the ports
and registers in the interface note (*Mayhaw-DDM interface*) and the layout
in the physical design note (*Mayhaw-DDM physical design*).

Releases
--------

Release 1.1 is an ECO on the routed release 1.0 layout. Its ports, pins and
pin order, outline, clock tree and placed cells are those of release 1.0, and
only the views are written again. Release 1.2 is not an ECO. It is the
1.6 GHz grade of release 1.1, with the same function, synthesized for a
625 ps ``core_clk`` and laid out afresh inside release 1.1's outline and pins,
so that it drops into the same place in the chip. The floorplan, the pins, the
port budgets and the bump array below hold for every release. Where release
1.2 differs, it is stated beside the 1.5 GHz figures.

=======  =========================================================================
release  what changed for the integrator
=======  =========================================================================
1.0      First hand-off.
1.1      ``DROPPED`` and ``FRAME_ERRORS`` saturate at 0xFFFF until a core reset,
         where release 1.0 wraps them modulo 2^16. Software that polls them must
         read 0xFFFF as 65,535 losses or more. No port, pin, timing budget or
         other register changes. The views come from the ECO's database
         (``make eco1-handoff``, in ``build/eco1/handoff``).
1.2      The 1.6 GHz grade of release 1.1: ``core_clk`` at 625 ps, with the
         function, registers, ports and pins of release 1.1. It is built with
         ``make g1600``, and its views carry the grade's name
         (``make g1600-handoff``, in ``build/g1600/handoff``).
1.3      The compact derivative of release 1.1 for the cost-reduced chip:
         ``core_clk`` at 1.5 GHz, the function, registers and ports of
         release 1.1 in a die of 423.36 x 211.68 um, with new pin positions
         (Compact derivative). It is built with ``make compact``, and its
         views carry its name (``make compact-handoff``, in
         ``build/compact/handoff``).
1.4      The spare-cell base: release 1.3 laid out again in its die with
         clusters of spare cells, with release 1.3's function, pins and mean
         clock arrivals (Spare-cell base). Its views carry its name
         (``make spares-handoff``).
1.5      A metal-only fix on release 1.4. ``FLAGS`` bit 3 (``new_losses``)
         shows losses since the last read of ``FLAGS`` with data bit 3 set,
         and either reset sets it. Cells, pins, clock tree and the ``ID``
         register are release 1.4's (Metal-only fix).
1.6      Release 1.5's function with the cube stream held before a tile's
         first beat while no half is free, so ``cube_tready`` also falls
         after a beat with ``cube_tlast`` when no half is left for the next
         tile. Laid out afresh in release 1.4's die with its pins, spare
         clusters and mean clock arrivals, and timed with the SRAM's corner
         derates (Release 1.6). Its views carry its name
         (``make eco3-handoff``).
=======  =========================================================================

Release 1.2
~~~~~~~~~~~

These stay as in release 1.1:

* Ports, pin positions and pin order, the outline and the abstract's signal
  and supply pins.
* The bump array, the register ring and its registers, the function and the
  cycle counts of the pipeline.
* Scan (20 chains, chain 0 on ``ring_clk``), the two modes, the routing
  layers and ``ring_clk``.
* The port budgets in picoseconds and the clock uncertainties.

These differ:

* ``core_clk`` is 625 ps, so an interface has about 42 ps less of its cycle
  for the pin wire and the port register (Port budgets).
* The timing models hold the grade's arcs and are named
  ``ddm_demux_1600_SS``, ``ddm_demux_1600_TT`` and ``ddm_demux_1600_FF``.
  The hand-off SDCs hold the grade's period and arrivals (Hand-off
  constraints).
* Power and static drop rise with the clock (Drop and power).
* The clock tree is built afresh. Its mean ``core_clk`` insertion delay
  stays within 10 ps of release 1.1's at SS and FF, so that the chip's clock
  tree, balanced for release 1.1, need not change (Clock insertion delay).
* The netlist, the parasitics, the layout and the order of the scan chains
  are those of the grade's own layout.

The README names the commit of each release.

Pins
----

Each signal pin is an M5 shape of 0.024 x 0.6 um on the M5 track grid
(0.048 um pitch, 0.012 um offset), at the die edge, with the outermost pins
4 um from the corners to the nearest track. The east and west edges carry no
pins. The positions below are computed from the pin placement in
``flow/scripts/floorplan.tcl`` and are pin centres in um from the south-west
corner of the die. The abstract LEF holds the position of each pin.

South edge
~~~~~~~~~~

The south edge carries 814 pins in the port order of the cube fabric, each
bus with bit 0 to the west. The script spreads the cube and candidate pins
evenly from 4.00 to 227.58 um and the result pins from 229.58 to 457.16 um,
then moves each pin to its nearest track. The nominal step is therefore
0.750 um in the first span (0.720 or 0.768 um on the tracks) and 0.443 um in
the second (0.432 or 0.480 um).

====================================================  =====  ==================
group, west to east                                   pins   x (um)
====================================================  =====  ==================
``cube_tdata[0]`` to ``cube_tdata[255]``              256    3.996 to 195.324
``cube_tuser[0]`` to ``cube_tuser[5]``                6      196.092 to 199.836
``cube_tvalid``, ``cube_tlast``, ``cube_tready``      3      200.556 to 202.092
``cand_data[0]`` to ``cand_data[31]``                 32     202.812 to 226.092
``cand_valid``, ``cand_ready``                        2      226.812 to 227.580
``res_tvalid``, ``res_tlast``, ``res_tready``         3      229.596 to 230.460
``res_tdata[0]`` to ``res_tdata[511]``                512    230.892 to 457.164
====================================================  =====  ==================

The control pins of all three interfaces therefore lie between 200 and
231 um, over the centre column of the block (180.6 to 280.6 um).

North edge
~~~~~~~~~~

The north edge carries 112 pins. ``core_clk`` sits at the middle of the die,
the register ring and chain 0 form one group west of it, and the scan pins of
each core chain sit over the strip of the die that the chain covers. The
script places these pins 0.5 um apart within a group and keeps at least four
tracks (0.192 um) between neighbours, so the steps on the tracks are 0.480 or
0.528 um.

.. list-table::
   :header-rows: 1
   :widths: 60 8 22

   * - group, west to east
     - pins
     - x (um)
   * - scan pins of chains 1 to 8
     - 16
     - 11.868 to 182.268
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to
       ``ring_in_data[31]``, ``ring_out_data[0]`` to ``ring_out_data[31]``,
       ``ring_out_valid``, ``scan_in[0]``, ``scan_out[0]``
     - 70
     - 183.564 to 218.076
   * - scan pins of chain 9
     - 2
     - 219.324, 219.852
   * - ``core_rst_n``, ``core_clk``, ``scan_en``, ``scan_mode``
     - 4
     - 230.076 to 231.564
   * - scan pins of chain 10
     - 2
     - 233.340, 233.820
   * - scan pins of chains 11 to 19
     - 18
     - 254.604 to 449.292

``core_clk`` is at 230.604 um, the track nearest the middle of the die. The
die is divided into 19 strips of 24.27 um, and chain ``c`` has its
``scan_in`` 0.25 um west and its ``scan_out`` 0.25 um east of the strip
middle, (``c`` - 0.5) x 24.27 um. The middle of chain 9 falls on the ring
group and is moved 1 um past its east end, and that of chain 10 falls on
``core_clk`` and is moved 3 um east of it.

=====  ============  =============  =====  ============  =============
chain  ``scan_in``   ``scan_out``   chain  ``scan_in``   ``scan_out``
=====  ============  =============  =====  ============  =============
1      11.868        12.396         11     254.604       255.084
2      36.156        36.636         12     278.892       279.372
3      60.444        60.924         13     303.132       303.660
4      84.684        85.212         14     327.420       327.900
5      108.972       109.452        15     351.708       352.188
6      133.260       133.740        16     375.948       376.476
7      157.500       158.028        17     400.236       400.716
8      181.788       182.268        18     424.524       425.004
9      219.324       219.852        19     448.764       449.292
10     233.340       233.820
=====  ============  =============  =====  ============  =============

The supply pins are the M9 straps, described under Power.

Clocks and port budgets
-----------------------

=================================  ===========  ================  ============================
clock                              period (ps)  uncertainty (ps)  relation
=================================  ===========  ================  ============================
``core_clk``, releases 1.0, 1.1    666.7        20 setup, 8 hold  asynchronous to ``ring_clk``
``core_clk``, release 1.2          625          20 setup, 8 hold  asynchronous to ``ring_clk``
``ring_clk``                       10,000       20 setup, 8 hold
=================================  ===========  ================  ============================

In shift mode both clocks run at 10,000 ps with the same uncertainty. The
only signals that cross between the two clocks inside the block are the
request and acknowledge of the configuration and status handshakes, each
through a two-flop synchronizer. The chip therefore needs no phase relation
between the clocks.

Port budgets
~~~~~~~~~~~~

The port budgets of ``flow/constraints/func.sdc`` (``func_1600.sdc`` for
release 1.2, with the same budgets) are the time that the chip's side of an
interface may take. An input arrives at most that long after the
clock edge, and an output must be valid at its pin that long before the next
edge. The block counts both from the mean clock arrival of its
registers (the constraints take the register nearest the mean as the
reference pin). The minimum delays are 0.

=================  ====================================  ===================================  ==========  ===========
interface          inputs                                outputs                              clock       budget (ps)
=================  ====================================  ===================================  ==========  ===========
cube stream        ``cube_tdata``, ``cube_tuser``,       ``cube_tready``                      core_clk    300
                   ``cube_tvalid``, ``cube_tlast``
candidates         ``cand_data``, ``cand_valid``         ``cand_ready``                       core_clk    250
results            ``res_tready``                        ``res_tdata``, ``res_tvalid``,       core_clk    330
                                                         ``res_tlast``
register ring      ``ring_in_data``, ``ring_in_valid``   ``ring_out_data``,                   ring_clk    4,000
                                                         ``ring_out_valid``
=================  ====================================  ===================================  ==========  ===========

Release 1.2 keeps these budgets in picoseconds, because the fabric's clock
to output and its wire do not shrink with the period. At 625 ps a cube input
leaves 625 - 300 - 20 = 305 ps for the pin wire and the register's setup,
and a result output 625 - 330 - 20 = 275 ps for the register's clock to
output and the wire to the pin. Each is 41.7 ps less than at 1.5 GHz, and
the other interfaces lose as much. The port registers stay next to their
pins.

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R``. South outputs drive
4 fF (the abutted fabric) and north outputs 10 fF. Each port has a register
next to its pin, except ``res_tready``, which reaches the enable of the clock
gate of the result pin registers. In functional mode ``scan_en`` and
``scan_mode`` are held at 0, the scan inputs are held and the scan outputs
are not observed. The scan ports and the two reset pins are therefore bounded
to one period of their clock instead of given a budget.

In ``flow/constraints/shift.sdc`` every port has a budget of 4,000 ps in both
directions, with 10 fF on all outputs. The ``core_clk`` group holds
``core_rst_n``, the cube, candidate and result ports and the scan ports of
chains 1 to 19. The ``ring_clk`` group holds ``ring_rst_n``, the ring ports
and the scan ports of chain 0.

The block's sign-off judged these budgets at SS, TT and FF in both modes.
A port register may sit off the mean arrival, and we allow 33 ps (5% of the
period) for it. The worst port register was 20.5 ps from the mean in
``so-full3``. At 625 ps the allowance is 31 ps, and the worst port register
of release 1.2 was 16.1 ps from the mean at SS in ``so-r12``.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree is balanced to the block's ``core_clk`` pin, and the
port budgets count from the mean arrival of the block's registers. A grade
whose mean arrival moved would move every interface budget at the chip by as
much. Release 1.2's mean ``core_clk`` arrival, late at SS and early at FF,
must therefore stay within 10 ps of release 1.1's (``make g1600-insertion``,
the physical design note, Speed grade 1.6 GHz). On ``g1600-a1``, whose tree
the release 1.2 layout ``g1600-a3`` keeps, it is 7.7 ps later at SS and
4.6 ps later at FF, and the own checks of ``so-r12`` measured the same on
``g1600-a3`` itself (290.9 ps against 283.1 ps at SS, 164.8 ps against
160.3 ps at FF). The arrival at the
reference register of each grade is under Hand-off constraints.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDCs (``ddm_demux_func.sdc``, ``ddm_demux_shift.sdc``, written
by ``scripts/handoff_sdc.py``) restate the budgets as plain numbers against
the block's clock ports, so that they can be read without the block's layout
or the sign-off helper. They keep the clocks, uncertainties, case analysis,
drivers, loads, exceptions and derates of the sign-off SDC, each exception
with its comment. The reference point is the edge at the clock port.

The sign-off budgets count from the clock's arrival at the reference
register, and that arrival differs between the early and late timing of a
path and between corners. With ``E`` and ``L`` the early and late arrival at
that register, taken at SS for the max delays (setup binds there) and at FF
for the min delays (hold binds there), a port with budget ``B`` gets:

=========  ==========================  ==========================
direction  max delay                   min delay
=========  ==========================  ==========================
input      ``B`` + ``L`` at SS         0 + ``E`` at FF
output     ``B`` - ``E`` at SS         0 - ``L`` at FF
=========  ==========================  ==========================

An input's launch is late in setup and early in hold, and an output's capture
the other way round, which is why each bound takes the arrival that it does.
The arrivals are measured on the final layout in a session of each mode and
corner (``flow/scripts/handoff_arrival.tcl``), and the header of each
hand-off SDC lists them. On ``route-6`` they are the same in both modes:

==========  ======  =========  ========
clock       corner  early      late
==========  ======  =========  ========
core_clk    SS      249.3 ps   288.4 ps
core_clk    FF      166.7 ps   194.3 ps
ring_clk    SS      105.6 ps   128.2 ps
ring_clk    FF      68.4 ps    81.6 ps
==========  ======  =========  ========

For example, a cube input (budget 300 ps) gets a max input delay of
588.4 ps and a min input delay of 166.7 ps against ``core_clk``, and a
result output (330 ps) a max output delay of 80.7 ps and a min output delay
of -194.3 ps.

Read back with the hand-off netlist and SPEF (``make handoff-readback``), the
hand-off SDCs give the same worst slacks as the sign-off SDCs at the corners
where each bound binds: at SS the inputs' worst setup slack is 487.8 ps and
the outputs' 334.2 ps with either SDC. At FF the inputs' worst hold slack is
28.7 ps (28.6 ps with the sign-off SDC) and the outputs' 9.5 ps against
18.3 ps. The outputs differ by the 8.8 ps of clock reconvergence credit that
the sign-off SDC gets from its reference register, which the hand-off SDC,
counting from the clock port, cannot have. The hand-off SDC is therefore the
more pessimistic at hold on the outputs.

At the other two pairs, setup at FF and hold at SS, the hand-off numbers
differ from the block's budgets by the difference of the arrivals between the
corners:

* Inputs are more pessimistic there. At setup at FF an input is taken to
  arrive later than its budget allows, and at hold at SS earlier.
* Outputs are less pessimistic there by about the same amount. The block's
  sign-off covers those two pairs with the budgets proper.

The hand-off SDCs of release 1.2 (``ddm_demux_1600_func.sdc``,
``ddm_demux_1600_shift.sdc``) follow the same rules with the grade's period
and its own arrivals. These were measured in functional mode on
``g1600-a1``, which has the same tree as the release 1.2 layout
``g1600-a3``:

==========  ======  =========  ========
clock       corner  early      late
==========  ======  =========  ========
core_clk    SS      256.8 ps   301.7 ps
core_clk    FF      173.6 ps   201.4 ps
ring_clk    SS      105.6 ps   126.9 ps
ring_clk    FF      64.8 ps    77.0 ps
==========  ======  =========  ========

A cube input then gets a max input delay of 601.7 ps and a min input delay
of 173.6 ps, and a result output a max output delay of 73.2 ps and a min
output delay of -201.4 ps. Read back on ``g1600-a1``, the functional
hand-off SDC gives a worst setup slack at SS of 458.7 ps on the inputs and
252.8 ps on the outputs, and a worst hold slack at FF of 20.5 ps on the
inputs and 15.5 ps on the outputs. The views of ``g1600-a3``, read back in
the own checks of ``so-r12``, gave the same setup slacks and 20.2 ps and
15.3 ps of hold at FF.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each goes through a
two-flop reset synchronizer in its domain, which asserts the reset
asynchronously and releases it on the second rising edge of the clock after
the pin rises. All other flops have a synchronous reset or none. The pins may
come from any clock domain, because the synchronizers take care of the
release.

Each reset must be held low for at least 40 ns, as the specification states
under Clocks and resets. That is four ``ring_clk`` cycles, and 60
``core_clk`` cycles at 1.5 GHz or 64 at 1.6 GHz. A reset controller that
counts ``core_clk`` cycles must count 64 for release 1.2, since 60 cycles
at 625 ps last only 37.5 ns.
That length covers the domain's synchronizer, one open edge of every clock
gate and the other side's synchronizer of the handshake signals. Both clocks
must run while either reset is held, because the flops reset on clock edges
and the length counts edges of both clocks.

No port accepts a transfer while the logic behind it is in reset.
``cube_tready``, ``cand_ready`` and ``res_tvalid`` fall as soon as
``core_rst_n`` falls and stay low while the core is in reset, and
``ring_out_valid`` does the same for ``ring_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - core domain
     - ring domain
   * - ``core_rst_n`` alone
     - Both tile halves are freed, both buffers and the result buffer
       emptied, and the packet in progress is dropped. The applied
       configuration returns to its reset values (``enable`` = 0), the
       counters are cleared and a commit in progress is dropped.
     - The shadow and status registers keep their values. The status shows
       the old counters until the next status transfer brings the cleared
       ones. A commit request still high is acknowledged without being
       applied, so the ring side finishes its handshake.
   * - ``ring_rst_n`` alone
     - The applied configuration is kept and candidates go on. A commit not
       yet applied is abandoned, and one already applied stays.
     - The shadow and status registers return to their reset values. A
       frame taken while the ring is in reset, or on the first two
       ``ring_clk`` edges after ``ring_rst_n`` rises, is dropped.
   * - both
     - As for ``core_rst_n`` alone.
     - As for ``ring_rst_n`` alone.

What the chip must do after each:

* After a core reset the block takes no candidate until a commit sets
  ``enable`` again. The shadow registers still hold the last configuration
  written, so one write of ``CONTROL`` with ``enable`` and ``commit`` set
  applies it again. ``FLAGS`` bit 1 (applied ``enable``) and ``COMMITS``
  read 0 once the status has crossed, which shows software that the core was
  reset.
* After a core reset the cube stream discards beats up to and including the
  next ``cube_tlast``, with no error counted. This holds at power-up too, so
  a source that starts together with the block loses its first tile unless it
  first sends one beat with ``cube_tlast``. Candidates of tiles lost to the
  reset are dropped and counted in ``DROPPED``.
* After a ring reset alone the shadow registers no longer match the applied
  configuration. Software must write all configuration registers again
  before the next commit, or the commit applies their reset values.
* A frame taken while the ring is in reset, or on the first two ``ring_clk``
  edges after ``ring_rst_n`` rises, is dropped, so the ring is cut for all
  nodes behind this one.
* From release 1.5 either reset sets ``FLAGS`` bit 3, so the monitor's first
  read-and-clear after a ring reset returns 1, and after a core reset once
  the status has crossed (Metal-only fix).
* After both resets the block is in its power-up state and needs the whole
  configuration and a commit. The two pins may be released in either order,
  because each side's view of the other's handshake signal starts busy and a
  side starts no transfer until it has seen the other idle.

In scan mode (``scan_mode`` = 1) each synchronizer passes its pin straight
through, so the tester drives the domain resets directly.

Configuration
-------------

Configuration is written over the register ring. A frame is one 32-bit word
(``[31]`` read, ``[30:24]`` node ID, ``[23:16]`` register address,
``[15:0]`` data), and the node ID of ``ddm_demux`` is ``0x10``. A frame on
``ring_in_data`` with ``ring_in_valid`` high leaves on ``ring_out_data`` one
``ring_clk`` later. The node writes a write frame addressed to it and fills
the data of a read frame addressed to it. Frames for other nodes pass
unchanged. The register map, with addresses, fields and reset values, is the
table in the interface note (*Mayhaw-DDM interface*, Register ring,
Registers).

The configuration registers are shadows in the ``ring_clk`` domain. They take
effect in the core only through a commit, which crosses to ``core_clk`` by a
four-phase request and acknowledge. While the applied ``enable`` is 0 the
block takes no candidate at all, release words included, but the cube stream
is written as usual.

Commit sequence
~~~~~~~~~~~~~~~

#. Write ``PATTERN_LO`` (0x02), ``PATTERN_HI`` (0x03), ``TX_OFFSET[m]``
   (0x10 + m) and ``BEAM_STEP[m]`` (0x20 + m). They land in the shadow
   registers and do not change the core. Read ``COMMITS`` (0x30) and keep
   its value.
#. Write ``CONTROL`` (0x01) with bit 0 set to the ``enable`` wanted and
   bit 1 (``commit``) set. ``enable`` is a shadow bit too, and this one frame
   both sets it and requests the commit.
#. Once the ring side is idle it copies the shadow registers into its holding
   register and raises the request. ``CONTROL`` bit 1 reads 1 until then.
   Which commit a shadow write right behind the ``CONTROL`` frame reaches is
   open (*Mayhaw-DDM specification*, Configuration and status).
#. The core copies the holding register into its staging register when it
   first sees the request and stops taking candidates. Up to three words
   already accepted wait in the pin skid, and ``cand_ready`` falls once it is
   full.
   The core waits until no candidate is in flight, which includes an empty
   result buffer, so the commit waits for the result stream to drain through
   ``res_tready``.
#. The core checks the staged pattern. It applies the copy, counts it in
   ``COMMITS`` and clears ``pattern_refused``, or refuses it, keeps the old
   configuration and sets ``pattern_refused``. It then acknowledges and takes
   candidates again.
#. The two sides finish the handshake. ``FLAGS`` (0x34) bit 2 reads 1 while
   the commit is busy on the ring side and 0 once it has finished.
#. Once ``FLAGS`` bit 2 reads 0, read ``COMMITS`` and ``FLAGS`` 200 ns or
   more later, since the status registers are up to 200 ns old (*Mayhaw-DDM
   interface*, Registers). ``COMMITS`` one above the value of step 1 means
   the commit was applied. ``FLAGS`` bit 0 (``pattern_refused``) set with
   ``COMMITS`` unchanged means it was refused.

A pattern is refused when its eight positions are not a permutation of 0 to
7 or when its two empty slots are four bands apart. A commit cut by a reset
of either domain is either applied or not applied as a whole, never mixed,
and ``COMMITS`` tells which. Software repeats a commit that was not applied.
A commit written while another is busy stays pending and starts when the
first has finished.

Scan
----

Scan is full scan with 20 chains. Chain 0 holds the 543 ``ring_clk`` flops
and chains 1 to 19 the ``core_clk`` flops, 1,276 or 1,277 each, so no chain
changes clock. The four flops of the two reset synchronizers are the only
flops off the chains. The chains do not reach into the SRAM macros.

===============  =====  ===========================================================
port             width  use
===============  =====  ===========================================================
``scan_en``      1      shift enable of the scan flops and test enable of the
                        clock gates, 0 in functional mode
``scan_mode``    1      bypasses the reset synchronizers, 0 in functional mode
``scan_in``      20     chain inputs, ``scan_in[0]`` on ``ring_clk``
``scan_out``     20     chain outputs, ``scan_out[0]`` on ``ring_clk``
===============  =====  ===========================================================

In shift mode ``scan_en`` and ``scan_mode`` are 1, both reset pins are held
high (inactive) and both clocks run at 10 ns. Since no chain changes clock,
the two clocks need no phase relation while shifting. The budgets are those
of ``flow/constraints/shift.sdc`` (4,000 ps on all ports, see Clocks and port
budgets).

The ASAP7 scan flop (``SDFH``) has only a QN output, so each flop inverts
the bit it passes on, and a chain also holds the buffers and inverters that
repair put on it. From the ``L``-th shift edge on, ``scan_out[i]`` gives the
bit that entered ``scan_in[i]`` ``L`` edges earlier, where ``L`` is the
chain's flop count. The bit comes out inverted when the number of flops plus the number of
inverters on the chain is odd. ``scripts/scan_shift.py`` (``make
scan-shift``) traces each chain of the final netlist, prints its length and
parity, and shifts it in the simulator. On ``route-6``, the layout of the
hand-off views, all 20 chains pass (the record *sign-off 3: closure and
release 1.0*):

=====  ========  =====  =========  ======  =====  ========  =====  =========  ======
chain  clock     flops  inverters  parity  chain  clock     flops  inverters  parity
=====  ========  =====  =========  ======  =====  ========  =====  =========  ======
0      ring_clk  543    0          odd     10     core_clk  1,276  6          even
1      core_clk  1,276  72         even    11     core_clk  1,276  4          even
2      core_clk  1,276  48         even    12     core_clk  1,277  8          odd
3      core_clk  1,276  62         even    13     core_clk  1,276  32         even
4      core_clk  1,277  20         odd     14     core_clk  1,276  84         even
5      core_clk  1,276  24         even    15     core_clk  1,276  40         even
6      core_clk  1,276  44         even    16     core_clk  1,277  112        odd
7      core_clk  1,276  14         even    17     core_clk  1,276  88         even
8      core_clk  1,277  4          odd     18     core_clk  1,276  40         even
9      core_clk  1,276  18         even    19     core_clk  1,277  10         odd
=====  ========  =====  =========  ======  =====  ========  =====  =========  ======

A chain of odd parity passes its bits out inverted. Buffers on the chains
(4 on chain 0, 195 to 725 on the others) add delay but do not change the
parity.

Release 1.2 has the same 20 chains and ports, stitched on its own placement,
so its chain lengths, inverter counts and parities are its own.
``make g1600-scan-shift`` prints them from the grade's final netlist. In
the own checks of ``so-r12`` chain 0 held 543 flops and chains 1 to 19
held 1,276 or 1,277, as in release 1.1, with 6 to 158 inverters a chain,
and every chain shifted without a mismatch.

Power
-----

The supply is 0.7 V on ``VDD`` and ``VSS``. The grid runs from the M1 and M2
rails through M5 straps over the macros and M6 straps to M8 and M9 straps over
the whole core (the physical design note, Power grid):

=====  ==========  ===========  ==========  ===============================
layer  width (um)  VDD to VSS   pitch (um)  where
=====  ==========  ===========  ==========  ===============================
M8     1.6         2.8          21.6        whole core, east to west
M9     1.6         2.8          43.2        whole core, north to south,
                                            11 pairs
=====  ==========  ===========  ==========  ===============================

The abstract LEF exposes ``VDD`` and ``VSS`` as pin shapes on the M9 straps,
for the top grid to connect to. The VDD straps are centred at x = 5.88 +
43.2k um and the VSS straps at x = 3.08 + 43.2k um, for k = 0 to 10, and
they run the height of the core.

Bump array
~~~~~~~~~~

The drop figures assume that the grid is fed from a bump array above the
block, which sign-off takes as its power sources (``signoff/bumps.toml``,
written by ``scripts/bump_sources.py``):

* Each rail has a bump every 43.2 um in both directions, with a VDD and a VSS
  bump side by side over each M9 pair.
* The 11 columns lie on the M9 straps, and the 5 rows are centred at
  y = 28.8, 72.0, 115.2, 158.4 and 201.6 um, 55 bumps a rail.
* A bump's 16 um pad joins its strap along 16 um. Sign-off takes it as nine
  feed points 2 um apart, 495 points a rail, each an ideal supply.

A sparser array raises the drop. Our estimate on ``route-1`` put a
checkerboard of the same pitch at 3.20% on VDD, over the limit (the physical
design note, Drop budget).

Drop and power
~~~~~~~~~~~~~~

=========================  ============================  =======
figure                     value                         run
=========================  ============================  =======
static drop, VDD           1.88% of 0.7 V (13.2 mV)      so-full3
static drop, VSS           1.79% of 0.7 V                so-full3
limit on each rail         3% (21 mV)
power at the workload      190.9 mW                      so-full3
of it SRAM                 164.1 mW                      so-full3
=========================  ============================  =======

The power is that of the testbench's sustained workload and is an estimate,
because the SRAM model is typical-only. Sign-off counts each SRAM at the
power of its view plus 6 mW. The 3% drop limit belongs to this block alone,
and the chip's drop from its bumps down to the M9 straps adds to it.

Release 1.2 runs the logic and the SRAM accesses at 1.6 GHz, and sign-off
counts each SRAM at the power of its view plus 6.4 mW, raised from 6 mW in
proportion to the clock. Scaled from the figures above, the plan estimates
about 204 mW, and a drop of about 2.0% by sign-off's method and 2.86% by
our own estimate of the grid (the physical design note, Drop budget), both
under the 3% limit. Sign-off measured 204.3 mW at the workload (175.6 mW
of it in the SRAMs) and a drop of 1.86% on VDD and 1.89% on VSS in
``so-r12``, estimates since they rest on the SRAM's typical view.

Hand-off views
--------------

``make handoff`` writes the views of the release 1.0 layout to
``build/flow/handoff`` (``flow/flow.mk``, target ``handoff``), and ``make
eco1-handoff`` writes those of release 1.1 from the ECO's layout to
``build/eco1/handoff`` with the same rules. Each fails if any view is missing
or empty and lists their sizes in ``manifest.txt``. Each timing model is
written in a session with only its corner loaded.

``make g1600-handoff`` writes the views of release 1.2 from the grade's
layout to ``build/g1600/handoff`` with the same rules, under the grade's
names: ``ddm_demux_1600.gds``, ``.lef``, ``.v`` and ``_pg.v``,
``ddm_demux_1600_SS.spef`` and ``_FF.spef``, ``ddm_demux_1600_SS.lib``,
``_TT.lib`` and ``_FF.lib``, and ``ddm_demux_1600_func.sdc`` and
``_shift.sdc``. The cell, the module and the ports keep the name
``ddm_demux``, so the grade takes release 1.1's place in the chip's netlist
and floorplan. Only the libraries of the timing models carry the grade in
their names (``ddm_demux_1600_SS`` and so on), so that a library name
stands for one grade. ``make g1600-handoff-readback`` reads them back as
below. On ``g1600-a1`` the abstract's 928 pins were all reachable.

``make compact-handoff`` writes the views of release 1.3 from the compact
layout to ``build/compact/handoff`` in the same way, as
``ddm_demux_compact.gds`` and so on, with the timing models' libraries named
``ddm_demux_compact_SS``, ``_TT`` and ``_FF``. The cell, the module and the
ports keep the name ``ddm_demux``. ``make compact-handoff-readback`` reads
them back on ``compact-a1``: all 928 pins of the abstract were reachable, and the
hand-off SDCs left 447.0 ps of setup at the inputs and 400.7 ps at the
outputs at SS, and 22.2 ps and 24.0 ps of hold at FF, in functional mode.

Release 1.0's views are those of layout ``route-6``. A clean checkout of the
release commit rebuilds that layout exactly and writes the views from it (the
record *sign-off 3: closure and release 1.0*). Release 1.1's are those of
layout ``eco1-1``, which is ``route-6`` with the ECO's 42 cells and 108 nets
routed again (the record *ECO 1: saturating loss counters*). The scan chains
are the same in both. Release 1.2's are those of layout ``g1600-a3``, with
scan chains stitched on its own placement.

=======================  ================================  ===========  ==========================================
view                     file                              corners      what it leaves in or out
=======================  ================================  ===========  ==========================================
layout                   ``ddm_demux.gds``                 n/a          The final layout with fill. The SRAM
                                                                        macro has no layout in the platform, so
                                                                        its cell is empty, as in a stock block.
abstract                 ``ddm_demux.lef``                 n/a          Outline, signal pins on M5, ``VDD`` and
                                                                        ``VSS`` pin shapes on the M9 straps and
                                                                        blockages over the layers in use, cleared
                                                                        1.0 um around the M9 pins and 0.072 um
                                                                        around the M5 pins. No inner geometry.
timing models            ``ddm_demux_SS.lib``,             SS, TT, FF   One corner a file. Written from the
                         ``ddm_demux_TT.lib``,                          functional SDC without
                         ``ddm_demux_FF.lib``                           ``set_driving_cell`` and without the
                                                                        block's OCV derates, so the chip applies
                                                                        its own derate. Arcs through the SRAM
                                                                        are estimates and are marked so.
netlist                  ``ddm_demux.v``                   n/a          No supply connections. Fill and tap
                                                                        cells left out.
netlist with supplies    ``ddm_demux_pg.v``                n/a          ``VDD`` and ``VSS`` connected. Fill left
                                                                        out, tap cells kept.
parasitics               ``ddm_demux_SS.spef``,            SS, FF       Both hold the same wires, because ASAP7
                         ``ddm_demux_FF.spef``                          ships one set of extraction rules. No
                                                                        file for TT.
constraints              ``ddm_demux_func.sdc``,           func, shift  Stand-alone, one a mode. Budgets as
                         ``ddm_demux_shift.sdc``                        plain numbers against the clock ports
                                                                        (see Hand-off constraints).
run records              ``runs/``, ``runs/signoff.csv``   n/a          Records of each run that decided
                                                                        something and the figures of the last
                                                                        whole sign-off run.
=======================  ================================  ===========  ==========================================

``make handoff-readback`` reads each view back in a fresh session of the
router's timer. On ``route-6`` the abstract's 928 pins have 948 pin shapes,
and every one is reachable from outside the obstructions (the raw abstract,
before the clearances, left all 948 unreachable). Each hand-off SDC reads
with the hand-off netlist and the SPEF of its corner without a warning or an
error, so every object that it names exists. The worst slacks that it gives
are under Hand-off constraints. In functional mode 20 endpoints stay
unconstrained, the scan inputs of each chain's first flop, as under the
sign-off SDC. ``make handoff-readback-bad`` feeds it the raw abstract and an
SDC with a misspelt port, and fails on both, as it must.

The timing models keep the SRAM's 10% derate, which stands in for the corners
that its typical-only view lacks. They also leave out the exceptions that
have ``-through`` or ``-to``, which makes them slightly pessimistic (the
physical design note, Hand-off views).

Compact derivative
------------------

Release 1.3 is release 1.1 laid out afresh for the cost-reduced version of
the radar processor, which has room for this block in at most 90,000 um2.
It does not drop into release 1.1's place. Its function, registers, cycle
counts, scan chains, modes, routing layers, port budgets and loads are
release 1.1's, and so are its ports, their edges and their order. The die,
the pin positions, the grid's extents, the bump array and the clock tree are
its own.

==========================  ==================================================
item                        release 1.3
==========================  ==================================================
die                         423.36 x 211.68 um (89,617 um2), a ratio of 2.000
``core_clk``                666.7 ps, as release 1.1
port budgets and loads      as release 1.1 (Port budgets): 300, 250 and
                            330 ps on the cube, candidate and result
                            interfaces, 4 fF on the south outputs
views                       ``ddm_demux_compact.*`` (``make compact-handoff``)
sign-off                    ``ddm_demux_compact``
==========================  ==================================================

Pin table
~~~~~~~~~

Every pin keeps its edge and its place in the order, and moves, by up to
about 42 um on the south edge. The cube fabric of the cost-reduced chip is
pinned to the table below, which ``scripts/pin_table.py`` writes from the
final layout (``make compact-pin-table``). The fabric abuts these positions,
so the 4 fF loads and the port budgets hold as for release 1.1. The south
edge runs from the cube pins (x = 4.00 to 208.67 um, a step of about
0.688 um) to the result pins (210.68 to 419.34 um, about 0.408 um), and
every control pin lies within the centre column (164.15 to 259.20 um). The
abstract LEF holds the same positions.

.. include:: compact_pins.rst

Clock arrivals
~~~~~~~~~~~~~~

The chip's tree for the cost-reduced chip is balanced to this block's own
arrivals. The mean ``core_clk`` arrival on the routed layout, by the flow's
extraction (``make compact-insertion``), is:

=====================  =====  ================  ================
registers              count  SS late (ps)      FF early (ps)
=====================  =====  ================  ================
all ``core_clk``       24251  305.2 (288.6 to   172.1 (160.2 to
                              329.1)            191.2)
port registers         815    319.4 (308.1 to   184.2 (172.1 to
                              329.1)            191.2)
cube inputs            264    313.0             180.4
candidate inputs       33     314.9             179.7
result outputs         515    323.0             186.5
=====================  =====  ================  ================

These are 22.1 ps (SS) and 11.8 ps (FF) later than release 1.1's, so a
chip tree balanced for release 1.1 does not fit this block. No bound applies
to them.

Drop and power
~~~~~~~~~~~~~~

The grid, its widths and its pitches are release 1.1's (Power), with ten M9
pairs at x = 5.88 + 43.2k um (VDD) and 3.08 + 43.2k um (VSS), k = 0 to 9.
The drop figures assume a bump array of the same 43.2 um pitch over them,
ten columns by five rows centred at y = 19.44 + 43.2k um, 50 bumps a rail,
each pad given as nine feed points (``signoff/bumps_compact.toml``).

=========================  ============================  =======
figure                     value                         run
=========================  ============================  =======
static drop, VDD           2.49% of 0.7 V (17.5 mV)      so-c1
static drop, VSS           2.47% of 0.7 V (17.3 mV)      so-c1
limit on each rail         3% (21 mV)
power at the workload      191.7 mW                      so-c1
of it SRAM                 164.5 mW                      so-c1
=========================  ============================  =======

The drop is higher than release 1.1's because the same power falls on 16%
less area from 10% fewer bumps. It leaves 3.5 mV of the limit, and the
chip's drop from its bumps to the M9 straps adds to it. Power and drop are
estimates, since they rest on the SRAM's typical view.

Spare-cell base
---------------

Release 1.4 is the function of release 1.3 laid out again in release 1.3's
die with 135 clusters of spare cells, so that a later fix needs new metal
masks only. It drops into release 1.3's place in the cost-reduced chip.
Its ports, pins, pin shapes, pin order and outline are release 1.3's, which
sign-off's frozen check holds against release 1.3's final layout, and its
pin table, generated from its final layout (``make spares-pin-table``),
equals the table above. Its function, registers, modes, port budgets and
loads are release 1.3's, and its mean ``core_clk`` arrivals are held to
release 1.3's (below).

==========================  ==================================================
item                        release 1.4
==========================  ==================================================
die, pins, bumps            release 1.3's (Compact derivative)
``core_clk``                666.7 ps, as release 1.3
scan                        20 chains, 560 and 1,290 or 1,291 flops, the
                            spare flops among them
views                       ``ddm_demux_spares.*`` (``make spares-handoff``)
sign-off                    ``ddm_demux_spares``
==========================  ==================================================

Spare inventory
~~~~~~~~~~~~~~~

Every cluster holds two NAND2x1, two NOR2x1, two INVx2, a BUFx2, an
AOI22x1, an OAI22x1, an XNOR2x1, a NAND3x1, a NOR3x1, two SDFHx1 on
``core_clk``, a TIEHIx1 and a TIELOx1, all LVT, and a cluster within 25 um
of a ring register has a third SDFHx1 on ``ring_clk``. Every placed logic
cell lies within 25 um (Manhattan) of a cluster's centre.

* Names are ``spare_<cluster>_<kind>_<n>``, with clusters ``c000`` to
  ``c134`` and kinds ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi22``,
  ``oai22``, ``xnor2``, ``nand3``, ``nor3``, ``flop``, ``ringflop``,
  ``tiehi`` and ``tielo``. A fix finds them by query, for example
  ``get_cells spare_c076_*`` for one cluster or ``get_cells spare_*_xnor2_*``
  for one kind, and the table below gives each cluster's place.
* The inputs of the NAND, AOI and XNOR cells are on the cluster's TIEHI net
  ``spare_<cluster>_high`` and the other inputs and the flops' D pins on its
  TIELO net ``spare_<cluster>_low``. A fix moves an input from its tie to
  the signal. Outputs are open.
* The spare logic and tie cells are placed fixed and are ``dont_touch``.
* The spare flops are live scan flops. Each has its scan enable from
  ``scan_en``, its clock from an ungated leaf of its own clock's tree, and
  its place in a chain of its own clock, ``ring_clk`` flops on chain 0. A
  fix that takes one keeps the chain as it is.

``make spares-report`` writes the inventory from the final layout, with
every tie and its loads and every flop with its clock and chain, and
``make spares-check`` holds it to the rules above. The tables below are
generated from the final layout by ``make spares-inventory``.

.. include:: spares_inventory.rst

Clock arrivals
~~~~~~~~~~~~~~

The chip's tree is balanced to release 1.3's arrivals, so the base's mean
``core_clk`` arrival at every register and at the port registers stays
within 10 ps of release 1.3's, late at SS and early at FF
(``make spares-insertion``, on the routed layouts with the flow's
extraction):

=====================  ========  ====================  ====================
registers              release   SS late (ps)          FF early (ps)
=====================  ========  ====================  ====================
all ``core_clk``       1.3       305.2                 172.1
                       1.4       302.8 (-2.4)          170.7 (-1.4)
port registers         1.3       319.4                 184.2
                       1.4       325.2 (+5.8)          187.8 (+3.6)
cube inputs            1.4       324.2                 188.7
candidate inputs       1.4       322.9                 187.6
result outputs         1.4       325.9                 187.4
=====================  ========  ====================  ====================

The port registers of release 1.4 lie within 7.1 ps of each other at SS
and 10.1 ps at FF, and between 18.5 and 25.6 ps after the register mean at
SS.

Drop and power
~~~~~~~~~~~~~~

The grid and the bump array are release 1.3's.

=========================  ============================  =======
figure                     value                         run
=========================  ============================  =======
static drop, VDD           2.18% of 0.7 V (15.2 mV)      so-s1
static drop, VSS           2.21% of 0.7 V (15.5 mV)      so-s1
own estimate, VDD          2.20% (15.4 mV)               so-s1
own estimate, VSS          2.36% (16.5 mV)               so-s1
limit on each rail         3% (21 mV)
power at the workload      193.9 mW                      so-s1
of it SRAM                 164.5 mW                      so-s1
=========================  ============================  =======

The base draws 2.2 mW more than release 1.3 at the workload (193.9
against 191.7 mW), which was not split by cause. The own estimate (``make spares-drop``) runs the
router's static grid analysis on the final layout with the cells scaled to
sign-off's cell power, and its larger figure, 2.36% on VSS, leaves 4.5 mV
of the limit. Power and drop are estimates, since they rest on the SRAM's
typical view.

Metal-only fix
--------------

Release 1.5 adds one status bit to release 1.4, ``FLAGS`` bit 3
(``new_losses``), with new metal masks only. It is an ECO on release 1.4's
routed database, and spare cells of release 1.4 carry the new logic. Every
cell stays where release 1.4 placed it, so release 1.5 drops into release
1.4's place with nothing to change at the chip. These are release 1.4's:

* the die, the cells and their places, and the bump array;
* the pins to the shape, their order and the pin table;
* the clock tree and the mean ``core_clk`` arrivals (Spare-cell base, Clock
  arrivals);
* the ports, port budgets, loads, scan chains and every register but
  ``FLAGS``.

==========================  ==================================================
item                        release 1.5
==========================  ==================================================
layers changed, masks       M1 to M7 and V1 to V6: 13 masks (``eco2-a3``)
spare cells, nets routed    24 spares from 10 clusters, 66 nets routed again
setup at SS, hold at FF     +6.7 ps and +3.0 ps (so-e1; release 1.4: +8.6 and +3.0)
sign-off                    ``ddm_demux_eco2``
==========================  ==================================================

Loss flag for software
~~~~~~~~~~~~~~~~~~~~~~

Once ``DROPPED`` or ``FRAME_ERRORS`` holds 0xFFFF, comparing it with the last
reading no longer shows whether losses go on. ``FLAGS`` bit 3 does. It reads
1 when a candidate or a tile may have been lost since the last
read-and-clear, whether the counters could count it or not. Only a read of
``FLAGS`` with data bit 3 set clears it (*Mayhaw-DDM interface*, Register
ring, New losses).

* The health monitor reads ``FLAGS`` with data bit 3 set (frame
  0x9034_0008) once a radar frame, and takes bit 3 = 1 as "losses since the
  last such read". It can go on comparing the counters while they are below
  0xFFFF.
* Configuration software and register dumps keep reading ``FLAGS`` with data
  bit 3 = 0 (frame 0x9034_0000), which leaves the bit for the monitor. Only
  the monitor should send the read-and-clear.
* The first read-and-clear after any reset returns 1, after a core reset
  once the status has crossed. A reset can lose candidates, tiles or a
  status transfer without counting them, so the monitor should report that 1
  like any other.
* The block clears the bit as it forwards the read-and-clear. If the frame
  is then lost further along the ring, the 1 never reaches the monitor and
  that loss goes unreported, while a frame lost before this block clears
  nothing. A monitor whose read does not come back should therefore count
  it as a possible loss.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ID`` register reads 0xDD01 in every release. The chip's revision
register, outside this block, tells releases 1.4, 1.5 and 1.6 apart. Release
1.4 and earlier ignore the data field of a read frame and read ``FLAGS``
bit 3 as 0 always, while release 1.5 reads it as 1 after a reset until the
first read-and-clear. The monitor can therefore send the same frame to
every release.

Release 1.6
-----------

Release 1.6 is release 1.5's function with the cube stream held before a
tile's first beat while no half is free (*Mayhaw-DDM specification*, Cube
framing). A source may then send a tile's candidates as soon as its first
beat has been accepted. ``cube_tready`` also falls after a beat with
``cube_tlast`` when no half is left for the next tile, and rises two cycles
after a half is freed. The patched sources are synthesized and laid out
afresh, so every mask is new, and the layout is timed with the SRAM's corner
derates (*Mayhaw-DDM physical design*, Release 1.6). It keeps release 1.4's:

* die, pins to the shape, pin order and pin table, and bump array;
* ports, port budgets, loads, scan chains and registers;
* clusters of spare cells, laid out again with its cells.

Its ``core_clk`` tree is its own. The chip's tree is balanced to release
1.3's arrivals, and release 1.6's mean arrival stays within 10 ps of them
(``make eco3-insertion``, on the routed layouts with the flow's
extraction):

=====================  ========  ====================  ====================
registers              release   SS late (ps)          FF early (ps)
=====================  ========  ====================  ====================
all ``core_clk``       1.3       305.2                 172.1
                       1.6       312.7 (+7.4)          177.0 (+4.9)
port registers         1.3       319.4                 184.2
                       1.6       326.1 (+6.7)          187.0 (+2.8)
=====================  ========  ====================  ====================

The port registers of release 1.6 lie within 14.8 ps of each other at SS
and 13.4 ps at FF. The lane registers are clocked about 90 ps after the
rest at SS, behind their own clock gate, which no port sees.

Known limits and estimates
--------------------------

* The SRAM's Liberty has a typical corner only, and any figure that rests on
  the SRAM timing is an estimate. Releases up to 1.5 derate the SRAM's cell
  delays by 10% at each corner (0.90 early, 1.10 late), beside the 5% OCV on
  the rest. Release 1.6 derates them by the kit's spread between corners
  with the OCV on top, 1.54 late and 0.68 early (*Mayhaw-DDM physical
  design*, Release 1.6). Timed with those derates, release 1.5's layout,
  whose cells and clock tree are release 1.4's, misses the gather at SS by up
  to 50.9 ps (bank 2). Releases 1.0 to 1.3 were not timed with them. The gather path, from the SRAM clock through
  the band rotation into the lane registers in one cycle, depends on it and
  on the SRAM clock pins arriving ahead of the lane registers.
* The power and the drop are estimates for the same reason, and they rest on
  the 6 mW added for each SRAM.
* The drop holds only for the bump array above, with ideal supplies at its
  feed points. Current density in the grid was not judged.
* Sign-off's DRC deck judges a sample of the die's 10 um windows, 226 of the
  1,128 on each run, drawn with a weight that favours windows with more
  signal wires. Windows over the SRAM macros, which hold few signal wires,
  are therefore seldom drawn. Further runs of the drc check with other draws
  judged more windows, and the record *sign-off 3: closure and release 1.0*
  gives the draws, the number of windows judged and the result. Release
  1.2's layout had 14 draws, which judged at least 645 windows with no
  finding (*sign-off 5: release 1.3 and the grade's DRC windows*), and
  release 1.3's one draw of 190 of its 946 windows. The 15 rules
  that stock blocks also break are counted but not judged (108,146 markers in
  ``so-full3``).
* Margins are small. ``so-full3`` met setup at SS by 16.8 ps and hold at FF
  by 8.2 ps, with 5% OCV and the uncertainties above. A chip derate larger
  than the block's 5% can use them up. Release 1.2 has less. Sign-off's
  slack check on ``g1600-a1`` (``so-a1``) met setup at SS by 1.1 ps and hold
  at FF by 8.2 ps, and the flow's own timer gives ``g1600-a3`` +2.1 ps of
  setup slack and +8.7 ps of hold slack. Sign-off gave release 1.2 +3.5 ps
  of setup at SS and +8.2 ps of hold at FF in ``so-r12``.
* Scan is checked for shift only, in a simulation without cell delays in
  which each flop's output is delayed by 50 ps. There are no capture-mode
  constraints, no test patterns and no fault coverage figure, and the SRAM
  macros have no memory test.
* ``ENGINES`` is 1, so a candidate completes every 288 ``core_clk`` cycles,
  192 ns at 1.5 GHz and 180 ns at 1.6 GHz. The bench measured 288 cycles for
  the interval and 342 from acceptance to the first result beat, against
  goals of 288 and 360, which hold in cycles for both grades. The README
  gives the sign-off status.
* A candidate that waits for a tile which cannot start stops the candidate
  link, since candidates are taken in order. The specification gives the
  source's rules (*Mayhaw-DDM specification*, Candidates and tiles).
