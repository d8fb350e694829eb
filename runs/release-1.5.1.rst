release-1.5.1: the release runs of release 1.5.1
================================================

Release 1.5.1 is commit 56dc285 (tag ``release-1.5.1``). Its flow, checks
and RTL are those of e6f61a7, whose build was signed off in run
signoff-1.5.1; 56dc285 adds the records, the README and the review table.
The checkout of run signoff-1.5.1 was moved to 56dc285, which changes no
input of the build, and ``signoff run signoff/otoro_srg.toml --release`` and
``signoff run signoff/otoro_srg_900.toml --release`` ran side by side on its
build, each with the lock compared, the goals judged, the built LEF compared
with the released one and the record compared against runs/signoff.csv.
For a time they ran beside the first sign-off runs of release 1.6, which
the kernel stopped when the machine's 47 GB ran out; these two runs went on.

Both pass, the record within its bounds (``synth_cells`` included, as
recorded by run signoff-1.5.1)::

    PASS  equiv        6 of 6 items passed, 1159 s
    PASS  exceptions   3 of 3 items passed, 3918 s
    PASS  clocks       16 of 16 items passed, 3919 s
    PASS  constrained  19 of 19 items passed, 3919 s
    PASS  sdc          23 of 23 items passed, 3921 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS otoro_srg: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  equiv        6 of 6 items passed, 1170 s
    PASS  constrained  19 of 19 items passed, 4005 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS otoro_srg_900: 30 passed; not applicable: frozen, antenna, levels, faults

Each took about 75 minutes, most of it in the timing audit. The goals and
figures are those of run signoff-1.5.1. ``constrained`` passes in both with
every spare flop under the SDC's one-period bound, as DR-44 asks of the base.
