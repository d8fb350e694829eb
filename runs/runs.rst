Runs
====

Every run that decided something, newest last. WNS is the setup slack at the
slow corner with the aging and OCV derates and the setup uncertainty in, and
hold is the worst hold slack of any corner. Before the clock tree the clocks
are ideal. Sign-off runs count placed cells with taps, placement runs count
instances with macros. Area is the core area. runs/signoff.csv holds the
figures of the last recorded sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Core area (um2)
   * - `synth-first <synth-first.rst>`_
     - before 9b95e04
     - synthesis (PRB_DEPTH 32, 40, 48)
     - +9 / +14 / +11 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 24,807 / 25,903 / 27,082 cells
     - not run
   * - `place-first <place-first.rst>`_
     - b5797cc
     - detailed placement
     - +9.6
     - 0
     - +8.3
     - 0
     - not run
     - 37,718
     - 27,349
   * - `place-pins <place-pins.rst>`_
     - f0d3ee2
     - detailed placement
     - +78.0
     - 0
     - +7.5
     - 0
     - not run
     - 37,654
     - 27,349
   * - `signoff-first <signoff-first.rst>`_
     - 333261f
     - sign-off (FAIL, 19 groups passed)
     - +31.1
     - 0
     - +5.6
     - 0
     - 2,907 (M7.W.2)
     - 45,274 cells
     - 27,349
   * - `signoff-second <signoff-second.rst>`_
     - 921fd62
     - sign-off (FAIL, 24 groups passed)
     - +34.6
     - 0
     - +5.3
     - 0
     - 0
     - 45,446 cells
     - 27,349
   * - `signoff-third <signoff-third.rst>`_
     - 95634ee
     - sign-off (PASS)
     - +36.2
     - 0
     - +8.4
     - 0
     - 0
     - 44,714 cells
     - 27,349
   * - `scan-restitch <scan-restitch.rst>`_
     - f8b6e4d to 6dc76cc
     - scan restitch and repair (4,156 to 358 hold buffers on scan inputs)
     - see signoff-fourth
     - 0
     - see signoff-fourth
     - 0
     - not run
     - 4,812 hold buffers
     - 27,349
   * - `pdn-m8 <pdn-m8.rst>`_
     - on 55395fb, adopted in 56cd9fe
     - routing and sign-off drc, grid, power, ir (M8 straps)
     - +78.7 placed / +31.1 routed
     - 0
     - +7.2
     - 0
     - 0 judged (after the strap-end fix)
     - 37,630
     - 27,349
   * - `signoff-fourth <signoff-fourth.rst>`_
     - 6dc76cc
     - sign-off (FAIL, drc, 27 groups passed)
     - +6.9
     - 0
     - +5.7
     - 0
     - 1 (V0.M1.AUX.3)
     - 42,364 cells
     - 27,349
   * - `signoff-fifth <signoff-fifth.rst>`_
     - 1e8c552
     - sign-off (PASS)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0
     - 42,364 cells
     - 27,349
   * - `release-1.0 <release-1.0.rst>`_
     - 1e8c552
     - release run (PASS)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0
     - 42,364 cells
     - 27,349
   * - `eco-race <eco-race.rst>`_
     - 6e4b7a0 and 3a763cd
     - testbench and write-back model on release 1.0's RTL and rule (race found)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `eco-1.1 <eco-1.1.rst>`_
     - 78f2dcd
     - functional ECO of release 1.0's routed database
     - +8.8
     - 0
     - +5.9
     - 0
     - 0
     - 42,365 cells
     - 27,349
   * - `signoff-1.1 <signoff-1.1.rst>`_
     - 78f2dcd
     - sign-off of release 1.0 and 1.1 (PASS)
     - +8.5 / +8.8
     - 0
     - +5.9
     - 0
     - 0
     - 42,364 / 42,365 cells
     - 27,349
   * - `release-1.1 <release-1.1.rst>`_
     - 78f2dcd
     - release run of release 1.1
     - +8.8
     - 0
     - +5.9
     - 0
     - 0
     - 42,365 cells
     - 27,349
   * - `model-1.2 <model-1.2.rst>`_
     - 0764465
     - write-back model with the input stage (release 1.2 rule passes, three wrong holds fail)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `trial-1.2 <trial-1.2.rst>`_
     - e32ccac
     - routed and repaired, not signed off (1,286 hold buffers at the tree, 2,083 after routing)
     - +23.2 (flow report after the repair round)
     - 0
     - +2.5
     - 0
     - 0 (router)
     - 41,690 cells at the tree
     - 27,984 (sized by the floorplan step, above the released outline; run layout-1.2)
   * - `hold-copies <hold-copies.rst>`_
     - 0aef8f5 and 44f7064
     - testbench on the RTL and on copies with a wrong hold or no keep rule
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `layout-1.2 <layout-1.2.rst>`_
     - 8257fe0 to 06d5c8e
     - taps at both corners and hold repair: the trial's clocks check fails (62.0 ps of port skew at SS), five forms of taps and repair, the first sign-off of c8dff0c fails on the outline and the abstract
     - +10.7 to +36.7 (sign-off)
     - 0
     - +7.6 to +10.9 at FF
     - 0
     - 0 (router)
     - 969 to 2,598 hold cells
     - 27,984, then 27,349
   * - `signoff-1.2 <signoff-1.2.rst>`_
     - 06d5c8e
     - sign-off of release 1.2 (PASS)
     - +25.9
     - 0
     - +7.7
     - 0
     - 0
     - 40,929 cells
     - 27,349
   * - `release-1.2 <release-1.2.rst>`_
     - eca8ef1
     - release run of release 1.2 (PASS)
     - +25.9
     - 0
     - +7.7
     - 0
     - 0
     - 40,929 cells
     - 27,349
   * - `area-1.3 <area-1.3.rst>`_
     - eba4b3c to 8ead7e6
     - area table of releases 1.0 and 1.2, 21 trial layouts on the frozen outline (placement to sign-off timing), placed share 54.50% to 55.77%
     - +2.4 to +47.1 (flow), +37.5 and +56.5 (sign-off)
     - 0
     - +6.6 to +8.6 (flow)
     - 0
     - 0 (router)
     - 5,737 to 6,083 um2 placed cells
     - 27,349
   * - `signoff-1.3 <signoff-1.3.rst>`_
     - 8ead7e6
     - sign-off of release 1.3 (PASS; floorplan check's bound listed as pending)
     - +37.5
     - 0
     - +7.6
     - 0
     - 0
     - 38,786 cells
     - 27,349
   * - `release-1.3 <release-1.3.rst>`_
     - c1ae36b
     - release run of release 1.3 (PASS)
     - +37.5
     - 0
     - +7.6
     - 0
     - 0
     - 38,786 cells
     - 27,349
   * - `trial-900 <trial-900.rst>`_
     - 36afd04
     - release 1.3's RTL and flow at 1,111 ps, routed; sign-off slack, clocks, power and placement at 900 MHz
     - +26.4 (900 MHz), +91.4 (850 MHz)
     - 0
     - +6.4
     - 0
     - 0 (router)
     - 39,042 cells and taps placed
     - 27,349
   * - `closure-900 <closure-900.rst>`_
     - 8622bfa, 7029da6
     - three routed attempts on the staging memory's tap and hold repair, sign-off slack and placement at 900 MHz
     - +26.4 to +28.2 (900 MHz)
     - 0
     - +7.1 to +7.8
     - 0
     - 0 (router)
     - 39,042 cells and taps placed
     - 27,349
   * - `signoff-1.4 <signoff-1.4.rst>`_
     - 7029da6
     - sign-off of release 1.4 at 850 MHz and at 900 MHz (PASS under both; floorplan check's bound listed as pending)
     - +91.4 (850 MHz), +26.4 (900 MHz)
     - 0
     - +7.8
     - 0
     - 0
     - 39,268 cells
     - 27,349
   * - `release-1.4 <release-1.4.rst>`_
     - 0c90c34
     - release runs of release 1.4 at 850 MHz and at 900 MHz (PASS under both)
     - +91.4 (850 MHz), +26.4 (900 MHz)
     - 0
     - +7.8
     - 0
     - 0
     - 39,268 cells
     - 27,349
   * - `outputs-1.5 <outputs-1.5.rst>`_
     - 12a4fc9, 3bb1d54
     - output budgets read as sign-off reads them: both readings on release 1.4's routed database, and release 1.4 routed again with the fix alone
     - +25.1 (layout, 900 MHz)
     - 0
     - +8.6 (layout)
     - 0
     - 0 (router)
     - 41,225 cells and taps routed
     - 27,349
   * - `spares-1.5 <spares-1.5.rst>`_
     - bb22b63
     - first builds with 36 spare clusters, to GDS; early sign-off of the placed DEF at 900 MHz
     - +26.7 (layout, 900 MHz)
     - 0
     - +8.6 (layout)
     - 0
     - 0 (router)
     - 39,468 cells and taps placed
     - 27,349
   * - `signoff-1.5 <signoff-1.5.rst>`_
     - 1368bf0
     - sign-off of release 1.5 at 850 MHz and at 900 MHz (OPEN under both: sign-off's equivalence on the spare flops, listed with ``tool:``)
     - +96.7 (850 MHz), +31.7 (900 MHz)
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells
     - 27,349
   * - `rehearsal-1.5 <rehearsal-1.5.rst>`_
     - 2b95f6d
     - metal-only change of the sizing case on a copy of release 1.5's routed database, two attempts; frozen, timing and goals at both grades (goals open on the bench figure that the run leaves out)
     - +95.0 (850 MHz), +30.0 (900 MHz)
     - 0
     - +7.6 (attempt 1: -5.1 in shift)
     - 0
     - 0 (router)
     - 39,865 cells, none added or moved
     - 27,349
   * - `release-1.5 <release-1.5.rst>`_
     - 2b95f6d
     - release runs of release 1.5 at 850 MHz and at 900 MHz (FAIL under both on sign-off's equivalence alone, 29 checks passed)
     - +96.7 (850 MHz), +31.7 (900 MHz)
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells
     - 27,349
   * - `signoff-1.5.1 <signoff-1.5.1.rst>`_
     - 76aefeb
     - sign-off of release 1.5.1 (release 1.5's layout, equivalence against the netlist after the spare stage) at 850 MHz and at 900 MHz
     - +96.7 (850 MHz), +31.7 (900 MHz); SIGNOFF PASS under both
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells
     - 27,349
   * - `bench-1.6 <bench-1.6.rst>`_
     - 9d916d0
     - the patched RTL and bench of CTRL[31]: twelve runs, directed cases failing on release 1.5.1's RTL, mutants and coverage
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - not run
   * - `change-1.6 <change-1.6.rst>`_
     - b5b489e
     - the change from 15 spare cells on release 1.5.1's routed database, its proofs, checks and a sign-off attempt stopped by memory before a verdict
     - +95.0 (850 MHz, timer report)
     - 0
     - +7.6
     - 0
     - 0 (router)
     - 39,865 cells, none added or moved
     - 27,349
   * - `release-1.5.1 <release-1.5.1.rst>`_
     - 56dc285
     - release runs of release 1.5.1 at 850 MHz and at 900 MHz (SIGNOFF PASS under both, 30 checks, record 31 of 31)
     - +96.7 (850 MHz), +31.7 (900 MHz)
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells
     - 27,349
   * - `proofs-1.6 <proofs-1.6.rst>`_
     - c5c0c33, 0821410
     - the project's proofs of the patched RTL: the equivalence checker's third form for the routed netlist and fourth for the bit-clear block undecided; the bit-clear proof with Yosys and SBY passes, both bad forms failing
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - not run
   * - `signoff-1.6 <signoff-1.6.rst>`_
     - ffbe92c (configurations of 2efffc7)
     - sign-off of release 1.6 at 850 MHz and at 900 MHz with release 1.5.1's base layers frozen; a first pair failed only the cell area goal, written rounded
     - +95.0 (850 MHz), +30.0 (900 MHz); SIGNOFF PASS under both
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells, none added or moved
     - 27,349
   * - `release-1.6 <release-1.6.rst>`_
     - d2f0c4e
     - release runs of release 1.6 at 850 MHz and at 900 MHz (SIGNOFF PASS under both, 31 checks, record 35 of 35), and the project's checks of the change
     - +95.0 (850 MHz), +30.0 (900 MHz)
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells, none added or moved
     - 27,349
   * - `checks-1.6 <checks-1.6.rst>`_
     - 096ee08, 35580c3 (build from an empty folder at 31df633)
     - release 1.6 rebuilt; the clock layer report with every segment off M6 and M7 counted (0 exceptions) and the shift hops at FF and SS (spare hops +8.9 ps at FF, +23.8 ps at SS at the least); sign-off at 850 MHz and at 900 MHz again
     - +95.0 (850 MHz), +30.0 (900 MHz); SIGNOFF PASS under both
     - 0
     - +7.6
     - 0
     - 0
     - 39,865 cells, none added or moved
     - 27,349
