signoff-1.1: sign-off of release 1.0 and its ECO
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
78f2dcd, with ``build/`` linked to an empty folder. It rebuilt release 1.0 from
the RTL to the hand-off views, ran the project checks and the sign-off of
``signoff/otoro_srg.toml``, then built release 1.1 (the patched copies, the
synthesis of the patched RTL, the ECO stage on release 1.0's routed database,
its equivalence proof and views), ran the project checks on the ECO's files
and the sign-off of ``signoff/otoro_srg_eco.toml``. It took 35 minutes at four
threads. Release 1.0's routed DEF came out byte-equal to the one of run
signoff-fifth, and the ECO's DEF byte-equal to that of an earlier build of
the ECO stage.

Both verdicts::

    SIGNOFF PASS otoro_srg: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS otoro_srg_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The record check is not applicable in a run that writes the record. Release
1.0's 17 figures were written again with the values of signoff-fifth, and
release 1.1's 17 were added to runs/signoff.csv.

ECO checks
----------

From the ECO configuration::

    PASS  frozen       6 of 6 items passed, 150 s
            note: placement: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 502 s
    PASS  goals        10 of 10 items passed, 0 s

The frozen table keeps pins, pin order, outline, clock tree and placement
against release 1.0's routed DEF, with the replaced NOR2 ``_44927_`` as the one
exception. The goals are the locked outline and bench goals and the ECO's own:

================================ ============ ============
Goal                             Bound        Measured
================================ ============ ============
cells_added                      at most 2    2
setup_slack_func_SS_ns           at least     0.008751
                                 0.0085
setup_slack_shift_SS_ns          at least     4.405619
                                 4.4056
hold_slack_func_FF_ns            at least     0.005902
                                 0.0059
hold_slack_shift_FF_ns           at least     0.005902
                                 0.0059
hold_slack_func_SS_ns            at least     0.008701
                                 0.0087
hold_slack_shift_SS_ns           at least     0.008701
                                 0.0087
================================ ============ ============

Figures
-------

=============================== ================ ================
Figure                          Release 1.0      Release 1.1
=============================== ================ ================
setup, SS func / TT / FF        +8.5 / +164.7 /  +8.8 / +164.8 /
                                +231.6 ps        +231.5 ps
setup, SS shift                 +4,405.6 ps      +4,405.6 ps
hold, FF and SS                 +5.9 / +8.7 ps   +5.9 / +8.7 ps
clock skew, latency, slew       38.9 / 358 /     38.9 / 358 /
                                25.0 ps          25.0 ps
power                           81.85 mW         81.85 mW
static drop                     0.57%            0.57%
placed cells, cell area         42,364,          42,365,
                                6,382.4 um2      6,382.6 um2
mutants (all, control)          27/30, 19/20     27/30, 19/20
coverage (lines, branches)      100%, 99.4%      100%, 99.4%
DRC, router violations          0, 0             0, 0
=============================== ================ ================

The bench of release 1.1 printed ``skid_hold_max_cycles`` 14 (skid_race) and
``skid_hold_longest_cycles`` 62 (skid_longest), and every run carried
``+eco_rule=1``.

Project checks on the ECO's files (``make eco-checks``)::

    PASS abstract: the ECO's LEF equals release 1.0's
    PASS scan shift: 8 chains, 7533 flops, each pattern out after exactly its chain length
    PASS reset check: control outputs known from cycle 5 after assertion, 311 core and 303 fabric cycles
    PASS slvt share: at most 32% of the standard cells in build/eco/backend/final.def
    PASS utilization: 56.9% within 50 to 58% (target 52%)
    PASS model check SS: every group and port within 5.0 ps of the block
    PASS model check FF: every group and port within 5.0 ps of the block
    PASS abstract: outline, signal pins, supply straps and obstructions agree with the DEF

The floorplan check of the routed DEF passed (106,322 items, none failed),
the clock layer report passed, and the clock latency report was written (it
only reports). The ECO has no placed stage, so its
utilization is judged on the routed rows with a band of 50 to 58%, where
release 1.0's placed DEF is held to 50 to 56%. The DRC deck ran on 61 of the
die's 304 windows, as for release 1.0.
