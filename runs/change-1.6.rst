change-1.6: CTRL[31] made from spare cells on release 1.5.1's routed database
=============================================================================

Release 1.6 makes the rehearsal's change for real. ``flow/change.tcl`` (the
rehearsal's script with its second attempt's delay on the write data) opens a
copy of release 1.5.1's routed database, finds every net by query, checks
each one's driver, moves pins of 15 spare cells and of three existing gates
onto 12 new nets and two existing ones, routes again only the nets whose pins
moved, and writes the database, DEF and netlist of the change into
``build/eco/``, with the list of spare cells it uses (``used_spares.tsv``)
and the list of its moves (``connections.tsv``). No cell is added, removed,
resized or moved, and the fill stays. On a build of release 1.5.1 the
change's DEF and netlist are byte-equal to those of the rehearsal's second
attempt (run rehearsal-1.5), so the rehearsal's netlist is the netlist that
this release signs off.

The change
----------

=============================== ==============================================================
Spare cells used                Role
=============================== ==============================================================
``spare_0_flop_0``              CTRL[31], inverted at QN
``spare_0_icg``                 loads the bit on a CTRL write or the core reset
``spare_0_flop_1``              behind the same gate: loads 0 on each of them, so counted used
``spare_0_nor_1``, ``inv_0``    the gate's enable, write OR reset
``spare_0_buf_1``, ``xor``      delay on the fabric's write data, for hold in shift mode
``spare_0_nor_0``               the flop's D, NOT reset AND write data bit 31
``spare_0_inv_1``, ``oai``      read-back into ``rdata_q[31]``'s AO32
``spare_0/2/4/6_buf_0``         four repeaters east, 62 to 67 um apart
``spare_8_nand_0``              the early read's factor ORed with CTRL[31]
=============================== ==============================================================

Fifteen cells of five clusters, and 525 of the 540 spare cells stay free.
The router reported no violation. The longest new wire is the repeater hop
from ``spare_4`` to ``spare_6``, 67.1 um; the new nets' transitions in the
flow's extraction are 18.2 to 78.9 ps, within the 100 ps limit.

The pairing of the proofs, first on the rehearsal's netlist
-----------------------------------------------------------

Before the rest was built, the change's first netlist, byte-equal to the
rehearsal's, was judged with ``--only equiv,rtl`` under the 850 MHz
configuration of the change. ``flow/change_reference.tcl`` replays
``connections.tsv`` on release 1.5.1's reference (the netlist after the
spare stage): a new net by its name, an existing one by the first cell of its
recorded driver chain that the reference holds, since the repair buffers on
the reset and on the CTRL select came after placement, and a driver that the
reference leaves open (the spare flop's scan output) gets the routed net's
name. It replayed 12 new nets and 34 pin moves::

    PASS  equiv        6 of 6 items passed, 95 s
    registers pass 8153 of 8153 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 254 s
    registers pass 8083 of 8111 registers' next states proved equal to the RTL
    note: not a full proof: 28 of 25909 compare points rest on 20000 random cycles
    (spare_10_flop_0, spare_11_flop_0, spare_14_flop_0 and 25 more)

The 28 points that ``rtl`` leaves to its random runs are the free spare
flops that the patched RTL does not have, the same kind as in every release
since 1.5. ``spare_0_flop_0`` is paired with the RTL's CTRL[31] register, and
``spare_0_flop_1``, which now loads 0, is decided. The pairing therefore
holds as planned, and the change keeps the rehearsal's form.

Which proof covers what
-----------------------

=================================== ==================================================== ===========================
Proof                               What it shows                                        Where
=================================== ==================================================== ===========================
sign-off ``equiv``                  the routed netlist is release 1.5.1's reference      signoff-1.6
                                    with the change's connections, register by
                                    register: the layout is the intended netlist
sign-off ``rtl``                    the routed netlist against the patched RTL; the 28   signoff-1.6
                                    free spare flops rest on random runs
``make equivalence-change``         the routed netlist against the patched RTL,          this run
                                    registers free (the project's own proof)
``make bit-clear-proof``            the patched RTL with no write carrying bit 31        this run
                                    against release 1.5.1's synthesized netlist, which
                                    ``make equivalence-synth`` ties to its RTL
sign-off ``gatesim``                the patched bench on the reference and on the        signoff-1.6
                                    routed netlist
=================================== ==================================================== ===========================

The project's own proofs of the patched RTL did not end in this release's
runs, and stand open:

- ``make equivalence-change`` (the routed netlist of the change against the
  patched RTL, registers free). Attempt 1, as the base's proof with the
  patched synthesis's stages as hints: ``INCONCLUSIVE (exit 2): no relation
  between the registers was found; name the reset``, after about 35 minutes
  on a loaded machine. Attempt 2, with both resets held for eight cycles and
  release 1.5.1's synthesis stages as hints: ``INCONCLUSIVE (exit 2):
  budget-exhausted the search for a relation used up its share at 2496 s``.
  The base's own proof of release 1.5.1's routed netlist passes in seconds,
  so the checker's trouble is the one register that the change adds to the
  RTL and finds in a spare flop, at the other polarity, behind a clock gate.
- ``make bit-clear-proof`` (the patched RTL with no write carrying bit 31
  against release 1.5.1's). Attempt 1, mode reset with registers free and no
  hints, was stopped after 45 minutes without an answer. Attempt 2, the
  patched RTL against release 1.5.1's synthesized netlist in mode replace:
  ``INCONCLUSIVE (exit 2): no relation between the registers was found``.
  Attempt 3, the same with both resets held first, was stopped after 27
  minutes. The target now compares release 1.5.1's RTL with the patched RTL
  synthesized, with both resets and that synthesis's stages; it has not been
  run. Its bad input (bit 31 free) has not been run either.

Neither proof is counted as passed. What covers the change meanwhile is
sign-off's ``equiv`` against the replayed reference and ``rtl`` against the
patched RTL (whose 28 undecided points are unused spare flops), and the
patched bench, whose twelve locked and directed runs pass on the patched
RTL, with ``gatesim`` running it on both netlists.

Checks of the change
--------------------

The spare check with the used list (``make check-spares-change``)::

    PASS spare used: 15 cells of 5 clusters (0, 2, 4, 6, 8) used, 525 of 540 spare cells free, every used pin on its listed net
    PASS spare used groups: 1 used gates listed with every flop behind them
    PASS spare used scan path: 2 used flops between their chain neighbours
    FAIL spare reach free core_clk: 8008 registers, 66 free spare flops, worst 30.89 um at
         u_regs.u_request_sync.sync_first$_DFF_P_; 13 beyond 25 um (listed as pending)
    PASS spare reach free fab_clk: 73 registers, 4 free spare flops, worst 9.75 um

Both flops of cluster 0 are used, so the registers at the west end of the
lower band now have cluster 2's flops as their nearest free ones: 13 are
beyond 25 um, the furthest the request synchronizer's first stage at
30.89 um. The row ``spare-reach-free-core_clk`` in ``tb/pending`` lists it
as the base's state after the change. The plan's estimate of about 39 um
did not hold; the measured figure is 30.89 um. The two bad inputs fail as
they must: a used list without ``spare_0_nor_0`` fails on that cell's
inputs, and one without ``spare_0_flop_1`` on the gate group.

The GDS layer comparison (``make gds-layers``) of release 1.5.1's GDS with
the change's: no base layer changed, 96,148 placements equal, no cell
layout changed, and 12 metal and via layers changed: M2, M3, M4, M5, M6, M7
and V1, V2, V3, V4, V5, V6. M1, M8, M9 and V7 to V9 are as the base's. The
same comparison with one spare flop moved by one site fails on the
placements.

First sign-off attempt of release 1.6
-------------------------------------

A clean checkout of b5b489e with ``build/`` linked to an empty folder ran
``make all checks checks-change``: it rebuilt release 1.5.1 (routed DEF and
GDS byte-equal to run signoff-1.5.1's, sha256 ``3e793c48...`` and
``010e47ad...``), made the change (DEF, netlist and reference byte-equal to
the working build's, LEF byte-equal to the released abstract) and passed
every project check, the floorplan check's listed 55.81% and the listed
drive and reach rows aside. The hand-off in ``build/eco/handoff/`` holds the
netlist, DEF, GDS, SPEF, the SS, TT and FF models with their SDC, the four
standalone SDC, the spare list with the used cells marked and
``changed_layers.txt``.

Both configurations of the change were then started with ``--record``,
beside the release runs of release 1.5.1. The machine has 47 GB, and four
sign-off runs of this block need more: the kernel stopped both runs of the
change (they had been given the higher score for it) before they ended. The
850 MHz run had passed 22 checks by then, and the 900 MHz run 11, with no
failure::

    PASS  frozen       3 of 3 items passed, 502 s
    PASS  equiv        6 of 6 items passed, 533 s
    PASS  bench        16 of 16 items passed, 533 s
    PASS  slack        36 of 36 items passed, 566 s
    PASS  coverage     3 of 3 items passed, 616 s
    PASS  lvs          7 of 7 items passed, 686 s
    PASS  rtl          7 of 7 items passed, 1203 s
    PASS  routing      6 of 6 items passed, 1404 s
    PASS  gatesim      24 of 24 items passed, 1615 s

plus lock, rebuilt, placement, size, grid, structure, design, crossings,
macros, parasitics, electrical and corners. The timer's reports of the
850 MHz run read setup +95.0 ps at SS in func, hold +7.6 ps at FF and
+11.7 ps at SS in func and shift, as in the rehearsal. Not reached: power,
IR drop, DRC, mutants, the clock, constraint, SDC and exception checks, the
goals and the record at 850 MHz, and at 900 MHz everything after
``equiv``. No verdict was given, so release 1.6 is not signed off and
``runs/signoff.csv`` holds no figure of it; the release runs were not
started.
