Runs
====

One line for each run of the flow that decided something. Worst is the
worst setup slack at SS in ps, TNS in ps, and hold the worst hold slack in
ps (at SS on ideal clocks before the tree, at FF after it). Overflow is that
of the global route at the end of its passes, and DRC the detailed router's
count. Area is the cell area with the macros, in um2. Cells include the
macros but not taps or fill. Placed and clock tree figures rest on
placement estimates of the wires, routed ones on extraction. Every figure
that depends on the SRAM timing is an estimate, because the macro has a
typical view only.

The sign-off history of each release is in ``history.rst``.

=================  ==================  ======  =======  =====  ========  ====  ======  =======  ===================
run                stage reached       worst   TNS      hold   overflow  DRC   area    cells    record
=================  ==================  ======  =======  =====  ========  ====  ======  =======  ===================
trial, ENGINES=1   synthesis           n/a     n/a      n/a    n/a       n/a   58,853  96,806   trial_synthesis.rst
trial, ENGINES=2   synthesis           n/a     n/a      n/a    n/a       n/a   59,537  101,591  trial_synthesis.rst
trial, ENGINES=3   synthesis           n/a     n/a      n/a    n/a       n/a   60,303  108,814  trial_synthesis.rst
place-1            detailed placement  -18.5   -148.8   9.8    0         n/a   62,865  112,329  place_1.rst
early-1            sign-off, early     n/a     n/a      n/a    n/a       n/a   n/a     n/a      early_1.rst
cts-1              clock tree          9.3     0.0      5.1    n/a       n/a   n/a     n/a      cts_1.rst
place-2            detailed placement  15.4    0.0      13.9   0         n/a   62,981  114,158  place_1.rst
early-2            sign-off, early     n/a     n/a      n/a    n/a       n/a   n/a     n/a      early_1.rst
cts-2              clock tree          10.8    0.0      6.9    n/a       n/a   63,766  121,653  cts_1.rst
route-1            GDS                 16.0    0.0      7.4    0         0     64,340  126,894  route_1.rst
place-3            detailed placement  2.6     0.0      10.8   0         n/a   62,823  111,361  route_2.rst
cts-3              clock tree          11.2    0.0      5.5    n/a       n/a   63,477  117,134  route_2.rst
route-2            GDS                 8.6     0.0      8.0    0         0     63,998  122,951  route_2.rst
early-3            sign-off, early     n/a     n/a      n/a    n/a       n/a   n/a     n/a      route_2.rst
route-3            GDS                 6.5     0.0      8.7    0         0     64,042  123,814  drc_1.rst
so-full1           sign-off, whole     -4.3    -214.6   7.0    n/a       22    n/a     95,207   signoff_1.rst
route-5            GDS                 10.6    0.0      9.3    0         0     64,165  124,699  scan_shift_1.rst
route-6            GDS                 11.0    0.0      8.2    0         0     64,072  123,659  signoff_2.rst
so-full3           sign-off, whole     16.8    0.0      8.2    n/a       0     63,718  97,145   signoff_2.rst
so-full4           sign-off, whole     16.8    0.0      8.2    n/a       0     63,718  97,145   signoff_3.rst
so-rel1            sign-off, release   16.8    0.0      8.2    n/a       0     63,718  97,145   signoff_3.rst
drc-s1 to s11      sign-off, drc       n/a     n/a      n/a    n/a       0     n/a     n/a      signoff_3.rst
eco1-1             ECO, GDS            16.8    0.0      8.2    n/a       0     63,722  123,701  eco_1.rst
so-eco-rec         sign-off, figures   16.8    0.0      8.2    n/a       n/a   63,722  96,246   eco_1.rst
so-eco-drc, -s1    sign-off, drc       n/a     n/a      n/a    n/a       0     n/a     n/a      eco_1.rst
so-eco1            sign-off, whole     16.8    0.0      8.2    n/a       0     63,722  96,246   eco_1.rst
so-eco1-rel        sign-off, release   16.8    0.0      8.2    n/a       0     63,722  96,246   eco_1.rst
so-eco1-own        own checks          n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco_1.rst
g1600-a1 placed    detailed placement  -53.9   -12,881  11.0   0         n/a   62,903  113,670  g1600_1.rst
g1600-a1           detailed route      -0.0    -0.0     8.7    0         0     64,363  127,099  g1600_1.rst
so-a1              sign-off, timing    1.1     0.0      8.2    n/a       n/a   n/a     n/a      g1600_1.rst
g1600-a2           clock tree          n/a     n/a      n/a    n/a       n/a   n/a     n/a      g1600_1.rst
g1600-a3           GDS                 2.1     0.0      8.7    0         0     64,364  127,114  g1600_1.rst
so-r11             sign-off, whole     n/a     n/a      n/a    n/a       0     n/a     n/a      signoff_4.rst
so-r12, 1600       sign-off, whole     3.5     0.0      8.2    n/a       0     64,010  96,904   signoff_4.rst
so-r12, eco1       sign-off, whole     16.8    0.0      8.2    n/a       0     n/a     96,246   signoff_4.rst
so-r12-rel         sign-off, release   n/a     n/a      n/a    n/a       0     n/a     n/a      signoff_4.rst
so-r13             sign-off, whole     n/a     n/a      n/a    n/a       n/a   n/a     n/a      signoff_4.rst
so-r14             sign-off, whole     16.8    0.0      8.2    n/a       0     63,722  96,246   signoff_4.rst
so-r15-rel         sign-off, release   3.5     0.0      8.2    n/a       0     64,010  96,904   signoff_4.rst
compact-a1 placed  detailed placement  -34.1   -389.0   9.9    0         n/a   62,752  112,639  compact_1.rst
compact-a1         GDS                 18.8    0.0      8.4    0         0     64,165  126,562  compact_1.rst
so-c0              sign-off, partial   23.6    0.0      7.8    n/a       n/a   n/a     n/a      compact_1.rst
compact-a2         GDS                 11.7    0.0      7.9    0         0     64,235  127,648  compact_1.rst
so-c1, stopped     sign-off, stopped   n/a     n/a      n/a    n/a       n/a   n/a     n/a      signoff_5.rst
so-c1              sign-off, whole     23.6    0.0      7.8    n/a       0     63,912  96,246   signoff_5.rst
so-c2-rel          sign-off, release   23.6    0.0      7.8    n/a       0     63,912  96,246   signoff_5.rst
drc-g-s1 to s13    sign-off, drc       n/a     n/a      n/a    n/a       0     n/a     n/a      signoff_5.rst
ci-c1              CI, route           n/a     n/a      n/a    0         0     n/a     n/a      signoff_5.rst
style-1            build, all          n/a     n/a      n/a    n/a       n/a   n/a     n/a      signoff_6.rst
spares-a1 placed   detailed placement  -32.3   -2428.0  9.6    0         n/a   63,033  114,477  spares_1.rst
spares-a1          GDS                 5.4     0.0      8.4    0         0     64,610  130,596  spares_1.rst
spares-a2          GDS                 4.2     0.0      n/a    0         0     n/a     n/a      spares_1.rst
spares-a3          GDS                 2.2     0.0      n/a    0         0     n/a     n/a      spares_1.rst
spares-a4          GDS                 2.7     0.0      8.2    0         0     64,474  129,037  spares_1.rst
so-s0              sign-off, partial   0.1     0.0      7.9    n/a       n/a   n/a     n/a      spares_1.rst
spares-a5          GDS                 3.5     0.0      n/a    0         0     n/a     n/a      spares_1.rst
spares-a6          tree, stopped       n/a     n/a      n/a    n/a       n/a   n/a     n/a      spares_1.rst
spares-a7          GDS                 2.1     0.0      8.2    0         0     64,444  128,285  spares_1.rst
spares-a8          GDS                 6.5     0.0      3.2    0         0     64,444  128,285  spares_1.rst
tree-t1            clock tree, trials  n/a     n/a      n/a    n/a       n/a   n/a     n/a      tree_1.rst
so-s3              sign-off, slack     8.6     0.0      3.0    n/a       n/a   n/a     n/a      signoff_6.rst
so-s1              sign-off, whole     8.6     0.0      3.0    n/a       0     64,191  96,246   signoff_6.rst
so-s2              sign-off, release   8.6     0.0      3.0    n/a       0     64,191  96,246   signoff_6.rst
drc-s-s1 to s9     sign-off, drc       n/a     n/a      n/a    n/a       0     n/a     n/a      signoff_6.rst
drc-c-s0 to s8     sign-off, drc       n/a     n/a      n/a    n/a       0     n/a     n/a      signoff_6.rst
ci-s1, stopped     CI, checks          n/a     n/a      n/a    0         0     n/a     n/a      signoff_6.rst
ci-s2              CI, route           n/a     n/a      n/a    0         0     n/a     n/a      signoff_6.rst
eco2-a1            fix, route          6.4     0.0      3.2    n/a       0     64,444  128,285  eco2_1.rst
eco2-a2            fix, route          6.5     0.0      3.2    n/a       0     64,444  128,285  eco2_1.rst
eco2-a3            fix, GDS            6.4     0.0      3.2    n/a       0     64,444  128,285  eco2_1.rst
so-eq              sign-off, equiv     n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco2_1.rst
so-eq2             sign-off, equiv     n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco2_1.rst
so-eq3             sign-off, equiv     n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco2_1.rst
so-cfg             sign-off, frozen    n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco2_1.rst
drc-e-s2 to s13    sign-off, drc       n/a     n/a      n/a    n/a       0     n/a     n/a      eco2_1.rst
so-e1              sign-off, open      6.7     0.0      3.0    n/a       0     64,191  95,286   eco2_1.rst
so-s14             sign-off, slack     8.6     0.0      3.0    n/a       n/a   n/a     n/a      eco2_1.rst
ci-e1              CI, checks          n/a     n/a      n/a    0         0     n/a     n/a      eco2_1.rst
ci-e2, disk full    CI, checks          n/a     n/a      n/a    0         0     n/a     n/a      eco2_1.rst
ci-e3              CI, checks          n/a     n/a      n/a    0         0     n/a     n/a      eco2_1.rst
eco3-a1            routing             6.1     0.0      8.9    n/a       0     65,138  n/a      eco3_1.rst
eco3-a2            routing             6.3     0.0      8.7    n/a       0     64,903  n/a      eco3_1.rst
eco3-a3            GDS                 6.0     0.0      8.0    n/a       0     65,016  n/a      eco3_1.rst
so-p1              sign-off, logic     n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco3_1.rst
eco3-a4            GDS                 6.4     0.0      9.0    n/a       0     64,782  n/a      eco3_1.rst
so-p2              sign-off, timing    4.1     0.0      8.3    n/a       n/a   n/a     n/a      eco3_1.rst
eco3-a5            GDS                 5.9     0.0      9.2    n/a       0     64,397  n/a      eco3_1.rst
so-f1              sign-off, design    n/a     n/a      n/a    n/a       n/a   n/a     n/a      eco3_1.rst
ci-f1              CI, checks          n/a     n/a      n/a    0         0     n/a     n/a      eco3_1.rst
so-f2              sign-off, pass      7.5     0.0      8.9    n/a       0     64,144  94,276   eco3_1.rst
=================  ==================  ======  =======  =====  ========  ====  ======  =======  ===================

``place-1`` ran on the RTL before the last changes to the FFT, output and
result units, and ``cts-1`` while they were made. ``cts-1`` stopped in its
report before saving its database, so its figures are those of the repair.
``early-1`` failed on the reasons of four exceptions, and ``early-2``
passed every check that an early run makes. ``route-1`` passed sign-off's
functional slack but failed its shift-mode hold and removal and the slew of
the scan enable. ``route-2`` passed every item of sign-off's slack, clocks
and electrical checks, with 15.2 ps of setup and 7.9 ps of hold slack by
its own extraction.

``route-3`` is ``route-2`` with the M6 to M8 connection of the grid split
into single cut stacks, so that no M7 landing is wider than 0.64 um.

``so-full1`` judged ``route-1``; its DRC count is of the sign-off rule deck,
its cells those of the synthesized netlist. ``route-4`` was built from the
frozen RTL (commit aa90570) with the outline still derived, and was left
unjudged once the outline was typed into the settings, since its placement
differs from what the typed numbers give. ``route-5`` is built from commit
8660b68 with the outline fixed; a second build of it to placement repeated
every file exactly at eight threads, and a clean checkout built the same
final DEF. The second whole sign-off run, ``so-full2``, was stopped after
its crossings check found chain 0 ending on a synchronizer's first stage.
``route-6`` stitches the chains with that fixed and is the layout of the
third whole run, ``so-full3``.

``so-full4`` is ``make signoff`` with ``--record`` from a clean checkout of
commit fdd8c5f, and ``so-rel1`` the whole run with ``--release`` from
another clean checkout of the same commit, release 1.0. Both rebuilt
``route-6`` bit for bit and ended in SIGNOFF PASS, with the lock judged and
the one-engine goals in force. ``drc-s1`` to ``drc-s11`` ran the drc check
alone on the same layout with other draws of the windows that the deck
judges.

``eco1-1`` is ``route-6`` with ECO 1 (release 1.1): 42 cells added and 108
nets routed again by the router's incremental mode, with no overflow count
since no global route of the whole die ran. Its worst setup and hold are
those of the flow gate on the final layout, and its cells are the placed
ones without taps and fill. The sign-off rows of the ECO count the cells
of the patched copy's synthesis, which the layout does not use.
``so-eco1`` and ``so-eco1-rel`` are the whole run and the release run of
the ECO's configuration from clean checkouts of commit 9749c68, and
``so-eco1-own`` the own checks on a clean checkout of commit f7876a5,
after the rule that spoiled the own checks of ``so-eco1`` was fixed.

The ``g1600`` rows are the 1.6 GHz grade (release 1.2), timed against
625 ps; the others are timed against 666.7 ps. ``g1600-a1`` ran the
release's stage scripts on the grade's synthesis, and its routed worst setup
was -0.012 ps by the flow's extraction. ``so-a1`` ran sign-off's slack,
electrical and placement checks alone on it. ``g1600-a2`` offered the tree
builder useful skew and got the same tree. ``g1600-a3`` is ``g1600-a1`` with
the ECO stage on the routed database, and is the layout of release 1.2.

``so-r11`` failed the lock check and was stopped. In ``so-r12`` the run of
release 1.2 passed and that of release 1.1 was killed for lack of memory
before its routing and goals checks, so its row gives the figures of the
checks that ended. ``so-r12-rel`` and ``so-r13`` were killed for lack of
memory before their timing checks, and their rows give no figures.

The ``spares`` rows are the spare-cell base (release 1.4). Their placed
row is the same for all four attempts, which differ from the tree on.
``spares-a2``, ``spares-a3`` and ``spares-a5`` were judged by the flow's
timer and the insertion check only, and their hold, area and cells were not
recorded. ``so-s0`` ran sign-off's structure, frozen, placement, grid,
routing, power, ir, slack, clocks and electrical checks on ``spares-a4``,
and failed on the clock pin slew.
The ``eco2`` rows are the metal-only fix (release 1.5). Their worst and
hold are the flow timer's on the whole die in the fix stage's session, and area
and cells are release 1.4's, which the fix keeps. ``so-eq`` to ``so-eq3``
ran sign-off's equivalence alone, on three syntheses of the patched copy,
and each left the engine's multiplier undecided. ``so-cfg`` ran the size,
structure, crossings, frozen and goals checks and failed frozen with the
13 changed layers listed as held. The ``drc-e`` rows are draws of
seeds 2, 3, 5, 6, 7, 9, 12 and 13 on ``eco2-a3``. ``so-e1`` is the signing
run of release 1.5, open on equivalence, and ``so-s14`` the slack check
alone on release 1.4 for comparison. ``ci-e1`` is CI with the fix's
checks, which failed the fix's gate on a make ordering fault, and
``ci-e2`` CI after its fix, which ran out of disk, and ``ci-e3`` the same
commit again on an emptied disk.

``style-1`` is ``make all`` from an empty build folder after the file
headers were removed, which rebuilt releases 1.0 to 1.3 to their final DEF
digests.
