early-1 and early-2: sign-off's early run on the placed design
==============================================================

The sign-off command's early run reads the placed DEF and both modes'
constraints and judges the lock, the constraints against the
specification's limits, whether every endpoint and crossing is
constrained, the reasons of the exceptions and the tap rule. It ran with
its own output folder::

  signoff run signoff/ddm_demux.toml --early build/flow/results/4_3_placed.def --out build/signoff-early

``early-1`` ran on ``place-1`` and ``early-2`` on ``place-2``.

early-1
-------

Every check passed but one::

  FAIL  exceptions   2 of 3 items passed, 259 s
        fail reasons: 4 of 32 exceptions have no reason (a comment of three words or more right above
        or after it, or -comment): set_max_delay at flow/constraints/shift.sdc:61, ...

The four exceptions on the holding registers in the shift mode carried
comments of two words and no block comment right above them. In the
functional SDC the same lines passed because the block comment above the
``set`` lines reaches them.

The fix gave the shift-mode lines a block comment of their own and
comments of at least three words after each exception.

early-2
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 14 s
  PASS  constrained  19 of 19 items passed, 248 s
  PASS  exceptions   3 of 3 items passed, 248 s
  PASS  sdc          21 of 21 items passed, 248 s
  figures: timed_endpoints=1.09e+05 exceptions=32 excepted_endpoints=3200 max_delays_ns=10.667
  SIGNOFF PARTIAL ddm_demux (not signed off): 5 passed; not run: ...

Both modes pass at all three corners. Every path between the clocks is
bounded, which shows that the bounds on the four synchronizer inputs and
the two holding registers cover every crossing of the design, with no
exception from clock to clock. No cell lies more than 30 um from a tap.

Unchecked
---------

* The early run uses ideal clocks and no parasitics, so it judges no slack,
  no clock skew and no port budget against the tree's mean arrival.
