hold-copies: the directed cases on copies with a wrong hold
============================================================

The release 1.2 testbench was run on the RTL of commit 0aef8f5 and on three
copies of it with one deliberate fault each (``tests/cases``, applied with
``patch -p1`` to a copy of ``rtl/``):

- ``hold_skid_only.patch``: the eviction hold of ``wbb_ready`` comes from the
  skid register alone, as in release 1.1;
- ``hold_late.patch``: it comes from the stage and the skid register, without
  the handshake at the pins, so it starts a cycle late;
- ``keep_removed.patch``: no pulled beat is kept out of its staging slot.

Directed cases alone
--------------------

Each case ran alone from reset (``BENCH_DESIGN`` with one run per case, seed 1):

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - Skid register alone
     - Late hold
     - Keep removed
   * - hold_handshake
     - pass
     - fail, data wrong in 8 of 12 rounds
     - fail, data wrong in 8 of 12 rounds
     - pass
   * - hold_first
     - pass
     - fail
     - pass
     - pass
   * - hold_stage
     - pass
     - fail
     - pass
     - pass
   * - skid_direct
     - pass
     - fail
     - fail
     - pass
   * - skid_race
     - pass
     - fail
     - pass
     - pass
   * - pulled_behind_writeback
     - pass
     - fail
     - pass
     - fail, 12 and 7 idle cycles

The first error of hold_handshake is the same on both wrong holds::

    ERROR core cycle 298: WBB allocate of entry 16 taken in core cycle 297, inside
      the hold of eviction beat 1 of entry 16 taken in cycle 296
    hold_handshake: free taken in the cycle of beat 1 in 8 of 12 rounds, beat 1
      waited in 4, data wrong in 8

The free is taken in C (296), the allocate in C+1, while beat 1 is in the input
stage, and the beat's report then reaches the new line: in 8 rounds the host
receives the old line's chunk. This is the case of design review DR-27 and the
counterexample of the write-back model (run model-1.2). On skid_direct both
copies take a free in C+1, inside the hold of a beat that is written from the
stage in C+1::

    ERROR core cycle 296: WBB free of entry 0 taken in core cycle 295, inside the
      hold of eviction beat 1 of entry 0 taken in cycle 294

hold_first, hold_stage and skid_race cannot fail on the late hold. In them a
line read holds the write-back memory, so a row 3 pin holds, and while an entry
is pinned ``wbb_ready`` rises only for a request that waited in the previous
cycle. A free offered for the first time in C+1 is therefore refused, and from
C+2 the stage term holds the rest. The skid-only copy fails them in the hold
check, with no wrong data, because the allocate then meets the beat in the
skid register.

On the copy without the keep rule, pulled_behind_writeback counts 12 idle
cycles in its eight aligned rounds and 7 in the others, and fails.

Whole bench
-----------

The twelve runs of ``design.json``, with the directed cases that ride on them:

================= ======================
Copy              Runs that fail
================= ======================
RTL               0 of 12
skid register     11 of 12
late hold         9 of 12
keep removed      9 of 12
================= ======================

On the wrong holds the runs' own random traffic fails too, because the bench's
cache posts a WBB free in the handshake cycle of beat 1 in about half of its
dirty write-backs. Those failures are WBB transfers inside the hold with no
wrong data, and only hold_handshake, which rides on the opcodes run, sends
the old line's chunk, in 8 rounds on both copies. On the copy without the keep rule every
failing run fails the check that D2H Data is idle only while the next chunk is
not in the block.

Mutants and coverage
--------------------

``make ci`` on commit 44f7064 (the same RTL): mutants 27 of 30 over all modules
(one more proved equivalent and one set aside by the check's rule) and 19 of 20
in control logic, coverage 100% of lines (737) and 99.4% of branches (340 of
342). The survivors and their reasons are in the plan's Verification section.
