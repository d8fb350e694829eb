checks-1.6: the clock layer report and the spare flops' shift hops, checked as the requirements read, on release 1.6
=====================================================================================================================

Two of the project's own checks checked less than the requirements ask:

- The clock layer report let a segment of up to 0.2 um on another layer
  pass as a via step when it had a via at both ends. The requirements allow
  nothing on a non-leaf clock net off M6 and M7 but vias and pin access.
- ``check-scan-hops`` held the shift hops into and out of the 72 spare flops,
  which sign-off's timer leaves untimed in shift mode, to the hold goal at FF
  only, not at SS.

Both checks now check what the requirements ask (096ee08), and release 1.6's
hand-off carries the clock layer report of its own DEF (35580c3). This run
made them on release 1.6's layout and signed that layout off again. The
layout did not change.

The build
---------

A checkout of 31df633 with ``build/`` linked to an empty folder ran ``make
all``: synthesis, the layout of release 1.5.1, the equivalence proof, the
hand-off and the change of release 1.6. Its clock layer report stage ran the
changed check script of 096ee08, which was in the working tree. Release
1.5.1 came out byte-equal to run signoff-1.5.1's build (sha256 of
``backend/final.def`` ``3e793c48...``, ``backend/final.v`` ``e608c1dd...``,
``backend/final.gds`` ``010e47ad...``, ``handoff/otoro_srg.lef``
``c2af5613...``), and release 1.6's DEF hashes to ``7df6e331...``. ``make
all`` took about 20 minutes. ``make checks`` and ``make checks-change`` then
ran on that build, and ``make checks-change`` ran again after 35580c3.

Clock layers
------------

On every segment of a net above the leaves, off M6 and M7, neither a via nor
pin access, the check now fails, however short the segment is. Its bad input,
``tests/cases/clock_layers_step.def``, is a tree on M6 and M7 with one 0.1 um
step on M5 between two vias. ``make clock-layers-step-bad`` passes only when
the check rejects that net, and nothing else::

    FAIL: clock_spine_1: 1 segments, 0.100 um, off M6/M7 beyond pin access
    PASS clock layer check: the step on M5 rejected as expected

On the routed DEF of release 1.5.1 (``build/handoff/clock_layers.rpt``) and on
the changed DEF of release 1.6 (``build/eco/handoff/clock_layers.rpt``)::

    core_clk: 379 nets above the leaves, 780 leaf nets
    fab_clk: 23 nets above the leaves, 16 leaf nets
    exceptions: 0 segments, 0.000 um, on nets above the leaves

    PASS: every clock net above the leaves is on M6 and M7 apart from vias and pin access

The old form of the check, run on the router's DEF before the repair round,
also gave 0 um of via steps. So no non-leaf clock net of either layout needed
the allowance, and no net is routed again. Wire off M6 and M7 on those nets
is 71.7 um of pin access in all, on M1 to M5 within 1 um of the pins.

Shift hops at FF and at SS
--------------------------

``check-scan-hops`` (release 1.5.1's database) and ``check-change-hops``
(release 1.6's) now time every shift hop at FF and at SS on the layout's
extraction, against the hold goals of +5.9 ps and +8.7 ps.
``check-change-hops-spef`` does the same on the SPEF of a sign-off run, here
``build/signoff/otoro_srg_eco/parasitics``. Worst hold slack in shift mode,
in ps, over the 8,146 hops, the 72 hops into the spare flops and the 71 out
of them:

=============================== ======= ======= ======= ======= ======= =======
Database, parasitics            FF into FF out  FF all  SS into SS out  SS all
=============================== ======= ======= ======= ======= ======= =======
1.5.1, layout's extraction      +9.4    +8.7    +8.6    +23.4   +25.8   +16.2
1.6, layout's extraction        +9.4    +11.2   +8.6    +23.4   +25.8   +16.2
1.6, sign-off's parasitics      +8.9    +10.2   +7.5    +23.8   +26.3   +15.8
=============================== ======= ======= ======= ======= ======= =======

Every hop passes at both corners. At SS the spare hops keep about 15 ps more
than the goal. The worst hop at SS, +15.8 ps on sign-off's parasitics, lies
above sign-off's own worst hold at SS (+11.7 ps), which is not a scan hop.
The check has two bad inputs. ``check-scan-hops-bad`` is the FF bound raised
to 10 ps. ``check-scan-hops-ss-bad`` is ``tests/cases/scan_hops_ss_bad.csv``,
with one hop out of a spare flop at +8.2 ps: it passes at FF and must fail at
SS on that hop alone. Both pass in ``make checks``::

    FAIL scan hops out of spare flops: 2 hops, worst hold at SS in shift +8.2 ps (at least +8.7 ps), spare_3_flop_1 to u_mirror.head_set_q_0_/SI
    FAIL scan hops all: 7 hops, worst hold at SS in shift +8.2 ps (at least +8.7 ps), spare_3_flop_1 to u_mirror.head_set_q_0_/SI
    PASS scan hop check at SS: rejected as expected

Sign-off
--------

``signoff run signoff/otoro_srg_eco.toml`` and ``signoff run
signoff/otoro_srg_eco_900.toml`` ran side by side on this build, each in
about 26 minutes. The checkout was at 0871b58, with the check changes of
096ee08 in the working tree; none of those files is read by sign-off. Both
pass, with the figures of run signoff-1.6::

    PASS  frozen       3 of 3 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco: 31 passed; not applicable: antenna, levels, faults
    ...
    SIGNOFF PASS otoro_srg_eco_900: 31 passed; not applicable: antenna, levels, faults

Setup +94.967 / +29.967 ps at SS (850 / 900 MHz), hold +7.616 ps at FF and
+11.735 ps at SS, cell area 6,365.61342 um2, power 83.14 / 86.082 mW.

The mean clock arrival at the registers, from the ``clocks`` check's port
skew items (``mean``), is the same under both configurations. The
integration notes, Clocks, give these figures for the released layout:

========= ============== ==============
Corner    ``core_clk``   ``fab_clk``
========= ============== ==============
SS        342.0 ps       357.9 ps
TT        252.8 ps       253.9 ps
FF        206.2 ps       197.3 ps
========= ============== ==============

Port skew of ``core_clk``: 46.9 ps at SS, 34.3 ps at TT, 29.0 ps at FF
(3,227 port registers). Port skew of ``fab_clk``: 1.0 ps or less (52).

What was not run
----------------

- ``--release`` runs: this layout's release runs are run release-1.6's, and
  no file that they read changed but the specification's text.
- A sign-off of release 1.5.1 (``make signoff-base``), and with it
  ``scan-hops-spef`` on that layout's sign-off parasitics. Release 1.5.1's
  hops were timed on the layout's extraction only.
- ``make signoff`` as one command. Its parts were run one by one on this
  build: ``make all``, ``make checks``, ``make checks-change``, both sign-off
  runs, ``make check-change-hops-spef`` and the two floorplan checks (the
  placed DEF's 55.81% failed and listed as pending, the routed DEF's 100,142
  items passed).

A dry run
---------

``make -n signoff`` was meant to print the floorplan check commands. Instead
it started both sign-off runs for real, one after the other, because the
recipe line that held them also held ``$(MAKE)``, and make runs such a line
even under ``-n``. The 850 MHz run passed again on the same build, with the
same verdict. The 900 MHz run was stopped, which left its output folder
emptied. The Makefile now keeps the sign-off runs on a line without
``$(MAKE)``, so ``make -n signoff`` only prints them. The 900 MHz verdict
above is from the first run's log. The 900 MHz run was then made again on
the same build at 8a6cb19 (``signoff run signoff/otoro_srg_eco_900.toml``,
about 25 minutes)::

    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS otoro_srg_eco_900: 31 passed; not applicable: antenna, levels, faults

Its figures are those above.

CI
--

``.ci/run`` ran on a clean clone of 8a6cb19 with an empty HOME and passed in
about 13 minutes. ``clock-layers-step-bad`` and ``check-scan-hops-ss-bad``
reject their bad inputs as expected. The only make error in the log is the
expected one from ``layout-check-bad``.
