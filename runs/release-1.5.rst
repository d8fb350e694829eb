release-1.5: the release runs of release 1.5
============================================

Release 1.5 is commit 2b95f6d (tag ``release-1.5``). Its flow, checks and
RTL are those of 1368bf0, whose clean checkout was built and signed off in
run signoff-1.5; 2b95f6d adds the records, the README and the layout
picture. The checkout of run signoff-1.5 was moved to 2b95f6d, which changes
no input of the build, and ``signoff run signoff/otoro_srg.toml --release``
and ``signoff run signoff/otoro_srg_900.toml --release`` ran side by side on
its build, each with the lock compared, the goals judged, the built LEF
compared with the released one and the record compared against
runs/signoff.csv. Each took about an hour, beside the rehearsal's runs on the
same machine.

The release bar takes no pending row, so equivalence, which run
signoff-1.5 found open under its ``tool:`` row, fails here, and every other
check passes.

850 MHz::

    ERROR equiv        5 of 6 items passed, 470 s
            error registers: 29 of 8110 registers' next states are undecided:
            spare_0_flop_0, spare_10_flop_0, spare_11_flop_0, spare_14_flop_0,
            spare_15_flop_0 and 24 more [open: tool: ...]
    PASS  slack        36 of 36 items passed, 667 s
    PASS  clocks       16 of 16 items passed, 3396 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL otoro_srg (not signed off): 29 passed; failed: equiv; not
    applicable: frozen, antenna, levels, faults

900 MHz::

    ERROR equiv        5 of 6 items passed, 423 s
    PASS  clocks       16 of 16 items passed, 3570 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL otoro_srg_900 (not signed off): 29 passed; failed: equiv;
    not applicable: frozen, antenna, levels, faults

The figures of both runs equal run signoff-1.5's (the record check compares
them). Release 1.5 is therefore not signed off: it stands on the project's
proof of the routed netlist for the 29 spare flops that sign-off's
equivalence cannot decide.
