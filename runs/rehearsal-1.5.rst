rehearsal-1.5: the sizing case as a metal-only change on release 1.5
=====================================================================

The rehearsal makes the plan's sizing case, a control bit CTRL[31]
that turns off the early read of the next line in the dirty data unit, from
the spare cells of release 1.5 alone, on a copy of its routed database
(commit 2b95f6d, the build of 1368bf0 that run signoff-1.5 signed off). No
RTL changes, and the functional proof waits for release 1.6. The change is
``flow/rehearsal.tcl``, built with ``make rehearsal-gds`` and judged with
``make rehearsal-signoff``, which runs ``--only frozen,timing,placement,goals``
under ``signoff/otoro_srg_rehearsal.toml`` (850 MHz) and
``signoff/otoro_srg_rehearsal_900.toml`` (900 MHz). The runs below used four
threads, beside the release 1.5 sign-off on the same machine. Each sign-off
run took 34 to 39 minutes.

The change
----------

One spare flop at the west end holds CTRL[31]. It loads on a write to CTRL
and on the core reset, through its cluster's clock gate, and takes 0 on reset
and write data bit 31 otherwise. A read of CTRL returns it at bit 31. Its
inverse is carried about 246 um east by four BUFx2 repeaters to one NAND2 in
the dirty data unit, which turns the early read off while the bit is set.
Every cell stays where the base placed it. Pins move from the tie nets and
from two existing nets to new nets, and only the nets whose pins changed
are routed again.

===================================== ============================================== ===============================
Signal                                Net in the routed netlist                      Driver
===================================== ============================================== ===============================
write to CTRL                         ``_27139_``                                    ``_48149_`` (AND2x2)
write data bit 31, inverted           QN of ``u_ahb.wdata_q[31]``                    the write data flop
core reset, active high               ``net53971``, a leaf of the reset's buffers    ``load_slew53971`` (BUFx6f)
read address is not CTRL              ``net53045``                                   ``load_slew53045`` (BUFx2)
read value bit 31                     ``_17599_``, into A1 of the AO32 before        ``_38625_`` (NAND2x1)
                                      ``u_regs.rdata_q[31]``
early read factor, inverted           ``_10333_``, into ``_31363_`` (OR4) and        ``_31362_`` (INVx1)
                                      ``_32335_`` (OR5) only
===================================== ============================================== ===============================

The nets were found by comparing the routed netlist with the RTL, cone by
cone, over register states, with a solver that the project does not hold and
no committed script; that search cannot be reproduced from the project. The
script checks each net's driver before it uses it, because a rebuild renames
them, and stops on a mismatch.

Why the gate is exact
---------------------

No net of the routed netlist equals ``early_read``. Synthesis folded it into
its uses, and the narrowest point that changes it alone is the net
``_10333_``, which is NOT F with F = ``_10207_`` = ``line_valid`` AND
``line_source`` is staging AND ``read_room``:

- ``early_read = line_finish & !fetch_read & line_take & head_readable``.
  Without ``fetch_read``, ``line_finish`` needs ``fetch_skid`` or
  ``fetch_stage``, and both need ``line_valid``, a staging line and
  ``direct_free``. ``direct_free`` (no read waiting and a free output entry)
  implies ``read_room``, so ``early_read`` implies F, and
  ``early_read = F & early_read``.
- The two OR gates that take ``_10333_`` are the netlist's early read terms,
  each NOT (F AND R) with R the rest of its term, and ``_10333_`` reaches
  nothing else. F's other loads, the fetch and the stage and skid decisions,
  keep F.
- The spare NAND gives NAND(F, NOT CTRL[31]) = NOT F OR CTRL[31] in place of
  NOT F, so each term becomes NOT (F AND NOT CTRL[31] AND R): every use of the
  early read, in both memories' enable, write enable and address, in
  ``read_valid`` and ``line_beat``, in the read registers' loads and in the
  data return's write decisions, sees ``early_read & !CTRL[31]``, and no other
  function moves.

The register and read-back are exact by construction. The clock gate's
enable is NOR then INV, ``write | reset``. The flop's D is
NOR(reset, NOT wdata[31]) = ``!reset & wdata[31]``, so the bit follows
``reset ? 0 : write ? wdata[31] : CTRL[31]``, as CTRL[2:0] do. The read gate
is OAI22 with A1 = NOT select, A2 = NOT CTRL[31], B1 = NOT read value and B2
left on the tie net, which gives ``read_value[31] | (select & CTRL[31])``.
CTRL's read value has 0 at bit 31 today, so the bit reads as
``select ? CTRL[31] : read_value[31]``. The flop's scan path stays as
stitched.

A comparison of the rehearsal's netlist with the RTL and the changed
expressions was made the same way, outside the project, with no committed
script or make target and no run that shows it failing on a wrong netlist.
It cannot be reproduced from the project and stands for nothing. The change's
functional proof is sign-off's own (``equiv`` and ``rtl``), in release 1.6.

Spares used
-----------

Fourteen cells of five clusters in the band's lower row, each the nearest
that the script finds by query:

- ``spare_0`` (west, beside the register block): ``flop_0``, ``icg``,
  ``nor_0`` (D), ``nor_1`` and ``inv_0`` (enable), ``inv_1`` and ``oai``
  (read-back), ``buf_0`` (first repeater), ``buf_1`` and ``xor`` (hold on the
  write data, attempt 2);
- ``spare_2``, ``spare_4``, ``spare_6``: ``buf_0``, one repeater each, two
  cluster columns (about 62 um) apart;
- ``spare_8`` (east, 5 um from the early read's OR gates): ``nand_0``.

Attempts
--------

1. As above without ``buf_1`` and ``xor``. Frozen, electrical and setup
   passed at 850 MHz, and hold failed in shift mode at FF::

       FAIL  slack        35 of 36 items passed, 194 s
               fail hold/shift/FF: -0.00511 ns (at least 0),
               u_ahb.wdata_q[31]$_DFFE_PP_/QN to spare_0_flop_0/D

   Shift mode clocks ``fab_clk`` and ``core_clk`` on one waveform, and once
   the gate's enable is no longer tied, sign-off times the spare flop there.
   The write data flop's QN reached the NOR and the flop's D through 10 um of
   wire. The 900 MHz run was stopped, as the same miss was certain there.
2. The write data passes the west cluster's second BUFx2 and its XOR2 (other
   input tied low) before the NOR. The flop's D then holds +24.3 ps at FF in
   shift mode, and every check but the goals' bench figure passes at both
   grades. This is the script as it stands.

Attempt 2 was built twice, by hand and by ``make rehearsal-signoff``, with a
byte-equal DEF and netlist. The router reported no violation and no antenna
fault, and ``check_placement`` passed.

Figures
-------

Sign-off's figures, with the rehearsal's configurations also run on the
release 1.5 DEF itself as the base (its figures equal run signoff-1.5's).

====================================== ============ ============ ============ ============ ============
Figure                                 Base 850     Attempt 1    Attempt 2    Base 900     Attempt 2
                                                    850          850                       900
====================================== ============ ============ ============ ============ ============
Setup, func SS (goal +20 / +10 ps)     +96.7        +95.0        +95.0        +31.7        +30.0
Hold, func FF / shift FF (+5.9 ps)     +7.6 / +7.6  +7.6 / -5.1  +7.6 / +7.6  +7.6 / +7.6  +7.6 / +7.6
Hold, func SS / shift SS (+8.7 ps)     +13.5        +11.7        +11.7        +13.5        +11.7
Staging memory setup, func SS          +157.9       not read     +157.9       +92.9        +92.9
Early read path, through the gate      +307.7       not read     +289.0       +242.7       +224.0
Worst slew / clock slew (ps)           88.1 / 22.7  88.1 / 22.8  88.1 / 22.8  88.1 / 22.7  88.1 / 22.8
Cells added, removed, resized, moved   (start)      0            0            (start)      0
Nets routed again                      (start)      23           25           (start)      25
Timed endpoints / under exceptions     44,052 / 668 44,063 /     44,063 /     44,052 / 668 44,063 /
                                                    1,592        1,592                     1,592
====================================== ============ ============ ============ ============ ============

The staging memory's worst input stays ``addr_in[0]`` (+92.9 ps at 900 MHz),
with the enable at +158.2 ps and the write enable at +240.6 ps against
+158.3 and +240.7 ps on the base, read in a timer session of our own on
sign-off's parasitics and constraints. The early read is not on the path that
bounds the memory's tap. The NAND2xp5 in place of the INVx1 costs 18.7 ps on
the early read's worst path, which ends at the write-back memory's write data
(``u_dirty.u_output.tail_valid`` to ``wd_in[128]``, +224.0 ps at 900 MHz).
The 1.7 ps of setup and 1.8 ps of hold lost at SS are on the port paths
(``upd_data[45]`` to ``u_resp.credit_ok_q``, ``pull_ready`` to
``u_resp.out_pull_q[0]``): the register nearest the mean clock arrival,
which the port budgets count from, moved from
``u_conflict.g_wbb[6].addr_q[13]`` to ``u_conflict.g_prb[9].addr_q[3]``,
1.8 ps later.

New gates at 900 MHz, func SS, on sign-off's parasitics. The wire lengths are
the routed ones, and the flow's own extraction gives the transitions within
6 ps:

================ =================== ============ ============== ==========
Gate             Drives              Wire (um)    Transition     Slack
================ =================== ============ ============== ==========
spare_0_nor_1    enable, inverted    6.5          36.4 ps        +675.6 ps
spare_0_inv_0    gate enable         1.4          19.5 ps        +675.6 ps
spare_0_buf_1    write data          4.6          18.2 ps        +909.2 ps
spare_0_xor      write data          1.4          39.6 ps        +909.2 ps
spare_0_nor_0    flop D              2.9          22.3 ps        +879.6 ps
spare_0_flop_0   CTRL[31], inverted  8.5          61.0 ps        +544.1 ps
spare_0_inv_1    read value          0.5          17.7 ps        +578.8 ps
spare_0_oai      AO32 A1             10.2         46.7 ps        +578.8 ps
spare_0_buf_0    repeater            62.9         61.0 ps        +544.1 ps
spare_2_buf_0    repeater            65.9         75.7 ps        +544.1 ps
spare_4_buf_0    repeater            67.1         73.7 ps        +544.1 ps
spare_6_buf_0    repeater            61.6         64.4 ps        +544.1 ps
spare_8_nand_0   both OR gates       7.5          50.2 ps        +224.0 ps
================ =================== ============ ============== ==========

The longest new wire is the repeater hop from ``spare_4`` to ``spare_6``,
67.1 um. Of the existing nets that gained a load, the reset leaf is the
longest at 76.8 um, and all keep their transition under 73 ps in the flow's
extraction.

Report lines of attempt 2 at 900 MHz::

    PASS  frozen       3 of 3 items passed, 162 s
    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 2348 s
    PASS  constrained  19 of 19 items passed, 2348 s
    PASS  sdc          23 of 23 items passed, 2350 s
    ERROR goals        7 of 8 items passed, 0 s
            error bench_snoop_rate_permille: this run measured no figure
            bench_snoop_rate_permille
    figures: ... cell_area_um2=6365.6 period_ns=1.111 setup_slack_ns=0.029967
    hold_slack_ns=0.007616 timed_endpoints=44063 exceptions=10
    excepted_endpoints=1592 max_delays_ns=1.111
    SIGNOFF FAIL otoro_srg_rehearsal_900 (not signed off): 10 passed; failed: goals

The frozen items read ``base_layers: 0 changes``, ``pins: 0 changes`` and
``outline: 0 changes``, with no ``except``. At 850 MHz the same checks pass,
with setup +95.0 ps.

What failed or went unchecked
-----------------------------

- Both verdicts are FAIL on one goal: the locked limits' snoop rate is a
  figure of the bench, which these runs leave out. Every setup, hold and die
  area goal passes.
- The configurations do not include ``signoff/otoro_srg.common.toml``. It
  sets ``[files]`` to the release build, and a configuration cannot set
  ``[files]`` again over an included file, so they repeat its modes, its
  port entries and its memories. Moving ``[files]`` out of the shared include
  into each release configuration would let them include it.
- ``files.synth`` names the unchanged RTL's netlist, so ``equiv`` and ``rtl``
  were not run, nor the bench, gate-level simulation, ``structure``,
  ``crossings`` (the new path from the fabric's write data flop into a core
  flop is under the qualified crossing of ``u_ahb.wdata_q*``), routing,
  antenna, DRC, LVS, power or IR drop. The project's spare check was not run,
  and fails by design on the five clusters used.
- The SDC bounds every ``spare_*_flop_*/QN`` by one core period in the
  functional modes. That exception now covers the used flop, and the paths
  under exceptions grew from 668 to 1,592 endpoints. The bit's paths keep
  +544 ps, but release 1.6 must take the used flop out of the exception.
- The memory figures rest on the typical-only views and are estimates.
- The scan shift simulation was not run on the rehearsal. The chains are
  unchanged, and the spare flop's QN now also feeds the read-back and the
  repeaters.
