signoff-1.6: sign-off of release 1.6 at 850 MHz and 900 MHz
============================================================

Release 1.6 is the change of run change-1.6 on release 1.5.1's routed
database: CTRL[31] made from 15 spare cells in the metal and via layers
alone. The build is the clean checkout of run change-1.6 (b5b489e, started
from an empty folder, base rebuilt byte-equal to release 1.5.1), whose
checkout was moved to later commits that change no input of the build; ``make
all`` then redid only the hand-off copies and the GDS layer comparison. Both
configurations ran side by side with ``--record``, each with an output folder
of its own, and nothing heavier than the project's proofs beside them (run
proofs-1.6).

The attempts
------------

1. Run change-1.6: both runs were stopped by the kernel when four sign-off
   runs filled the machine's 47 GB, after 22 and 11 checks had passed.
2. At ffbe92c, two runs only: every check passed but ``goals``, under both
   configurations, on one item::

       FAIL  goals        13 of 14 items passed, 0 s
               fail cell_area_um2: 6365.6 (at most 6365.6)

   The goal had been written as 6365.6, release 1.5.1's routed cell area as
   the README rounds it, where the figure is 6,365.61342 um2 in both
   releases: no cell was added, and the bound was wrong by its rounding. It is
   now 6,365.614 um2 (2efffc7), which is release 1.5.1's area to within less
   than the smallest cell, so that one added cell still fails it.
3. At 2efffc7's configurations (checkout ffbe92c), the two ``--record`` runs
   below, about 56 minutes each.

The verdicts
------------

::

    PASS  frozen       3 of 3 items passed
            base_layers 0 changes; pins 0 changes; outline 0 changes
    PASS  equiv        6 of 6 items passed
            registers 8153 of 8153 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
            not a full proof: 28 of 25909 compare points rest on 20000 random cycles (spare_10_flop_0, ...)
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco: 30 passed; not applicable: antenna, levels, faults, record

    PASS  frozen       3 of 3 items passed
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco_900: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` compares the routed netlist with release 1.5.1's reference with the
change's connections replayed; ``rtl`` compares it with the patched RTL, and
its 28 points on random cycles are unused spare flops. ``gatesim`` (24 of 24)
runs the patched bench on both netlists, ``bench`` (16 of 16) the patched
bench on the patched RTL, and ``constrained`` (19 of 19) passes with the two
flops of cluster 0's gate group out of the SDC's one-period bound, picked by
their gate's enable, and the other 70 under it (DR-44). runs/signoff.csv now
holds the rows ``otoro_srg_eco`` and ``otoro_srg_eco_900`` of this run, in
place of release 1.1's rows of the same name; the rows of release 1.5.1 are
unchanged.

Goals
-----

=========================================== ================== ============ ============ ==================
Goal                                        Bound              850 MHz      900 MHz      Release 1.5.1
=========================================== ================== ============ ============ ==================
setup_slack_func_SS_ns                      at least 0.020 /   0.094967     0.029967     0.096672 / 0.031672
                                            0.010
hold_slack_func_FF_ns, shift_FF             at least 0.0059    0.007616     0.007616     0.007617
hold_slack_func_SS_ns, shift_SS             at least 0.0087    0.011735     0.011735     0.013494
bench_snoop_rate_permille                   at least 1000      1000         1000         1000
bench_dirty_rate_permille                   at least 1000      1000         1000         1000
bench_dirty_rate_bit_set_permille           800                800          800          (no bit)
bench_pattern_rate_bit_clear_permille       at least 1000      1000         1000         (no bit)
die_area_um2                                29284 to 29285     29284.5      29284.5      29284.5
cell_area_um2                               at most 6365.614   6365.61342   6365.61342   6365.61342
power_mw                                    at most 83.2 /     83.14        86.082       83.14 / 86.082
                                            88.0
=========================================== ================== ============ ============ ==================

The LEF check (``[[rebuilt]]``) passes: the change's LEF is byte-equal to the
released abstract. The worst setup path is ``upd_data[45]`` to
``u_resp.credit_ok_q`` at both grades, as in release 1.5.1, 1.7 ps less; the
outputs' worst path, ``u_core_reset.reset_q`` to ``h2d_req_ready``, has
+141.0 ps at 850 MHz and +76.0 ps at 900 MHz (release 1.5.1: +149.2 and
+84.2 ps), since the change hangs the new register's synchronous clear on the
core reset. Hold at SS is 1.8 ps lower than release 1.5.1's and 3.0 ps over
its goal. Static IR drop is 0.574% on VDD and 0.561% on VSS, DRC on 61 of
304 windows passes, with 89,457 markers in 17 rules not judged (release
1.5.1: 89,446), and
mutants (27 of 30, 19 of 20) and coverage (100% lines, 99.4% branches) are
release 1.5's.

What was not run
----------------

- A sign-off from an empty folder at the final commit: the build started
  empty at b5b489e (run change-1.6), and the commits since change the
  configurations' goal, docs, records and the project's proofs, none of which
  is an input of a build stage.
- The project's proof of the change's routed netlist against the patched RTL
  (``make equivalence-change``) is undecided after three forms (run
  proofs-1.6); sign-off's ``equiv`` and ``rtl`` above cover that netlist.
