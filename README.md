# Otoro-SRG

Otoro-SRG is the H2D snoop response generator of the device cache of a CXL
Type-1 SmartNIC. It takes SnpData, SnpInv and SnpCur from the CXL.cache link
layer, looks each line up in a mirror of the cache tags (sixteen 256x34
SRAMs in two banks) and in copies of the device's pending-request and
write-back buffers, and answers on D2H Resp, with the dirty line on D2H Data
where the protocol asks for it. It sustains one snoop per core cycle. The
block is one flat level, `otoro_srg`, built in ASAP7 for a ten-year grade with
the core clock at 850 MHz and a 400 MHz AHB-Lite control port.

![otoro_srg after routing, release 1.1: the tag macro pairs and the two data macros along the south edge, logic in the band above](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, response table and ordering rules) and
[doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking, budgets, RTL
freeze). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the notes for the NIC top
that places the block are in [doc/integration.rst](doc/integration.rst), and
every run that decided something is in [runs/](runs/runs.rst).

**Status: release 1.2 in progress, not signed off at the head of main.**
Release 1.2 registers the data return port in an input stage and gives D2H
Data a second output entry, so that no port path ends at a memory and the data
return group and the memories can be clocked ahead of the other registers
(plan, Data return stage). Its specification, write-back model, RTL and
testbench have landed, and a trial through the clock tree and hold repair
shows no port path into a memory, no setup path from `cdat_beat` among the
worst, and 1,286 hold buffers at that stage against release 1.0's 3,801; routed
and repaired, it holds 2,083, of which 543 are on the data return and 7 on
memory inputs (run trial-1.2). The layout, the clock schedule and the
sign-off of release 1.2 are the next step. The figures below are release 1.1's (commit 78f2dcd, run
signoff-1.1); release 1.0's are in run signoff-fifth (commit 1e8c552). The
four flow tools and their notes are in [tools/](tools/README.rst).

## Releases

Each release rebuilds and signs off from a clean checkout of its commit with
`make signoff`, in about 35 minutes. Release 1.1's checkout rebuilds release
1.0 first and then applies its ECO to the routed database.

| Release | Commit | Rebuild and sign-off | Runs | Views |
|---|---|---|---|---|
| 1.0 | 1e8c552 (tag `release-1.0`) | `git checkout release-1.0 && make signoff` | signoff-fifth, release-1.0 | `build/handoff/` |
| 1.1 | 78f2dcd (tag `release-1.1`) | `git checkout release-1.1 && make signoff` | signoff-1.1, release-1.1 | `build/eco/handoff/` |

Release 1.1's LEF, which is byte-equal to release 1.0's, is kept as the
block's released abstract in `handoff/otoro_srg.lef` (integration notes,
Released abstract).

Open and known:

- release 1.2 is not signed off: its trial database, routed and repaired,
  meets release 1.2's hold buffer targets (2,083 against 2,200, and 550 on the
  data return and memory inputs against 600), but the same taps on the RTL one
  change earlier gave 2,749 and 591, so the margin is not yet known (run
  trial-1.2);
- release 1.1's setup at SS is +8.8 ps, on port budget paths from
  `cdat_beat`, and its hold at FF +5.9 ps (run signoff-1.1);
- mutants survive inside the bars (27 or 28 of 30 and 19 of 20 caught,
  as the check's draw sets mutants aside), each of the same four as in release
  1.1, with the reason no port sequence shows it (plan, Verification);
- when an eviction beat waits in the input stage behind the skid register's
  beat, the end of its hold is not visible at the ports, and the testbench
  checks only its first two cycles there (design review G-2);
- the skid register may keep a pulled beat of the line being sent while both
  D2H Data output entries are full and the memory output is free, so
  `cdat_ready` can wait some cycles on a stalled link (17 seen before the
  last RTL change, plan,
  Verification);
- the data memories must keep their output on a write, which the kit's views
  do not state (design review E-5; no directed case yet);
- the equivalence job takes the reference's x constants as don't-care, for
  the reason given in [tools/README.rst](tools/README.rst);
- the timing models carry no derate on clock-to-output arcs and cannot carry
  the reset bound (integration notes, Timing models);
- the sign-off's DRC deck runs on 61 of the die's 304 windows;
- SRAM figures rest on typical-only views and are estimates.

## Targets and results

All figures are those of release 1.1, from the ECO configuration of run
signoff-1.1 on commit 78f2dcd, unless the row names another run. Release
1.0's own figures are in run signoff-fifth. The head of main has not been
signed off.

| Target | Specification | Result |
|---|---|---|
| Setup, SS 0.63 V 100 C, aging and OCV | met at 850 MHz | +8.8 ps (func, release 1.0 +8.5); shift +4,406 ps |
| Hold, SS and FF, no aging | met | +5.9 ps at FF, +8.7 ps at SS |
| Uncertainty | 35 / 75 ps setup, 10 ps hold | in the constraints, judged by sign-off |
| Port budgets | H2D 470, D2H 470, cache 590, data return 640, AHB 1,375 / 1,250 ps | met from the mean clock arrival; port skew 13.7 ps |
| Transition | 100 ps data, 60 ps clock | met; clock slew 25.0 ps |
| Modes | func and shift, full scan in 8 chains, clock gating | both modes timed; 8 chains of 941 to 943 cells, shift check passes; 136 clock gates |
| SLVT share | at most 32% of cells | passes (check-slvt) |
| Outline | about 5:1 at 52% utilization; die 29,284 to 29,285 um2 | core 369.684 x 73.980 um (5.00:1), die 374.004 x 78.300 um (29,284.5 um2); 52.0% at the floorplan, 56.9% routed |
| Edges | link north, cache south, control west | floorplan check passes on the placed and routed DEF |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7; M9 straps and M8 straps on every cell rail |
| Non-leaf clock nets on M6 and M7 | no exception | clock layer check passes |
| Static IR drop | 2% per rail (1.5% inside the block) | 0.57% |
| Snoop rate | 1,000 per 1,000 cycles | 1,000 |
| Dirty data | two D2H Data cycles per line | 1,000 beats per 1,000 cycles |
| Clean response latency | at most 6 core cycles | 4 cycles |
| Size | about 48,000 instances | 42,365 placed cells with taps, plus 18 macros (PRB_DEPTH 48) |
| DRC, LVS, routing | no error beyond a stock block's | pass; 0 router violations |
| ECO of release 1.1 | release 1.0's layout kept, slack no worse | 2 cells added, 1 removed, 0 moved or resized, 6 nets routed again; pins, pin order, outline, clock tree and placement frozen; LEF unchanged |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (release 1.0 and 1.1 in signoff-1.1, release-1.1) |

The project's own checks (`make checks`) cover what the sign-off command does
not measure: the scan shift through every chain of the hand-off netlist, the
four-state reset run, the SLVT share, the utilization, the floorplan check of
the routed DEF, the clock latency report, the non-leaf clock layer report,
and the hand-off timing models and abstract against the routed block. Each
check is seen to fail on its bad input in `tests/cases/`.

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
| `make tree-report` | on the database after the clock tree and hold repair: the port path check, the hold buffers by class, the worst functional paths and each group's clock arrival (`make check-port-paths-bad` shows the port path check failing) |
| `make model` | the three Murphi protocol models (outside CI, needs rumur); `make model-races` checks that the write-back model finds the stale row with release 1.0's hold, a hold from the skid register alone and one without the pin term |
| `make signoff` | everything, the project's own checks, then the whole sign-off |

The test command is `make ci`.
