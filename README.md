# Otoro-SRG

Otoro-SRG is the H2D snoop response generator of the device cache of a CXL
Type-1 SmartNIC. It takes SnpData, SnpInv and SnpCur from the CXL.cache link
layer, looks each line up in a mirror of the cache tags (sixteen 256x34
SRAMs in two banks) and in copies of the device's pending-request and
write-back buffers, and answers on D2H Resp, with the dirty line on D2H Data
where the protocol asks for it. It sustains one snoop per core cycle. The
block is one flat level, `otoro_srg`, built in ASAP7 for a ten-year grade with
the core clock at 850 MHz and a 400 MHz AHB-Lite control port.

![otoro_srg after routing, release 1.3: the tag macro pairs and the two data macros along the south edge, logic in the band above](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, response table and ordering rules) and
[doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking, budgets, RTL
freeze). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the notes for the NIC top
that places the block are in [doc/integration.rst](doc/integration.rst), and
every run that decided something is in [runs/](runs/runs.rst).

**Status: release 1.3, signed off (run signoff-1.3, SIGNOFF PASS), with the
floorplan check's utilization bound missed and listed.** Release 1.3 is
release 1.2's RTL laid out again on the same outline, pins, power grid and
LEF with less cell area: the flow mode no longer times `scan_en` at the
functional clock, scan_en gets a tree of its own, global placement keeps
none of its repairs, and placement and the routed round give area back on
paths with time in hand (run area-1.3). The four flow tools and their notes
are in [tools/](tools/README.rst).

## Releases

Each release rebuilds and signs off from a clean checkout of its commit with
`make signoff`, in about 40 minutes. Release 1.1's checkout rebuilds release
1.0 first and then applies its ECO to the routed database. The rebuild
commands name the commit, because a new clone may not carry the release tags.

| Release | Commit (tag) | Rebuild and sign-off | Runs | Views |
|---|---|---|---|---|
| 1.0 | 1e8c552 (`release-1.0`) | `git checkout 1e8c552 && make signoff` | signoff-fifth, release-1.0 | `build/handoff/` |
| 1.1 | 78f2dcd (`release-1.1`) | `git checkout 78f2dcd && make signoff` | signoff-1.1, release-1.1 | `build/eco/handoff/` |
| 1.2 | eca8ef1 (`release-1.2`) | `git checkout eca8ef1 && make signoff` | signoff-1.2, release-1.2 | `build/handoff/` |
| 1.3 | c1ae36b (`release-1.3`), flow, checks and RTL of 8ead7e6 | `git checkout 8ead7e6 && make signoff` | area-1.3, signoff-1.3, release-1.3 | `build/handoff/` |

Release 1.1's LEF, which is byte-equal to release 1.0's, is kept as the
block's released abstract in `handoff/otoro_srg.lef` (integration notes,
Released abstract). Release 1.2 copies its pins from it, and sign-off holds
release 1.2's built LEF equal to it.

Open and known:

- the data return takes 141 hold cells in release 1.3 (191 in release 1.2,
  142 of them on the stage's `cdat_` data pins, a count not taken again for
  release 1.3): the window of port registers at SS leaves the stage short of
  the 21 ps ahead at FF that would need none (plan, Clock schedule);
- power at the workload is 82.48 mW against the goal of 82.58 mW, the
  release goal with the least margin;
- the floorplan check fails: the detailed placement fills the frozen core
  to 55.52% (release 1.2: 55.77%), over its bound of 3 points above the 52%
  target, and the miss stands listed in `tb/pending`. Placement's timing
  repair of the lookup path and its electrical repair under the 100 ps limit
  at SS take 681 um2, and every trial that moved them past placement added
  more after the tree (run area-1.3);
- the area table's own check fails on release 1.3: its timing reads +32.0 ps
  on the path from the core reset synchronizer to `wbb_ready`, which
  sign-off's setup report does not show, 5.5 ps under sign-off's worst of
  +37.5 ps (run signoff-1.3);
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

## Targets and results

All figures are release 1.3's, from run signoff-1.3 on commit 8ead7e6 (area
by class from `make area-table` on that build, run area-1.3), beside release
1.2's (run signoff-1.2 on 06d5c8e) where they moved.

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, aging and OCV | met at 850 MHz; release goal +20 ps | +37.5 ps (func); shift +4,468 ps | +25.9 ps; shift +4,412 ps |
| Hold, SS and FF, no aging | met; release goal +5.9 ps at FF, +8.7 ps at SS | +7.6 ps at FF, +10.2 ps at SS | +7.7 ps at FF, +8.8 ps at SS |
| Hold buffers | release goal: at most 600 on the data return and SRAM inputs, 2,200 in all | 141 on the data return, 0 on SRAM inputs, 957 in all | 191, 0, 1,063 |
| Utilization, placed | floorplan check: within 3 points of 52% on the detailed placement DEF | **55.52%, missed** (listed in `tb/pending`) | 55.77% |
| Utilization, floorplan and routed | 52% at RTL freeze | 53.2% at the floorplan, 55.8% routed | 53.2%, 56.7% |
| Cell area, routed | release goal: at most 6,148 um2 | 6,099.1 um2 | 6,326.7 um2 |
| Area added after placement | at most 283.6 um2 (`make check-area-added`) | 83.8 um2 | 243.6 um2 |
| Cell area by class, placed | `make area-table` | 6,015.4 um2: registers and scan 2,951.0, logic 2,153.7, electrical repair 285.4, timing repair 260.9, scan enable tree 116.5, rebuilt logic 84.4, port buffers 74.8, resizes 53.0, clock gates 35.7 | 6,083.1 um2, of which global placement's repair 622.4 |
| Uncertainty | 35 / 75 ps setup, 10 ps hold | in the constraints, judged by sign-off | same |
| Port budgets | H2D 470, D2H 470, cache 590, data return 640, AHB 1,375 / 1,250 ps | met from the mean clock arrival; port skew 47.5 ps at SS, 33.1 at TT, 25.9 at FF | 43.2, 29.9, 23.5 ps |
| Transition | 100 ps data, 60 ps clock | met; clock slew 23.4 ps | clock slew 24.2 ps |
| Modes | func and shift, full scan in 8 chains, clock gating | both modes timed; 8 chains, 8,074 flops, shift check passes; 136 clock gates | same |
| SLVT share | at most 32% of cells | passes (check-slvt) | passes |
| Outline | about 5:1 at 52% utilization; die 29,284 to 29,285 um2 | die 374.004 x 78.300 um (29,284.5 um2), core 369.684 x 73.980 um | same |
| Edges | link north, cache south, control west | floorplan check's edges pass on the placed and routed DEF; pins copied from the released abstract | same |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7; M9 straps and M8 straps on every cell rail | same |
| Non-leaf clock nets on M6 and M7 | no exception | clock layer check passes | same |
| Static IR drop | 2% per rail (1.5% inside the block) | 0.57% | 0.57% |
| Power | workload; release goal at most 82.58 mW | 82.48 mW | 82.58 mW |
| Snoop rate | 1,000 per 1,000 cycles | 1,000 | same |
| Dirty data | two D2H Data cycles per line | 1,000 beats per 1,000 cycles | same |
| Clean response latency | at most 6 core cycles | 4 cycles | same |
| Size | about 48,000 instances | 38,786 placed cells with taps, plus 18 macros (PRB_DEPTH 48) | 40,929 |
| Mutants and coverage | at least release 1.2's | 27 of 30 and 19 of 20; 100% lines, 99.4% branches | same |
| DRC, LVS, routing | no error beyond a stock block's | pass; 0 router violations | same |
| Abstract | release 1.1's LEF | byte-equal (sign-off check rebuilt) | same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (signoff-1.3) | SIGNOFF PASS (signoff-1.2, release-1.2) |

The hold buffers by class on the final database (`make check-hold-classes`):

| Class | Release 1.0 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| data return | 3,036 | 191 | 141 |
| SRAM inputs | 289 | 0 | 0 |
| other ports | 848 | 548 | 491 |
| scan | 354 | 205 | 270 |
| other | 285 | 119 | 55 |
| total | 4,812 | 1,063 | 957 |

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
| `make ci` | the test command: lock, design, testbench, mutant and coverage checks, the flow through detailed placement with its gates, equivalence of the placed netlist, early sign-off, floorplan, scan, reset, SLVT and utilization checks |
| `make` | synthesis, layout to GDS, the equivalence proof of the routed netlist and the hand-off views (routed database and DEF, GDS, LEF, Liberty for SS, TT and FF with their SDC, standalone SDC for func and shift, netlist, SPEF, scan chains, clock layer report) in `build/handoff/`, listed in the integration notes |
| `make bench` | the twelve testbench runs with the directed cases that ride on them, two-state; `make bench-four-state` runs them from an unknown start |
| `make area-table` | cell area and count by class and unit at synthesis, placed and routed, with each one's worst setup slack at SS on sign-off's parasitics (`AREA_BUILD`, `AREA_OUT`); `make path-report PATH_FROM=... PATH_TO=...` gives the worst path between two points on the same parasitics |
| `make tree-report` | on the database after the clock tree and hold repair: the port path check, the hold buffers by class, the worst functional paths and each group's clock arrival (`make check-port-paths-bad` shows the port path check failing; `TREE_SPEF_DIR` reads sign-off's parasitics of a routed database) |
| `make model` | the three Murphi protocol models (outside CI, needs rumur); `make model-races` checks that the write-back model finds the stale row with release 1.0's hold, a hold from the skid register alone and one without the pin term |
| `make signoff` | everything, the project's own checks, then the whole sign-off |

The test command is `make ci`.
