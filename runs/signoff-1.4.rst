signoff-1.4: sign-off of release 1.4 at 850 MHz and 900 MHz
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
7029da6, with ``build/`` linked to an empty folder. It built release 1.4 at
1,111 ps from the RTL to the hand-off views, proved the routed netlist equal
to the RTL, ran the project checks, and then signed the one routed database
off under ``signoff/otoro_srg.toml`` (850 MHz) and
``signoff/otoro_srg_900.toml`` (900 MHz), each with the lock compared. The
build and checks took 14 minutes at four threads, and the two sign-off runs
26 and 23 minutes. The layout is that of attempt 3 in run closure-900: its routed
DEF is byte-equal to the attempt's.

The verdicts::

    SIGNOFF PASS otoro_srg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS otoro_srg_900: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record; each run
wrote its figures into runs/signoff.csv under its own name. The pending list
held one row, the floorplan check's (below); sign-off reads no check of its
own under it.

Goals
-----

=============================== ============== ============ ============ ============
Goal                            Bound          850 MHz      900 MHz      Release 1.3
=============================== ============== ============ ============ ============
setup_slack_func_SS_ns          at least 0.020 0.091437     -            0.0375
                                (850 MHz)
setup_slack_func_SS_ns          at least 0.010 -            0.026437     -
                                (900 MHz)
hold_slack_func_FF_ns           at least       0.007835     0.007835     0.007587
                                0.0059
hold_slack_shift_FF_ns          at least       0.007835     0.007835     0.007587
                                0.0059
hold_slack_func_SS_ns           at least       0.01476      0.01476      0.010241
                                0.0087
hold_slack_shift_SS_ns          at least       0.01476      0.01476      0.010241
                                0.0087
bench_snoop_rate_permille       at least 1000  1000         1000         1000
bench_dirty_rate_permille       at least 1000  1000         1000         1000
die_area_um2                    29284 to 29285 29284.5      29284.5      29284.5
cell_area_um2                   at most 6326.7 6284.7       6284.7       6099.1
power_mw                        at most 82.98  82.72        -            82.48
                                (850 MHz)
power_mw                        at most 87.8   -            85.641       -
                                (900 MHz)
=============================== ============== ============ ============ ============

Release 1.3's bounds were 6,148 um2 and 82.58 mW, which both configurations
now replace in full. ``rebuilt`` holds the built LEF equal to
``handoff/otoro_srg.lef``, the released abstract, under both::

    PASS  rebuilt      1 of 1 items passed, 0 s

Worst paths
-----------

================ ==================== =============================================== ====================
Check            Start                End                                             Slack (ps)
================ ==================== =============================================== ====================
setup, SS func   ``upd_data[43]``     ``u_conflict.wbb_ready_q``                      +91.4 / +26.4
hold, FF         scan hop from        ``u_conflict.g_prb[1].addr_q[33]`` (scan in)    +7.8
                 ``g_prb[4]``
hold, SS         ``upd_data[37]``     ``u_mirror.head_set_q[1]``                      +14.8
================ ==================== =============================================== ====================

Setup is given at 850 / 900 MHz; hold does not depend on the period. Shift
mode: setup +4,542 ps at SS, hold as in func mode.

Clocks
------

Port skew of ``core_clk`` at each corner, against the window of each grade
(58.8 ps at 850 MHz, 55.6 ps at 900 MHz); the furthest port register is a
stage data register::

    850 MHz port_skew/func/SS/core_clk: 0.04071 ns (at most 0.0588)
    850 MHz port_skew/func/TT/core_clk: 0.028517 ns (at most 0.0588)
    850 MHz port_skew/func/FF/core_clk: 0.022623 ns (at most 0.0588)
    900 MHz port_skew/func/SS/core_clk: 0.04071 ns (at most 0.05555)
    900 MHz port_skew/func/TT/core_clk: 0.028517 ns (at most 0.05555)
    900 MHz port_skew/func/FF/core_clk: 0.022623 ns (at most 0.05555)

Clock slew 22.0 ps (limit 60 ps). Static IR drop 0.57% at 850 MHz and
0.59% (4.2 mV) at 900 MHz.

Project checks
--------------

Every project check passed but the floorplan check's utilization bound,
which fails as listed in the pending list::

    FAIL floorplan: utilization 55.57% is not within 3 points of 52% (listed as pending: floorplan-utilization)
    PASS scan shift: 8 chains, 8074 flops, each pattern out after exactly its chain length
    PASS reset check: control outputs known from cycle 5 after assertion, 311 core and 303 fabric cycles
    PASS slvt share: at most 32% of the standard cells in build/backend/final.def
    PASS utilization: 55.6% within 50 to 56% (target 52%)
    PASS model check SS: every group and port within 5.0 ps of the block
    PASS model check FF: every group and port within 5.0 ps of the block
    PASS abstract: outline, signal pins, supply straps and obstructions agree with the DEF
    PASS hold cells: each of 800 hold buffers drives one register data pin or another delay cell (build/backend/10_eco.odb)
    PASS port paths: none of 566 input ports reaches a memory pin without a register (build/backend/10_eco.odb)
    PASS area added: 255.3 um2 after detailed placement, at most 283.6 um2

The hold class check passed with 334 on the data return, 0 on the SRAM
inputs and 1,128 in all (bounds 600 and 2,200). The clock latency report and
the timing model check run at the build's period, 1,111 ps.

``make area-table`` and ``make tree-report`` (the insertion delays in the
integration notes) read attempt 3's build of run closure-900, whose routed
DEF is byte-equal to this one, with the parasitics of its 900 MHz slack run.

Not run in this sign-off: the rebuild of releases 1.0 to 1.3 from their
commits, and sign-off of attempts 1 and 2 of run closure-900 beyond their
slack and placement.
