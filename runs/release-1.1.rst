release-1.1: the release run of release 1.1
===========================================

Release 1.1 is release 1.0's layout with the ECO of run eco-1.1, built from
commit 78f2dcd. On the build of its clean checkout (run signoff-1.1, SIGNOFF
PASS for both configurations), ``signoff run signoff/otoro_srg_eco.toml
--release`` ran with an output folder of its own and passed with every
release bar, the lock compared, the frozen table and goals judged and the
record compared against runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 177 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The release run gave the same figures as the ECO configuration of
signoff-1.1, which the README's table gives: setup +8.8 ps at SS, hold +5.9
ps at FF and +8.7 ps at SS, 0.57% static drop, 81.85 mW, 42,365 placed cells,
no DRC or router violation, 27 of 30 and 19 of 20 mutants caught. It found
nothing that the ordinary run did not, so signoff/pending stays empty.

The release run cannot write the record, so runs/signoff.csv comes from
signoff-1.1 on the same build. Release 1.0's configuration was not run again
with ``--release``, because its files and figures are those of run
release-1.0.

Not applicable: no antenna rules in the kit, no [[rebuilt]] view, no hardened
level, and no project fault listed. The DRC deck ran on 61 of the die's 304
windows.
