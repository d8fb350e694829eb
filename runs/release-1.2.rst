release-1.2: the release run of release 1.2
===========================================

Release 1.2 is commit eca8ef1 (tag ``release-1.2``). Its flow, checks and RTL
are those of 06d5c8e, whose clean checkout was built and signed off in run
signoff-1.2; eca8ef1 adds the records, the README and the layout picture. On
that build, updated to eca8ef1, ``signoff run signoff/otoro_srg.toml
--release`` ran with an output folder of its own and passed every release
bar, with the lock compared, the goals judged, the built LEF compared with the
released one and the record compared against runs/signoff.csv::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1000 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS otoro_srg: 30 passed; not applicable: frozen, antenna, levels,
    faults

The figures equal those of signoff-1.2: setup +25.9 ps at SS, hold +7.7 ps at
FF and +8.8 ps at SS, 43.2 ps of port skew at SS, 82.58 mW, 0.57% static
drop, 40,929 placed cells, no DRC or router violation, 27 of 30 and 19 of 20
mutants caught. It found nothing that the ordinary run did not, so
signoff/pending stays absent; tb/pending keeps its one locked row.

Not applicable: no frozen table in this configuration, no antenna rules in
the kit, no hardened level, and no project fault listed. The DRC deck ran on
61 of the die's 304 windows, as in every run.
