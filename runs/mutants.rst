Surviving mutants
=================

The mutation check of the release run draws 30 mutants of all logic and 20
of control logic at each level. The partition caught 29 of 30 and 19 of 20,
the top 28 of 30 and 20 of 20. Each survivor is below with what was done
about it. The design was not changed for any of them. With the tests named
below, a rerun of the top's check catches 30 of 30 and 20 of 20.

Partition, survivor 11: ``u_ring_node.u_toggle_sync.stage1`` inverted
  The ring node loads its counter copies when the synchronized snapshot
  toggle differs from its last value (``toggle_sync != toggle_seen_q``), and
  ``toggle_seen_q`` follows ``toggle_sync`` every ring cycle. Inverting the
  first stage inverts ``toggle_sync`` and, one cycle later, ``toggle_seen_q``
  with it, so their difference is the same in every cycle but the first
  after power-up. There ``toggle_seen_q`` has no reset, and the load is held
  off by the ring reset, which every use of the block starts with. The
  mutant is equivalent after the first ring reset, so no test can catch it
  through the ports.

Partition, survivor 92: bit 1 of the emitter turn ``turn_q`` stuck at 0
  The turn then counts 0, 1, 0, 1 instead of 0, 1, 2. It chooses which
  emitter goes first when emitters share word queues and egress credits.
  "Tucana-FBB interface" leaves the order of emitted IDs free, and the sweep
  bound is checked in ``test=bound`` with this mutant in place as well, so
  the emitted set and the bound hold. The mutant changes only an order that
  the specification does not define.

Top, survivor 8: ``before_last[22]`` of bank 2's two-grant arbiter stuck at 1
  This bit moves the round-robin pointer of one bank's arbiter after a grant.
  A pointer that lags by one position still meets the grant spread of four
  per lane. ``test=bound`` also checks the order itself: in its rotation
  levels each partition has two lanes of its own, and once the lanes that
  offer IDs of one partition are full, their takes must go round them in
  lane order. The mutant fails this on partition 2, where lane 6 takes twice
  with no take of lane 7 between. Caught.

Top, survivor 24: reset of the egress capture register dropped
  ``capture`` then follows ``count_capture`` through a core reset. When the
  reset takes effect in the cycle of the capture pulse, the design drops the
  snapshot and keeps every copy. The mutant loads the emitted-ID copy one
  edge later, from the counter that the reset has just cleared, so the top
  node reads ``IDS_EMITTED`` 0 beside the other two counts of the snapshot
  before. "Tucana-FBB interface" lets a core reset load a node's copies only
  with the values of the last snapshot that the core made, never with values
  that no snapshot took. ``test=reset`` places core resets one clk cycle
  apart, from six cycles before a snapshot write to three after it, and runs
  a level before each, so the counts at the write are above 0 and differ
  from the snapshot before. Each node must then read either all the copies
  of the snapshot before or all the counts at the write. The mutant fails at
  the reset two cycles before the write, where the top copies read 720, 20
  and 0. Caught.

Both top survivors are caught, so they can leave the README's open items.

Top, survivor 102 of the reset mends: the top node's load of ``command_base`` from its pending register inverted
  The sign-off run of the layout of the reset mends drew this mutant in
  ``top_ring_node.sv``, in the select of ``command_base`` between the
  pending register and its own value. The mutant loads ``pending_base``
  in every cycle without an accepted write except the one in which a
  pending command goes to the core. In that cycle ``command_base`` already
  holds ``pending_base``, which was loaded with the write at least a cycle
  before. In the cycle after an accepted write that goes to the core at
  once, the mutant puts the stale pending base on ``command_base``, but the
  core has loaded its holding register by then: a toggle that meets a free
  holding register is taken within 3 ``clk`` cycles of the edge that flips
  it, which is less than one ring cycle for every period of "Tucana-FBB
  interface", so the old value is never read. No test at the ports can see
  the mutant. ``make reset-cases`` runs ``pending_base``, which writes
  ``PASS_BASE`` and a clear after a ring reset while a command is held in
  the core, and checks the window of the level that follows at 8 bases: it
  fails on a top node whose pending command keeps the old base or takes the
  current ``PASS_BASE`` in place of the one of its write, and passes on
  this mutant.
