signoff-1.5: sign-off of release 1.5 at 850 MHz and 900 MHz
===========================================================

A clean checkout of commit 1368bf0, with ``build/`` linked to an empty
folder, was built with ``make signoff SIGNOFF_FLAGS=--record``: synthesis,
the layout with the spare clusters to GDS, the proof of the routed netlist,
the hand-off views, the floorplan checks and ``make checks``, and then
sign-off under ``signoff/otoro_srg.toml`` (850 MHz). The 900 MHz run,
``signoff run signoff/otoro_srg_900.toml --record``, ran beside it on the
same build with an output folder of its own, to save the half hour that the
make target would have spent on it afterwards. Each wrote its figures into
runs/signoff.csv. The build and checks took about 25 minutes at four
threads, and each sign-off run about 60, beside each other, a CI run and the
rehearsal's runs on the same machine. The figures equal those of the same
flow run earlier in the working tree.

The verdicts::

    SIGNOFF OPEN otoro_srg (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN otoro_srg_900 (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, levels, faults, record

The one check that does not pass is equivalence, under both grades::

    OPEN  equiv        5 of 6 items passed
            error registers: 29 of 8110 registers' next states are undecided:
            spare_0_flop_0, spare_10_flop_0, spare_11_flop_0, spare_14_flop_0,
            spare_15_flop_0 and 24 more
            note: compared only with scan_en = 0

Each of the 29 is a spare flop with D tied low behind a clock gate whose
enable is tied low, and its output reaches only the next flop's scan input,
which ``scan_en = 0`` leaves unread. It is constant and unobservable in the
compared mode, and nothing in the RTL pairs with it. The row in
``tb/pending`` starts with ``tool:``. The project's proof of the same routed
netlist (``make equivalence``) reads::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to
    one), assuming inputs held at constants: scan_en=0

Goals
-----

=============================== ================== ============ ============ ============
Goal                            Bound              850 MHz      900 MHz      Release 1.4
=============================== ================== ============ ============ ============
setup_slack_func_SS_ns          at least 0.020 /   0.096672     0.031672     0.091437 /
                                0.010                                        0.026437
hold_slack_func_FF_ns           at least 0.0059    0.007617     0.007617     0.007835
hold_slack_shift_FF_ns          at least 0.0059    0.007617     0.007617     0.007835
hold_slack_func_SS_ns           at least 0.0087    0.013494     0.013494     0.01476
hold_slack_shift_SS_ns          at least 0.0087    0.013494     0.013494     0.01476
bench_snoop_rate_permille       at least 1000      1000         1000         1000
bench_dirty_rate_permille       at least 1000      1000         1000         1000
die_area_um2                    29284 to 29285     29285        29285        29285
cell_area_um2                   at most 6398.08    6365.6       6365.6       6284.7
power_mw                        at most 83.2 /     83.14        86.082       82.72 /
                                88.0                                         85.641
=============================== ================== ============ ============ ============

Other figures at 900 MHz: output setup +84.2 ps (``u_core_reset.reset_q``
to ``h2d_req_ready``), shift setup +4,669 ps, port skew 46.9, 34.3 and
29.0 ps at SS, TT and FF against 55.6 ps, clock slew 22.7 ps, IR drop 0.59%,
39,865 placed cells, 44,052 timed endpoints, 10 exceptions over 668
endpoints. The worst functional setup path is ``upd_data[45]`` to
``u_resp.credit_ok_q`` at both grades. The 850 MHz run has the same hold
and area figures, 0.57% of IR drop and the outputs at +149.2 ps.

Project checks
--------------

``make checks`` passes: the scan shift through the eight chains of 8,146
flops, the reset run, the SLVT share (5.2%), the utilization (55.8% placed),
the models within 5 ps at SS and FF, the abstract, 990 hold buffers (135 on
the data return, 0 on the memories), the HB loads, the port paths, the area
added after placement (272.5 um2), the clock layers, and the spare check
(36 clusters, reach 22.4 um on ``core_clk`` and 9.8 um on ``fab_clk``, the
clusters unmoved) with the drive of NAND2xp5 and XOR2xp5 listed. The
floorplan check fails at 55.81% against 55.0%, listed as before.

Power rose by 0.42 mW at 850 MHz over release 1.4, against the plan's 0.1 to
0.2 mW: the 36 spare gates' clock pins and the 73 more clock tree cells that
serve them. It leaves 0.06 mW under the goal of 83.2 mW.
