release-1.6: the release runs of release 1.6
============================================

Release 1.6 is commit d2f0c4e (tag ``release-1.6``). Its flow, checks, RTL and
testbench patches are those of 5747ff4, and its build is the one signed off in
run signoff-1.6; d2f0c4e adds the records, the README and the review table.
The checkout of run signoff-1.6 was moved to d2f0c4e, ``make all`` redid
nothing but the hand-off copies and the GDS layer comparison, and ``signoff
run signoff/otoro_srg_eco.toml --release`` and ``signoff run
signoff/otoro_srg_eco_900.toml --release`` ran side by side on that build,
each with an output folder of its own, the lock compared, release 1.5.1's base
layers, pins and outline frozen, the goals judged, the built LEF compared with
the released one and the figures compared with runs/signoff.csv.

Both pass, the record within its bounds::

    PASS  frozen       3 of 3 items passed, 446 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  constrained  19 of 19 items passed, 3429 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       3 of 3 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 493 s
    PASS  constrained  19 of 19 items passed, 3343 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco_900: 31 passed; not applicable: antenna, levels, faults

Each took about 58 minutes, most of it in the timing audit. The goals and
figures are those of run signoff-1.6.

Beside the release runs, ``make checks-change`` ran on the same build at
d2f0c4e and passed: the scan shift through every chain of the changed
netlist, the reset run, the hold cells, the port paths, the clock layers, the
scan hops (+9.4 ps into the spare flops, +11.2 ps out of them, +8.6 ps over
all 8,146 hops at FF), the utilization, the spare check with the used list and
its bad inputs, the GDS layer comparison's bad input and the bit-clear proof
with both its bad forms (run proofs-1.6). The spare check's misses are the
three rows of ``tb/pending``: the reach on free core flops (30.89 um) and the
drive of NAND2xp5 and XOR2xp5.
