release-1.3: the release run of release 1.3
===========================================

Release 1.3 is commit c1ae36b (tag ``release-1.3``). Its flow, checks and RTL
are those of 8ead7e6, whose clean checkout was built and signed off in run
signoff-1.3; c1ae36b adds the records, the README and the layout picture. On
that build, updated to c1ae36b, ``signoff run signoff/otoro_srg.toml
--release`` ran with an output folder of its own, with the lock compared, the
goals judged, the built LEF compared with the released one and the record
compared against runs/signoff.csv::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1213 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS otoro_srg: 30 passed; not applicable: frozen, antenna, levels,
    faults

The same run on that build before the update, with the recorded
runs/signoff.csv in its working tree, passed as well (30 checks, record 31 of
31, goals 11 of 11). The pending list holds the floorplan check's row, which
no sign-off check reads.
