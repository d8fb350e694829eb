bench-1.6: the testbench patch for CTRL[31]
===========================================

Release 1.6 adds CTRL[31] (EARLY_READ_DIS). While it is 1, the dirty data unit
makes no early read of the next line. The early read only matters where a
pulled line streamed past the staging memory is followed by a line that a
memory can read. There the bit leaves one idle D2H Data cycle, and every
other transition keeps one chunk a cycle. The testbench change is
``eco/tb.patch``, which ``make eco-sources`` applies with the RTL patch to the
copies in ``build/eco``. ``tb/`` itself is the locked testbench.

We wrote the cases from the register map and from the Data return and D2H
Data section of the interface specification, not from the RTL patch.

What the patch changes
----------------------

- The reference model keeps CTRL[31]. A CTRL write sets it at its OKAY and
  the core reset clears it. From the write's address phase to its OKAY the
  model treats the bit as either value, because the write reaches the core
  at no fixed phase. The model gives the idle cycles of a line transition (one
  for a streamed line followed by a line readable from a memory with the bit
  set, none otherwise) and from them the rate of the named pattern.
- The run's own idle check on D2H Data allows one idle cycle right after a
  pulled line's last chunk while the model has the bit set or unsure, and
  counts it apart. Any second idle cycle still fails the run.
- The workload run now fails when ``dirty_rate_permille`` is below 1,000. It
  used to print the figure only.
- Four directed cases are added, each run with ``+then=`` behind a run of the
  design file, so the bench keeps its twelve runs.

The one locked case that changes is in run ``ahb`` ("CTRL unused bits"). It
writes 0xFFFF_FFF8 to CTRL and expected it to read 0. Bit 31 is now defined,
so it reads 0x8000_0000, and the run would also have kept the early read off
for the rest of its cases. The patch expects 0x8000_0000 there and then writes
CTRL to 0 (bits 2:0 as the locked run had them) before the run goes on. Every
other locked run is unchanged and passes on the patched RTL.

========================== ================================== ==============================================
Case                       Run it follows                     What it checks
========================== ================================== ==============================================
``early_read_bit``         ``+test=ahb +seed=1``              reset value 0, read-back of bit 31, bits 30:3
                                                              read 0 whatever is written, kept through a
                                                              fabric reset, cleared by a core reset
``early_read_step``        ``+test=conflicts +seed=2``        one transition per round: a streamed pulled
                                                              line followed by a write-back line, or by a
                                                              pulled line from its slot (one idle cycle with
                                                              the bit set, none clear), and a pulled line
                                                              read from its slot followed by another (none
                                                              either way); then the bit set, a core reset,
                                                              and no idle cycle
``early_read_pattern``     ``+test=dirty +seed=3``            16 streamed pulled lines alternating with 16
                                                              write-back lines, with the bit set and clear;
                                                              every pair must stream and the rate must be
                                                              the model's (800 and 1,000)
``early_read_change``      ``+test=random +seed=6``           the bit written while six lines wait behind a
                                                              stalled link with both output entries full and
                                                              single-cycle openings, then written at a
                                                              different point of a running pattern in each
                                                              of eight rounds; every chunk checked once, in
                                                              order and back to back
========================== ================================== ==============================================

The pattern case pulls every line first and holds its beats in the cache
model. Write-back line k is snooped two cycles after chunk 0 of write-back
line k-2 is valid, and pulled line k's beat 0 is taken two cycles after that
handshake, so it reaches the stage in the decision cycle of write-back line k.
That keeps the alternation whether a pair took four D2H Data cycles or five,
so the rate is measured and not set by the bench. It is counted over whole
pairs, from chunk 0 of pulled line 2 to chunk 0 of the last pulled line.

How it was run
--------------

::

    make eco-sources
    make eco-bench
    TB_DIR=build/eco/tb RTL_DIR=rtl BENCH_OUT=/var/cache/otoro-tb16/old \
      BENCH_DESIGN=design_eco.json bash scripts/run_bench.sh ahb conflicts dirty random
    signoff run signoff/otoro_srg_eco.toml --only lock,design,bench,mutants,coverage \
      --out /var/cache/otoro-tb16/signoff-eco
    signoff run signoff/otoro_srg_eco_900.toml --only lock,design,bench \
      --out /var/cache/otoro-tb16/signoff-eco-900

The four runs with the new cases were also run four-state in the simulator,
from an unknown start and with its file list taken from the ``build/eco``
copies, and all four passed. The 900 MHz configuration's bench check passed
too (16 of 16 items, the same figures).

Results
-------

All twelve runs pass on the patched RTL (``make eco-bench``, 0.4 to 3.0 s
each). From the logs::

    pattern round 0: 16 of 16 pairs streamed, 52 chunks in 65 cycles, 800 permille, 16 idle cycles, 0 pairs off the model
    pattern round 1: 16 of 16 pairs streamed, 52 chunks in 52 cycles, 1000 permille, 0 idle cycles, 0 pairs off the model
    early_read_change: 8 stalled rounds, 48 single-cycle openings during the CTRL write, 48 with both output entries full
    early_read_change: 96 streamed pairs over 8 rounds with a CTRL[31] write in flight, 48 idle cycles, 40 pairs while the bit could be either

====================================== =============== =============== ===========
Figure                                 CTRL[31] clear  CTRL[31] set    Bar
====================================== =============== =============== ===========
``dirty_rate_permille`` (workload)     1,000           not run         1,000
Named pattern, chunks per 1,000 cycles 1,000           800             800 (set)
``early_read_step`` idle cycles        0 in 7 rounds   4 in 6 rounds   model
====================================== =============== =============== ===========

The bit-set figure is printed as ``FIGURE dirty_rate_bit_set_permille`` and
becomes sign-off's ``bench_dirty_rate_bit_set_permille``. The bit-clear
pattern prints ``pattern_rate_bit_clear_permille``.

On release 1.5.1's RTL
----------------------

The patched testbench on the unpatched ``rtl/`` fails every bit-set case::

    test=conflicts,seed=2,then=skid_direct,early_read_step FAIL
    ERROR core cycle 9991: early_read_step round 0: 0 idle D2H Data cycles after a streamed pulled line followed by a write-back line, expected 1 with CTRL[31] 1
    test=dirty,seed=3,then=skid_race,skid_clean,early_read_pattern FAIL
    FIGURE dirty_rate_bit_set_permille 1000
    ERROR core cycle 22886: named pattern with CTRL[31] set ran at 1000 chunks per 1000 cycles, expected 800
    test=random,seed=6,then=d2h_stall,early_read_change FAIL
    ERROR core cycle 13552: pattern round 8 pair 4: 0 idle D2H Data cycles between the pulled line of UQID 964 and the write-back line of UQID 976, expected 1
    test=ahb,seed=1,then=early_read_bit FAIL
    ERROR core cycle 682: CTRL unused bits: register 000 reads 00000000, expected 80000000
    ERROR core cycle 34483: EARLY_READ_DIS set: register 000 reads 00000003, expected 80000003

The run ``random`` with seed 5 has no new case and passes there.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

=============================== ==================== ====================
Check                           Release 1.5          This patch
=============================== ==================== ====================
Mutants, all                    27 of 30             27 of 30
Mutants, control                19 of 20             19 of 20
Coverage, lines                 100%                 100% (739 of 739)
Coverage, branches              99.4%                99.4% (340 of 342)
=============================== ==================== ====================

The draw placed no mutant on the new lines. Mutant 24, ``fetch_read`` stuck
at 1 in the early read's term, turns the early read off for good. It is
caught, first by the run ``parity`` here, whose idle check sees a pulled line
from its slot wait behind a streamed one. The four survivors are in the
conflict match and the AHB slave. The two branches left are the counter hold in the register
block and a read-data load in the AHB slave. Neither is code that the change
touches.

We also ran three mutants of the new lines by hand, each with the runs that
carry the new cases and the workload:

- the bit's reset removed: ``early_read_bit`` and ``early_read_step`` fail;
- bit 31 of the CTRL read-back stuck at 0: ``early_read_bit`` fails;
- the early read off whatever the bit: ``early_read_step``,
  ``early_read_pattern`` and ``early_read_change`` fail, and the workload run
  passes with ``dirty_rate_permille`` at 1,000.

What failed or went unchecked
-----------------------------

- The workload's dirty window does not see the early read at all: with it
  turned off for good, the rate stays at 1,000, because its lines wait and
  are read from the memories. Only the directed cases catch that fault.
- The run's own idle check still leaves unjudged a cycle in which a
  write-back line may be next. While the bit is set or a CTRL write is in
  flight it allows one idle cycle after any pulled line, streamed or not.
  The directed cases judge both, but random traffic does not.
- The pattern case times the pulled beats from the write-back snoop's
  handshake and relies on the decision three cycles after it. If that
  latency changes, the pairs stop streaming and the case fails as a pattern
  that did not form, not as a wrong rate.
- Where a CTRL write is in flight, the change case accepts zero or one idle
  cycle, because the ports do not show the cycle in which the bit reaches
  the core.
- The four-state runs covered only the four runs that carry the new cases.
  Mutants and coverage were run at 850 MHz only, since the two
  configurations share the RTL and the run list.
