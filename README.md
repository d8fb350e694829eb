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

![otoro_srg, release 1.6's metal-only change on release 1.5.1: the cells without their wiring, the 15 spare cells it uses highlighted, and its new nets from the register block at the west end along the lower band to the dirty data unit; the tag macro pairs and the two data macros lie along the south edge](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, response table and ordering rules) and
[doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking, budgets, RTL
freeze). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the notes for the NIC top
that places the block are in [doc/integration.rst](doc/integration.rst), and
every run that decided something is in [runs/](runs/runs.rst).

**Status: release 1.6, signed off. Run signoff-1.6 gives SIGNOFF PASS at
850 MHz and at 900 MHz, with the lock compared, the base layers, pins and
outline of release 1.5.1 frozen and every goal met, and the release runs
(release-1.6) pass the release bars under both.** Release 1.6 is the
block's first metal-only change: CTRL[31] (EARLY_READ_DIS) turns the early
read of the next line off, made from 15 spare cells on release 1.5.1's
routed database in the metal and via layers M2 to M7 and V1 to V6, with no
cell added, removed, resized or moved (run change-1.6). Its RTL and
testbench are patches in `eco/`, applied in the build, so `rtl/` and `tb/`
stay release 1.5.1's. After both resets, with no write carrying bit 31, the
patched RTL acts as release 1.5.1's (run proofs-1.6).
Release 1.5.1 is release 1.5's layout, byte for byte in its DEF, netlist and
LEF, with a reference for sign-off's equivalence that holds the spare
clusters: the netlist written right after the spare stage, which decides all
72 spare flops where the synthesized netlist left 29 undecided (runs
signoff-1.5.1 and release-1.5.1, SIGNOFF PASS at both grades).
Release 1.5 is release 1.4's RTL, outline, pins, grid and LEF, and its
constraints with one bound added for the spare flops' scan outputs, with 36
spare clusters in the base layers, so that a later change to the function
can be made in the metal and via layers alone (plan, Spare cells). The flow
times output budgets as sign-off does (run outputs-1.5), and a scripted
metal-only change rehearses the plan's sizing case on a copy of the routed
database (run rehearsal-1.5). The four flow tools and their notes are in
[tools/](tools/README.rst).

## Releases

Each release rebuilds and signs off from a clean checkout of its commit with
`make signoff`, in about 40 minutes, and releases 1.4 and 1.5, which sign
off both grades, in about 65 and 75. Release 1.1's checkout rebuilds release
1.0 first and then applies its ECO to the routed database. The rebuild
commands name the commit, because a new clone may not carry the release tags.

| Release | Commit (tag) | Rebuild and sign-off | Runs | Views |
|---|---|---|---|---|
| 1.0 | 1e8c552 (`release-1.0`) | `git checkout 1e8c552 && make signoff` | signoff-fifth, release-1.0 | `build/handoff/` |
| 1.1 | 78f2dcd (`release-1.1`) | `git checkout 78f2dcd && make signoff` | signoff-1.1, release-1.1 | `build/eco/handoff/` |
| 1.2 | eca8ef1 (`release-1.2`) | `git checkout eca8ef1 && make signoff` | signoff-1.2, release-1.2 | `build/handoff/` |
| 1.3 | c1ae36b (`release-1.3`), flow, checks and RTL of 8ead7e6 | `git checkout 8ead7e6 && make signoff` | area-1.3, signoff-1.3, release-1.3 | `build/handoff/` |
| 1.4 | 0c90c34 (`release-1.4`), flow, checks and RTL of 7029da6 | `git checkout 7029da6 && make signoff` (both grades) | trial-900, closure-900, signoff-1.4, release-1.4 | `build/handoff/` |
| 1.5 | 2b95f6d (`release-1.5`), flow, checks and RTL of 1368bf0 | `git checkout 1368bf0 && make signoff` (both grades) | outputs-1.5, spares-1.5, signoff-1.5, rehearsal-1.5, release-1.5 | `build/handoff/` |
| 1.5.1 | 56dc285 (`release-1.5.1`), flow, checks and RTL of e6f61a7 | `git checkout e6f61a7 && make signoff` (both grades) | signoff-1.5.1, release-1.5.1 | `build/handoff/` |
| 1.6 | d2f0c4e (`release-1.6`), flow, checks and patches of 5747ff4; on release 1.5.1 | `git checkout 5747ff4 && make signoff` (both grades: release 1.5.1, the change, its checks and proofs, then sign-off of the change; `make signoff-base` signs off release 1.5.1) | bench-1.6, change-1.6, proofs-1.6, signoff-1.6, release-1.6, checks-1.6 | `build/eco/handoff/` |

Release 1.1's LEF, which is byte-equal to release 1.0's, is kept as the
block's released abstract in `handoff/otoro_srg.lef` (integration notes,
Released abstract). Release 1.2 copies its pins from it, and sign-off holds
release 1.2's built LEF equal to it.

Open and known:

- the project's own proof of release 1.6's routed netlist against the
  patched RTL (`make equivalence-change`) is undecided after three forms:
  the equivalence checker found no relation between the registers, or used
  up its budget with 1,801 registers of the RTL unknown (runs change-1.6 and
  proofs-1.6). Sign-off's `equiv` (against release 1.5.1's reference with
  the change replayed) and `rtl` (against the patched RTL) pass on it;
- the equivalence checker left the bit-clear proof undecided in four forms
  (`make bit-clear-proof`); Yosys and SBY prove it instead (`make
  bit-clear-open`, run proofs-1.6), the first part pairing the registers of
  the two RTLs by name;
- the first full runs of release 1.6 failed the cell area goal, written as
  6,365.6 um2 where release 1.5.1's figure is 6,365.61342 um2; the goal now
  holds the exact figure (run signoff-1.6);
- after the change, 13 registers at the west end of the lower band lie
  beyond 25 um of a free core spare flop, the furthest at 30.89 um, because
  the change uses both flops of cluster 0 (`spare-reach-free-core_clk` in
  `tb/pending`);
- sign-off's timer holds each unused spare gate's output at 0 in shift mode
  too, where `scan_en` is free, so sign-off does not time the shift hops into
  and out of the spare flops. `check-scan-hops` in `make checks`, and
  `check-change-hops` in `make checks-change` on release 1.6, stand in: they
  hold every shift hop to the hold goals, +5.9 ps at FF and +8.7 ps at SS.
  On release 1.6 the spare hops read +9.4 ps (into) and +11.2 ps (out of) at
  FF and +23.4 and +25.8 ps at SS on the layout's extraction, and +8.9,
  +10.2, +23.8 and +26.3 ps on sign-off's parasitics (run checks-1.6);
- the plan's spare NAND2xp5 and XOR2xp5 reach 117.2 and 143.8 ps at SS into
  25 um and the heaviest spare input, over the 100 ps limit; they carry 18.6
  and 12.7 um within it, which the hand-off spare list gives for every
  master (`drives_um`), and the spare check lists both in `tb/pending`
  (plan, Spare cells);
- the floorplan check fails: the detailed placement fills the frozen core
  to 55.81% (release 1.4: 55.57%), over its bound of 3 points above the 52%
  target, and the miss stands listed in `tb/pending`. Placement's timing
  repair of the lookup path and its electrical repair under the 100 ps limit
  at SS take most of it, and the spare clusters 0.26 points (runs area-1.3
  and spares-1.5);
- power at the workload is 83.14 mW at 850 MHz against the goal of 83.2 mW,
  0.06 mW in hand, and 86.08 mW at 900 MHz against 88.0 mW; the clusters and
  the larger tree cost 0.42 mW, over the plan's 0.1 to 0.2 mW;
- the ready outputs keep less of their budget since the flow reads output
  budgets as sign-off does and repairs those paths less: `h2d_req_ready` has
  +84.2 ps at 900 MHz, against +213 ps in release 1.4 (run outputs-1.5);
- the data return takes 135 hold cells (334 in release 1.4): its input stage
  is 21.3 ps ahead of the registers at FF at the tree, where 25 ps is asked,
  and the staging memory is held back by setup into it at 900 MHz (plan,
  Clock schedule);
- mutants survive inside the bars (27 or 28 of 30 and 19 of 20 caught,
  as the check's draw sets mutants aside), each of the same four as in release
  1.1, with the reason no port sequence shows it (plan, Verification);
- the testbench's cache model does not make the whole recomputation that the
  interface asks of a cache at a pull handshake (Pulls and data). It builds a
  repair update at the repair pull's handshake and keeps it unchanged while
  it waits, and at a later pull for the line it withdraws only a waiting
  upgrade, an eviction or a WBB allocate, not another waiting state change.
  No directed case makes a repair or a state change wait across a pull for
  its line, and whether a random run meets that case is not known;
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

Not run for release 1.6: the rebuild of releases 1.0 to 1.5.1 from their
commits, and a sign-off from an empty build folder at 5747ff4: its build
started empty at b5b489e (run change-1.6), and the commits since change no
input of a build stage (run signoff-1.6). The rehearsal's record no longer
counts the comparison it made outside the project.

## Targets and results

Release 1.5.1's figures are from run signoff-1.5.1 on commit e6f61a7, one
routed database signed off under the 850 MHz and the 900 MHz configuration.
Its layout is release 1.5's byte for byte, and every figure but the
equivalence verdict equals run signoff-1.5's (area by class from `make
area-table` on release 1.5's build), beside release 1.4's (run signoff-1.4
on 7029da6) where they moved.

| Target | Specification | Release 1.5.1, 850 MHz | Release 1.5.1, 900 MHz | Release 1.4, 850 / 900 MHz |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, aging and OCV | met at each grade; release goal +20 ps at 850 MHz, +10 ps at 900 MHz | +96.7 ps (func); outputs +149.2 ps; shift +4,669 ps | +31.7 ps (func); outputs +84.2 ps; shift +4,669 ps | +91.4 / +26.4 ps; shift +4,542 ps |
| Hold, SS and FF, no aging, func and shift | met; release goal +5.9 ps at FF, +8.7 ps at SS | +7.6 ps at FF, +13.5 ps at SS; shift hops of the spare flops, which sign-off does not time: +9.4 / +8.7 ps at FF, +23.4 / +25.8 ps at SS, into / out of (`check-scan-hops`, run checks-1.6) | +7.6 ps at FF, +13.5 ps at SS; spare hops as at 850 MHz | +7.8 ps at FF, +14.8 ps at SS |
| Hold buffers | release goal: at most 600 on the data return and SRAM inputs, 2,200 in all | 135 on the data return, 0 on SRAM inputs, 990 in all | same database | 334, 0, 1,128 |
| Utilization, placed | utilization check: at most 56%; floorplan check: within 3 points of 52% on the detailed placement DEF | 55.8%; **55.81%, floorplan bound missed** (listed in `tb/pending`) | same | 55.6%; 55.57% |
| Utilization, floorplan and routed | 52% at RTL freeze | 53.2% at the floorplan, 56.8% routed | same | 53.2%, 56.5% |
| Cell area, routed | release goal: at most 6,398.1 um2 (6,326.7 plus the spare clusters) | 6,365.6 um2 | same | 6,284.7 um2 (goal 6,326.7) |
| Area added after placement | at most 283.6 um2 (`make check-area-added`) | 272.5 um2 | same | 255.3 um2 |
| Cell area by class, routed | `make area-table` | 6,365.6 um2: registers and scan 2,950.8, logic 2,145.0, electrical repair 283.5, timing repair 223.7, clock tree 182.4, repair after the tree 135.4, scan enable tree 99.8, hold cells 76.1, port buffers 74.4, spare cells 71.4, rebuilt logic 57.0, clock gates 35.7, resizes 30.6 | same | 6,284.7 um2, of which hold cells 83.1, repair after the tree 192.5 |
| Spare cells | plan, Spare cells: about 34 clusters, every register within 25 um of a spare flop of its clock, drive to 25 um and one input within 100 ps at SS | 36 clusters (34 on `core_clk`, 2 on `fab_clk`), 540 cells, 71.4 um2; reach 22.4 um on `core_clk`, 9.8 um on `fab_clk`; drive met by 5 of 7 gate masters, NAND2xp5 and XOR2xp5 listed; rehearsal of the sizing case from 14 spare cells: frozen base layers, setup +95.0 ps, hold +7.6 ps at FF and +11.7 ps at SS, electrical checks pass (run rehearsal-1.5) | same; rehearsal: setup +30.0 ps, hold +7.6 / +11.7 ps, staging memory +92.9 ps | none |
| Uncertainty | 35 / 75 ps setup, 10 ps hold | in the constraints, judged by sign-off | same | same |
| Port budgets | H2D 470, D2H 470, cache 590, data return 640, AHB 1,375 / 1,250 ps | met from the mean clock arrival; port skew 46.9 ps at SS, 34.3 at TT, 29.0 at FF (window 58.8 ps) | port skew 46.9, 34.3, 29.0 ps (window 55.6 ps) | 40.7, 28.5, 22.6 ps |
| Transition | 100 ps data, 60 ps clock | met; clock slew 22.7 ps | clock slew 22.7 ps | clock slew 22.0 ps |
| Modes | func and shift, full scan in 8 chains, clock gating | both modes timed; 8 chains, 8,146 flops with the 72 spare flops, shift check passes; 136 clock gates and 36 spare gates | same | 8,074 flops |
| SLVT share | at most 32% of cells | 5.2% (check-slvt) | same | passes |
| Outline | about 5:1 at 52% utilization; die 29,284 to 29,285 um2 | die 374.004 x 78.300 um (29,284.5 um2), core 369.684 x 73.980 um | same | same |
| Edges | link north, cache south, control west | floorplan check's edges pass on the placed and routed DEF; pins copied from the released abstract | same | same |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7; M9 straps and M8 straps on every cell rail | same | same |
| Non-leaf clock nets on M6 and M7 | no exception | no exception: 0 segments off M6 and M7 but vias and pin access on the 402 nets above the leaves (379 of `core_clk`, 23 of `fab_clk`), every other segment counted however short (run checks-1.6) | same | clock layer check passed with segments of up to 0.2 um between vias allowed |
| Static IR drop | 2% per rail (1.5% inside the block) | 0.57% | 0.59% | 0.57% / 0.59% |
| Power | workload; release goal at most 83.2 mW at 850 MHz, 88.0 mW at 900 MHz | 83.14 mW | 86.08 mW | 82.72 / 85.64 mW |
| Snoop rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| Dirty data | two D2H Data cycles per line | 1,000 beats per 1,000 cycles | 1,000 beats per 1,000 cycles | same |
| Clean response latency | at most 6 core cycles | 4 cycles | 4 cycles | same |
| Size | about 48,000 instances | 39,865 placed cells with taps, plus 18 macros (PRB_DEPTH 48) | same | 39,268 |
| Mutants and coverage | at least release 1.4's | 27 of 30 and 19 of 20; 100% lines, 99.4% branches | same | same |
| DRC, LVS, routing | no error beyond a stock block's | pass; 0 router violations | pass; 0 router violations | same |
| Abstract | release 1.1's LEF | byte-equal (sign-off check rebuilt) | same | same |
| Equivalence | RTL to routed netlist | sign-off's `equiv` against the netlist after the spare stage: 8,153 of 8,153 registers (release 1.5: 29 spare flops undecided); `rtl` passes; project's proof: equal | same | sign-off: pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (signoff-1.5.1, 29 checks); release-1.5.1 passes, 30 checks | SIGNOFF PASS (signoff-1.5.1); release-1.5.1 passes | SIGNOFF PASS |

Release 1.6's figures are from run signoff-1.6 (configurations of 2efffc7,
checkout ffbe92c), the change on release 1.5.1's routed database, beside
release 1.5.1's; the change's figures from run change-1.6:

| Target | Specification | Release 1.6, 850 MHz | Release 1.6, 900 MHz | Release 1.5.1, 850 / 900 MHz |
|---|---|---|---|---|
| Setup, SS, func | goal +20 ps at 850 MHz, +10 ps at 900 MHz | +95.0 ps; outputs +141.0 ps | +30.0 ps; outputs +76.0 ps | +96.7 / +31.7 ps; outputs +149.2 / +84.2 ps |
| Hold, FF and SS, func and shift | goal +5.9 ps at FF, +8.7 ps at SS | +7.6 ps at FF, +11.7 ps at SS; shift hops of the spare flops +9.4 / +11.2 ps at FF, +23.4 / +25.8 ps at SS, into / out of (`check-change-hops`, run checks-1.6) | +7.6 ps at FF, +11.7 ps at SS; spare hops as at 850 MHz | +7.6 / +13.5 ps |
| Non-leaf clock nets on M6 and M7 | no exception | no exception: 0 segments off M6 and M7 but vias and pin access on the 402 nets above the leaves (`check-change-clock-layers`, run checks-1.6) | same | none |
| Frozen base layers, pins, outline | metal and vias alone | 0 changes in each (sign-off `frozen`); 0 cells added, removed, resized or moved | same | (start) |
| Cell area, die | nothing added; die unchanged | 6,365.61342 um2 (goal at most 6,365.614); die 29,284.5 um2 | same | 6,365.61342 um2; 29,284.5 um2 |
| Power | goal at most 83.2 mW / 88.0 mW | 83.14 mW | 86.08 mW | 83.14 / 86.08 mW |
| Equivalence | against release 1.5.1's reference with the change replayed; RTL check against the patched RTL; project's proofs | `equiv` 8,153 of 8,153 registers; `rtl` passes (28 free spare flops on random runs); bit-clear proof passes (Yosys and SBY); routed netlist against the patched RTL undecided | same | pass |
| Spare cells | used and left | 15 used in clusters 0, 2, 4, 6, 8 (the gate group of cluster 0 whole); 525 of 540 free; reach on free flops 30.89 um on `core_clk` (listed), 9.8 um on `fab_clk` | same | 540 free |
| New wires | within 100 ps at SS | longest 67.1 um (repeater hop); worst new transition 78.9 ps in the flow's extraction; sign-off `electrical` passes | same | none |
| Mask layers changed | metal and vias | M2 to M7, V1 to V6 (`build/eco/handoff/changed_layers.txt`) | same | none |
| Bench | dirty rate 1,000 with the bit clear, 800 with it set in the named pattern | 1,000 and 800; snoop rate 1,000 | same | 1,000 |
| Mutants and coverage | at least release 1.5's | 27 of 30 and 19 of 20; 100% lines, 99.4% branches | same | same |
| Static IR drop, DRC, LVS, routing | as release 1.5.1 | 0.57% / 0.56%; pass | same | pass |
| Abstract | release 1.1's LEF | byte-equal (`rebuilt`) | same | same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (signoff-1.6, 30 checks); release-1.6 passes, 31 checks, record 35 of 35 | SIGNOFF PASS (signoff-1.6, 30 checks); release-1.6 passes, 31 checks | SIGNOFF PASS |

The hold buffers by class on the final database (`make check-hold-classes`):

| Class | Release 1.0 | Release 1.2 | Release 1.3 | Trial at 900 MHz (trial-900) | Release 1.4 | Release 1.5 |
|---|---|---|---|---|---|---|
| data return | 3,036 | 191 | 141 | 767 | 334 | 135 |
| SRAM inputs | 289 | 0 | 0 | 0 | 0 | 0 |
| other ports | 848 | 548 | 491 | 521 | 512 | 548 |
| scan | 354 | 205 | 270 | 223 | 222 | 253 |
| other | 285 | 119 | 55 | 85 | 60 | 54 |
| total | 4,812 | 1,063 | 957 | 1,596 | 1,128 | 990 |

The project's own checks (`make checks`) cover what the sign-off command does
not measure: the scan shift through every chain of the hand-off netlist, the
four-state reset run, the SLVT share, the utilization, the floorplan check of
the placed DEF (with its utilization bound) and of the routed DEF, the clock
latency report, the non-leaf clock layer report (every segment off M6 and
M7 but vias and pin access is an exception), the shift hops of every scan
flop at FF and at SS, the hand-off timing models
and abstract against the routed block, the hold buffers by class with the
release's bounds, the loads of the HB hold cells, the port paths into the
memories, the area added after placement and the spare check (cluster
content, tie nets, open outputs, clocks and chains of the spare flops, reach
per clock, drive at SS, and the clusters unmoved since placement). Each check
is seen to fail on its bad input in `tests/cases/` or at a bound below the
design's figure. A miss may stand only with its row in `tb/pending`, the one
pending list that sign-off takes beside the locked testbench; the floorplan
and spare checks fail on an unlisted miss and on a row whose check passes.

## Building

The project needs the `signoff` command, the four flow tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (for pictures),
Yosys and SBY with ABC and Yices (for release 1.6's bit-clear proof),
Python 3 and the ASAP7 platform under `$FLOW_HOME`. All tool commands live in
`tools/`. `build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks under both grades (the patched RTL and bench of release 1.6, and release 1.5.1's lock and design), mutant and coverage checks on the patched design, the flow through detailed placement with its gates, equivalence of the placed netlist, early sign-off under both grades, floorplan, scan, reset, SLVT, utilization and spare checks |
| `make` | synthesis, layout to GDS, the equivalence proof of the routed netlist and the hand-off views (routed database and DEF, GDS, LEF, Liberty for SS, TT and FF with their SDC, standalone SDC of each grade for func and shift, netlist, SPEF, scan chains, clock layer report) in `build/handoff/`, listed in the integration notes |
| `make bench` | the twelve testbench runs with the directed cases that ride on them, two-state; `make bench-four-state` runs them from an unknown start |
| `make area-table` | cell area and count by class and unit at synthesis, placed and routed, with each one's worst setup slack at SS on sign-off's parasitics (`AREA_BUILD`, `AREA_OUT`); `make path-report PATH_FROM=... PATH_TO=...` gives the worst path between two points on the same parasitics |
| `make tree-report` | on the database after the clock tree and hold repair: the port path check, the hold buffers by class, the worst functional paths and each group's clock arrival (`make check-port-paths-bad` shows the port path check failing; `TREE_SPEF_DIR` reads sign-off's parasitics of a routed database) |
| `make model` | the three Murphi protocol models (outside CI, needs rumur); `make model-races` checks that the write-back model finds the stale row with release 1.0's hold, a hold from the skid register alone and one without the pin term |
| `make check-spares` | the spare check on the routed DEF (`check-spares-placed` on the placed DEF, `check-spares-bad` on its three bad inputs); `make spare-list` writes `build/handoff/spare_cells.txt`, with the wire each master drives within 100 ps at SS |
| `make check-scan-hops` | every shift hop of the routed database held to the hold goals, +5.9 ps at FF and +8.7 ps at SS, on the layout's extraction, with the spare hops named (`check-scan-hops-bad` at 10 ps at FF; `check-scan-hops-ss-bad` on `tests/cases/scan_hops_ss_bad.csv`, a spare hop of +8.2 ps; `scan-hops-spef HOPS_SPEF_DIR=...` and `check-change-hops-spef` on a sign-off run's parasitics folder, which `make signoff` runs) |
| `make gds-layers` | the mask layers in which `GDS_CHANGED` differs from `GDS_BASE`, failing on a base layer or a moved cell (`gds-layers-bad`) |
| `make output-report` | each output group's worst setup slack at SS on sign-off's parasitics, with the budgets read as sign-off reads them and as the router did (`AREA_SIGNOFF_DIR`, `AREA_OUT`) |
| `make change-all` | release 1.6's change on a copy of the routed database, its reference for equivalence, GDS, hand-off views in `build/eco/handoff/`, picture, spare list with the used cells and changed mask layers; `make checks-change` runs the project's checks on it; `make eco-bench` runs the patched bench; `make bit-clear-open` proves the patched RTL equal to release 1.5.1's with no write carrying bit 31 (Yosys and SBY, with both bad forms); `make equivalence-change` and `make bit-clear-proof` are the equivalence checker's forms of the project's proofs (both undecided) |
| `make signoff` | everything, the project's own checks on release 1.5.1 and on the change, then the whole sign-off of release 1.6 at 850 MHz and at 900 MHz and the change's shift hops on its sign-off parasitics; `make signoff-base` signs off release 1.5.1 |

The test command is `make ci`.
