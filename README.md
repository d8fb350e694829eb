# Otoro-SRG

Otoro-SRG is the H2D snoop response generator of the device cache of a CXL
Type-1 SmartNIC. It takes SnpData, SnpInv and SnpCur from the CXL.cache link
layer, looks each line up in a mirror of the cache tags (sixteen 256x34
SRAMs in two banks) and in copies of the device's pending-request and
write-back buffers, and answers on D2H Resp, with the dirty line on D2H Data
where the protocol asks for it. It sustains one snoop per core cycle. The
block is one flat level, `otoro_srg`, built in ASAP7 for a ten-year grade with
the core clock at 850 MHz, or at 900 MHz in the faster grade, and a 400 MHz
AHB-Lite control port.

![otoro_srg after routing, release 1.4: the tag macro pairs and the two data macros along the south edge, logic in the band above](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, response table and ordering rules) and
[doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking, budgets, RTL
freeze). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the notes for the NIC top
that places the block are in [doc/integration.rst](doc/integration.rst), and
every run that decided something is in [runs/](runs/runs.rst).

**Status: release 1.4, signed off at 850 MHz and at 900 MHz (runs
signoff-1.4 and release-1.4, SIGNOFF PASS under both configurations), with
the floorplan check's utilization bound missed and listed.** Release 1.4 is release 1.3's
RTL built at 1,111 ps on the same outline, pins, power grid and LEF, and one
routed database serves both grades. The core period comes from a variable
that each grade's sign-off modes set, `signoff/otoro_srg.toml` (850 MHz) and
`signoff/otoro_srg_900.toml` (900 MHz) share what does not depend on the
grade, and the hand-off holds a standalone SDC for each grade and mode. At
1,111 ps the staging memory's clock tap is no longer held back by a setup
floor judged before the repair after the tree (runs trial-900 and
closure-900). The four flow tools and their notes are in
[tools/](tools/README.rst).

## Releases

Each release rebuilds and signs off from a clean checkout of its commit with
`make signoff`, in about 40 minutes, and release 1.4, which signs off
both grades, in about 65. Release 1.1's checkout rebuilds release
1.0 first and then applies its ECO to the routed database. The rebuild
commands name the commit, because a new clone may not carry the release tags.

| Release | Commit (tag) | Rebuild and sign-off | Runs | Views |
|---|---|---|---|---|
| 1.0 | 1e8c552 (`release-1.0`) | `git checkout 1e8c552 && make signoff` | signoff-fifth, release-1.0 | `build/handoff/` |
| 1.1 | 78f2dcd (`release-1.1`) | `git checkout 78f2dcd && make signoff` | signoff-1.1, release-1.1 | `build/eco/handoff/` |
| 1.2 | eca8ef1 (`release-1.2`) | `git checkout eca8ef1 && make signoff` | signoff-1.2, release-1.2 | `build/handoff/` |
| 1.3 | c1ae36b (`release-1.3`), flow, checks and RTL of 8ead7e6 | `git checkout 8ead7e6 && make signoff` | area-1.3, signoff-1.3, release-1.3 | `build/handoff/` |
| 1.4 | 0c90c34 (`release-1.4`), flow, checks and RTL of 7029da6 | `git checkout 7029da6 && make signoff` (both grades) | trial-900, closure-900, signoff-1.4, release-1.4 | `build/handoff/` |

Release 1.1's LEF, which is byte-equal to release 1.0's, is kept as the
block's released abstract in `handoff/otoro_srg.lef` (integration notes,
Released abstract). Release 1.2 copies its pins from it, and sign-off holds
release 1.2's built LEF equal to it.

Open and known:

- the data return takes 334 hold cells in release 1.4 (141 in release 1.3):
  its input stage hangs on the root of the built tree, 14.7 ps ahead of the
  registers at FF where 25 ps is asked, and the staging memory is 17.1 ps
  ahead where 45 ps is asked, because setup into it at 900 MHz bounds its tap
  (runs trial-900 and closure-900; plan, Clock schedule);
- power at the workload is 82.72 mW at 850 MHz against the goal of
  82.98 mW, and 85.64 mW at 900 MHz against 87.8 mW;
- the floorplan check fails: the detailed placement fills the frozen core
  to 55.57% (release 1.3: 55.52%), over its bound of 3 points above the 52%
  target, and the miss stands listed in `tb/pending`. Placement's timing
  repair of the lookup path and its electrical repair under the 100 ps limit
  at SS take most of it, and every trial that moved them past placement
  added more after the tree (run area-1.3);
- the layout's timer reads output budgets up to 45 ps under sign-off's,
  because it takes the early clock arrival at the budget's reference pin;
  the area table now reads them as sign-off does (commit 6e93920), but the
  flow still repairs output paths that sign-off finds in hand (the reset
  gating to `wbb_ready` reads +160.8 ps at 900 MHz);
- mutants survive inside the bars (27 or 28 of 30 and 19 of 20 caught,
  as the check's draw sets mutants aside), each of the same four as in release
  1.1, with the reason no port sequence shows it (plan, Verification);
- when an eviction beat waits in the input stage behind the skid register's
  beat, the end of its hold is not visible at the ports, and the testbench
  checks only its first two cycles there (design review G-2);
- the skid register may keep a pulled beat of the line being sent while both
  D2H Data output entries are full and the memory output is free, so
  `cdat_ready` can wait some cycles on a stalled link (17 seen before the
  last RTL change, plan, Verification);
- the data memories must keep their output on a write, which the kit's views
  do not state (design review E-5; no directed case yet);
- the equivalence job takes the reference's x constants as don't-care, for
  the reason given in [tools/README.rst](tools/README.rst);
- the timing models carry no derate on clock-to-output arcs and cannot carry
  the reset bound (integration notes, Timing models);
- the sign-off's DRC deck runs on 61 of the die's 304 windows;
- SRAM figures rest on typical-only views and are estimates.

Not run for release 1.4: the rebuild of releases 1.0 to 1.3 from their
commits.

## Targets and results

Release 1.4's figures are from run signoff-1.4 on commit 7029da6, one
routed database signed off under the 850 MHz and the 900 MHz configuration
(area by class from `make area-table` on attempt 3 of run closure-900,
whose routed DEF is byte-equal), beside release 1.3's
(run signoff-1.3 on 8ead7e6) where they moved.

| Target | Specification | Release 1.4, 850 MHz | Release 1.4, 900 MHz | Release 1.3 (850 MHz) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, aging and OCV | met at each grade; release goal +20 ps at 850 MHz, +10 ps at 900 MHz | +91.4 ps (func); shift +4,542 ps | +26.4 ps (func); shift +4,542 ps | +37.5 ps; shift +4,468 ps |
| Hold, SS and FF, no aging, func and shift | met; release goal +5.9 ps at FF, +8.7 ps at SS | +7.8 ps at FF, +14.8 ps at SS | +7.8 ps at FF, +14.8 ps at SS | +7.6 ps at FF, +10.2 ps at SS |
| Hold buffers | release goal: at most 600 on the data return and SRAM inputs, 2,200 in all | 334 on the data return, 0 on SRAM inputs, 1,128 in all | same database | 141, 0, 957 |
| Utilization, placed | utilization check: at most 56%; floorplan check: within 3 points of 52% on the detailed placement DEF | 55.6%; **55.57%, floorplan bound missed** (listed in `tb/pending`) | same | 55.52% |
| Utilization, floorplan and routed | 52% at RTL freeze | 53.2% at the floorplan, 56.5% routed | same | 53.2%, 55.8% |
| Cell area, routed | release goal: at most 6,326.7 um2 | 6,284.7 um2 | same | 6,099.1 um2 |
| Area added after placement | at most 283.6 um2 (`make check-area-added`) | 255.3 um2 | same | 83.8 um2 |
| Cell area by class, routed | `make area-table` | 6,284.7 um2: registers and scan 2,950.8, logic 2,140.8, electrical repair 274.3, repair after the tree 192.5, clock tree 169.9, timing repair 154.4, port buffers 85.5, hold cells 83.1, rebuilt logic 75.7, scan enable tree 65.7, resizes 56.4, clock gates 35.7 | same | 6,099.1 um2, of which hold cells 71.6, repair after the tree 42.1 |
| Uncertainty | 35 / 75 ps setup, 10 ps hold | in the constraints, judged by sign-off | same | same |
| Port budgets | H2D 470, D2H 470, cache 590, data return 640, AHB 1,375 / 1,250 ps | met from the mean clock arrival; port skew 40.7 ps at SS, 28.5 at TT, 22.6 at FF (window 58.8 ps) | port skew 40.7, 28.5, 22.6 ps (window 55.6 ps) | 47.5, 33.1, 25.9 ps |
| Transition | 100 ps data, 60 ps clock | met; clock slew 22.0 ps | clock slew 22.0 ps | clock slew 23.4 ps |
| Modes | func and shift, full scan in 8 chains, clock gating | both modes timed; 8 chains, 8,074 flops, shift check passes; 136 clock gates | same | same |
| SLVT share | at most 32% of cells | passes (check-slvt) | same | passes |
| Outline | about 5:1 at 52% utilization; die 29,284 to 29,285 um2 | die 374.004 x 78.300 um (29,284.5 um2), core 369.684 x 73.980 um | same | same |
| Edges | link north, cache south, control west | floorplan check's edges pass on the placed and routed DEF; pins copied from the released abstract | same | same |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7; M9 straps and M8 straps on every cell rail | same | same |
| Non-leaf clock nets on M6 and M7 | no exception | clock layer check passes | same | same |
| Static IR drop | 2% per rail (1.5% inside the block) | 0.57% | 0.59% | 0.57% |
| Power | workload; release goal at most 82.98 mW at 850 MHz, 87.8 mW at 900 MHz | 82.72 mW | 85.64 mW | 82.48 mW |
| Snoop rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| Dirty data | two D2H Data cycles per line | 1,000 beats per 1,000 cycles | 1,000 beats per 1,000 cycles | same |
| Clean response latency | at most 6 core cycles | 4 cycles | 4 cycles | same |
| Size | about 48,000 instances | 39,268 placed cells with taps, plus 18 macros (PRB_DEPTH 48) | same | 38,786 |
| Mutants and coverage | at least release 1.3's | 27 of 30 and 19 of 20; 100% lines, 99.4% branches | 27 of 30 and 19 of 20; 100% lines, 99.4% branches | same |
| DRC, LVS, routing | no error beyond a stock block's | pass; 0 router violations | pass; 0 router violations | same |
| Abstract | release 1.1's LEF | byte-equal (sign-off check rebuilt) | same | same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (signoff-1.4, 29 checks; release-1.4, 30 checks) | SIGNOFF PASS (signoff-1.4, 29 checks; release-1.4, 30 checks) | SIGNOFF PASS (signoff-1.3, release-1.3) |

The hold buffers by class on the final database (`make check-hold-classes`):

| Class | Release 1.0 | Release 1.2 | Release 1.3 | Trial at 900 MHz (trial-900) | Release 1.4 |
|---|---|---|---|---|---|
| data return | 3,036 | 191 | 141 | 767 | 334 |
| SRAM inputs | 289 | 0 | 0 | 0 | 0 |
| other ports | 848 | 548 | 491 | 521 | 512 |
| scan | 354 | 205 | 270 | 223 | 222 |
| other | 285 | 119 | 55 | 85 | 60 |
| total | 4,812 | 1,063 | 957 | 1,596 | 1,128 |

The project's own checks (`make checks`) cover what the sign-off command does
not measure: the scan shift through every chain of the hand-off netlist, the
four-state reset run, the SLVT share, the utilization, the floorplan check of
the placed DEF (with its utilization bound) and of the routed DEF, the clock
latency report, the non-leaf clock layer report, the hand-off timing models
and abstract against the routed block, the hold buffers by class with the
release's bounds, the loads of the HB hold cells, the port paths into the
memories and the area added after placement. Each check is seen to fail on
its bad input in `tests/cases/` or at a bound below the design's figure. A
miss may stand only with its row in `tb/pending`, the one pending list that
sign-off takes beside the locked testbench; the floorplan check fails on an
unlisted miss and on a row whose check passes.

## Building

The project needs the `signoff` command, the four flow tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (for pictures),
Python 3 and the ASAP7 platform under `$FLOW_HOME`. All tool commands live in
`tools/`. `build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks under both grades, mutant and coverage checks, the flow through detailed placement with its gates, equivalence of the placed netlist, early sign-off under both grades, floorplan, scan, reset, SLVT and utilization checks |
| `make` | synthesis, layout to GDS, the equivalence proof of the routed netlist and the hand-off views (routed database and DEF, GDS, LEF, Liberty for SS, TT and FF with their SDC, standalone SDC of each grade for func and shift, netlist, SPEF, scan chains, clock layer report) in `build/handoff/`, listed in the integration notes |
| `make bench` | the twelve testbench runs with the directed cases that ride on them, two-state; `make bench-four-state` runs them from an unknown start |
| `make area-table` | cell area and count by class and unit at synthesis, placed and routed, with each one's worst setup slack at SS on sign-off's parasitics (`AREA_BUILD`, `AREA_OUT`); `make path-report PATH_FROM=... PATH_TO=...` gives the worst path between two points on the same parasitics |
| `make tree-report` | on the database after the clock tree and hold repair: the port path check, the hold buffers by class, the worst functional paths and each group's clock arrival (`make check-port-paths-bad` shows the port path check failing; `TREE_SPEF_DIR` reads sign-off's parasitics of a routed database) |
| `make model` | the three Murphi protocol models (outside CI, needs rumur); `make model-races` checks that the write-back model finds the stale row with release 1.0's hold, a hold from the skid register alone and one without the pin term |
| `make signoff` | everything, the project's own checks, then the whole sign-off at 850 MHz and at 900 MHz |

The test command is `make ci`.
