signoff-1.5.1: sign-off of release 1.5.1 at 850 MHz and 900 MHz
===============================================================

Release 1.5.1 is release 1.5's layout with a reference for sign-off's
equivalence that holds the spare cells. A clean checkout of commit 6f6f432,
with ``build/`` linked to an empty folder, was built with ``make signoff
SIGNOFF_FLAGS=--record``, and took three attempts to a verdict on that one
build, whose stages are redone by content:

1. At 6f6f432 sign-off stopped at once on ``size`` and ``equiv``: ``make
   all`` did not build the new reference netlist. The layout target now
   builds it, and the GDS is written without date stamps (65187e5, 76aefeb);
   only the reference netlist and the GDS were made again.
2. At the same flow (a checkout that lacked the rehearsal's make include,
   configurations and script, which the build does not read; 76aefeb keeps
   them), clocks, sdc, constrained and exceptions failed on one cause: the
   timing audit had not finished after its 60-minute time-out, with the
   machine at a load of about 40. Every other check passed.
3. At e6f61a7, which gives both configurations ``patience = 6``, ``make
   signoff SIGNOFF_FLAGS=--record`` ran the checks and the 850 MHz run, and
   ``signoff run signoff/otoro_srg_900.toml --record`` ran beside it with an
   output folder of its own (the make target's own 900 MHz run was stopped
   as it started). These are the figures below.

What the equivalence check said before
--------------------------------------

``points.txt`` of the failing ``equiv`` check of run signoff-1.5 holds 29
lines ``undecided registers spare_N_flop_M`` and one ``only in the final
netlist: scan_lockup_7``, and nothing more. The 29 are one flop in each of 29
clusters, and in every one of them it is the second of the cluster's two
flops in chain order, the flop whose scan input comes from the other spare
flop of its own cluster. The first flop of every cluster, whose scan input
comes from a design register, was decided, and so were both flops of
clusters 12, 13, 21, 22, 23, 31 and 34 (36 plus 7 is 43). The file gives no
reason for the split, and the check's solver ran with a conflict limit of
1,000 (``abc.log.cmd``). Neither flop had a counterpart in the reference,
because ``files.synth`` was the synthesized netlist, written before the spare
stage adds the 72 flops.

The fix
-------

A stage after the spare stage, ``flow/spared_netlist.tcl``, reads
``3_1_spares.odb`` and writes ``build/layout/spared.v``: the synthesized
cells with their scan twins and the 36 clusters, under the names that the
layout keeps. It writes no database, so no later stage depends on it. Both
configurations name it as ``files.synth``, and the ``[[inserted]]`` entry for
scan stays as it was (the chains are stitched after placement, so this
netlist still has none). On run signoff-1.5's own build, before the release
run, ``signoff run ... --only equiv`` then passed at both grades::

    PASS  equiv        6 of 6 items passed, 63 s
    registers pass 8153 of 8153 registers' next states proved equal to the synthesised netlist

and ``points.txt`` holds only ``only in the final netlist: scan_lockup_7``.
The first attempt decided every spare flop, so no change to how the spare
flops are clocked or tied was needed, and the ``tool:`` row left
``tb/pending``.

Nothing in the layout moved
---------------------------

The routed DEF, netlist and LEF and the placed DEF and netlist of this build
are byte-equal to those of run signoff-1.5's build of 1368bf0:

=============================== ====================================================================
File                            sha256, both builds
=============================== ====================================================================
``backend/final.def``           3e793c4804286b3ed7b6a06f1406bbee0fb7d371a611f2f58d2cfefdb17f9df3
``backend/final.v``             e608c1dd06d31dccf3eac4358ccca5ed7ed3394d91000f8f87afa42a3cd95b3b
``handoff/otoro_srg.lef``       c2af5613fb8d24caa0be71d85c40aad5320d0e7f97d66ed19a719138af16481c
``layout/placed.def``           150e49aff9e3fb5faca78307b653c0178eefdba19e806980dd970b923bbce86b
``layout/placed.v``             920249b90001c9793a23d56c5f870d9771695b52f42badd692bf47b5f0688f60
=============================== ====================================================================

The two GDS files first differed in 2,040 bytes, all of them the creation and
access dates of the library record and the 254 structure records. With those
dates set to zero both hash to ``010e47ad7d36...d657a2d90``, and the GDS that
release 1.5.1 now writes without dates has exactly that hash. The GDS layer
comparison (``scripts/compare_gds_layers.py``) of release 1.5's GDS with
release 1.5.1's finds 0 of 47 layers changed, 96,148 placements equal and no
cell layout changed. The reference netlist itself has the same hash,
``dffe364c...fcdf6b0``, when written from either build's spare stage.

The verdicts
------------

Under both configurations, with the lock compared::

    SIGNOFF PASS otoro_srg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS otoro_srg_900: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  equiv        6 of 6 items passed
            registers pass 8153 of 8153 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
            registers pass 8081 of 8110 registers' next states proved equal to the RTL
            (the 29 unpaired spare flops rest on the random runs, as in release 1.5)

Every figure of runs/signoff.csv but one equals run signoff-1.5's: the
reference's cell count ``synth_cells`` is 29,648 where the synthesized
netlist had 29,108, since it now holds the scan twins and the 540 spare
cells. Each run took about 70 minutes, side by side
with the first runs of release 1.6 on the same machine; the timing audit,
which had timed out at 60 minutes in the first attempt, took about 55.

Goals
-----

=============================== ================== ============ ============
Goal                            Bound              850 MHz      900 MHz
=============================== ================== ============ ============
setup_slack_func_SS_ns          at least 0.020 /   0.096672     0.031672
                                0.010
hold_slack_func_FF_ns           at least 0.0059    0.007617     0.007617
hold_slack_shift_FF_ns          at least 0.0059    0.007617     0.007617
hold_slack_func_SS_ns           at least 0.0087    0.013494     0.013494
hold_slack_shift_SS_ns          at least 0.0087    0.013494     0.013494
bench_snoop_rate_permille       at least 1000      1000         1000
bench_dirty_rate_permille       at least 1000      1000         1000
die_area_um2                    29284 to 29285     29285        29285
cell_area_um2                   at most 6398.08    6365.6       6365.6
power_mw                        at most 83.2 /     83.14        86.082
                                88.0
=============================== ================== ============ ============

The worst setup path is ``upd_data[45]`` to ``u_resp.credit_ok_q`` at both
grades, and the worst hold path ``u_dirty.u_output.head_data[40]`` to
``u_dirty.read_valid`` at FF, as in release 1.5. The LEF check
(``[[rebuilt]]``) passes.

Project checks and the other changes
------------------------------------

``make checks`` passes as in release 1.5, with the floorplan check's
55.81% listed and the drive of NAND2xp5 and XOR2xp5 listed. Two changes come
with this release:

- ``check-scan-hops`` holds every shift hop of the routed database at FF to
  the hold goal, naming the hops into and out of the 72 spare flops, which
  sign-off's timer leaves untimed in shift mode: +9.4 ps into them, +8.7 ps
  out of them and +8.6 ps over all 8,146 hops, on the layout's extraction.
  ``check-scan-hops-bad`` runs it at 10 ps and fails on the spare hops, as it
  must. On sign-off's FF parasitics of run signoff-1.5 (``make scan-hops-spef
  HOPS_SPEF=.../parasitics/FF.spef``) the same hops read +8.9, +8.3 and
  +7.5 ps, 0.4 to 1.1 ps less, and all above +5.9 ps. The worst hop over all
  on sign-off's parasitics, +7.5 ps, is close to sign-off's own shift hold
  figure at FF (+7.6 ps).
- The hand-off spare list has a column ``drives_um``: the wire that each
  master drives within 100 ps of transition at SS from a 100 ps input, at
  the spare check's wire load, into the heaviest spare data input (OAI22x1 A2,
  1.163 fF). BUFx2 88.0 um, ICGx1 40.9, SDFHx1 37.3, INVx1 and NOR2x1 32.8,
  AOI22x1 29.2, OAI22x1 27.8, NAND2xp5 18.6, XOR2xp5 12.7.
- The SDC's one-period bound on spare flop outputs now picks each flop by its
  cluster gate's enable net; on this base all 72 are on their tie nets, and
  the layout's timer reports the same 72 pins under the bound.

What was not run
----------------

- A sign-off from an empty folder at e6f61a7: the build started empty at
  6f6f432, whose flow differs only in the GDS writer and the make target
  named above. A clean checkout of b5b489e, whose base flow is the same,
  later rebuilt the same routed DEF and GDS hashes from an empty folder
  (run change-1.6).
- The rehearsal's record was corrected: the comparison it made outside the
  project cannot be reproduced and stands for nothing.
