spares-1.5: the first builds with the spare clusters
====================================================

The spare stage (commit bb22b63) places 36 clusters between the scan swap and
global placement. Its first builds were run with ``make layout`` at four
threads and judged with an early sign-off run of the placed DEF (``signoff
run signoff/otoro_srg_900.toml --early``) and the flow's own checks. Each
failure below was mended in the flow before the build that release 1.5 is
made from.

Grids
-----

The stage derives the grids from the built geometry (plan, Spare cells)::

    Spare grid band: 369.7 x 30.9 um, 2 rows of 12
    Spare grid stretch: 55.8 x 43.1 um, 2 rows of 3
    Spare grid channel_0: 20.0 x 46.8 um, 2 rows of 1
    Spare grid channel_1: 20.0 x 46.8 um, 2 rows of 1
    Spare clusters 36, cells 540, area 71.38 um2, 25 inputs on each tie net

Every cluster found a free stretch on its grid point's row or the row next
to it, round the taps.

What failed and how it was mended
---------------------------------

1. The flow's constraint check at detailed placement stopped on 72 spare
   flop clock pins with no clock and 125 unconstrained scan inputs: the 72
   spare flops' own and the 53 behind them. A spare gate's enable is tied
   low, so outside shift mode the timer holds its output at 0 and the flops
   never clock. The check now passes the spare flops' pins and the scan
   inputs behind them.
2. The early sign-off run failed its check ``constrained``: 54 endpoints
   unconstrained in func and in shift, the 53 scan inputs and
   ``scan_out[6]``, which follow a spare flop. The SDC now bounds them in
   the functional modes by one core period from the spare flops' outputs, and
   the next early run passed (19 of 19 items; ``timed by set_max_delay alone,
   with no port budget: scan_out[6]``).
3. Sign-off's timer holds the spare gate's output at 0 in shift mode too,
   although ``scan_en`` is free there and the gate passes the clock while it
   is high: its ``pin_sim_logic_value`` of ``spare_0_icg/GCLK`` is 0 with ENA
   at 0 and SE unknown, where the layout's timer gives X. Sign-off therefore
   does not time the shift hops into and out of the 72 spare flops. The
   layout's timer does, and hold repair covers them in its shift scenes. The
   scan hop report of the routed database (``make scan-hops``, shift mode at
   FF on the layout's extraction) gives the hops into spare flops +9.4 ps at
   worst and those out of them +8.7 ps, against +8.6 ps for all 8,146 hops;
   the scan shift simulation passes every chain with them.
4. The tree step stopped (``invalid command name "NULL"``): the search for
   the tree leaf nearest an early group took a spare gate's output net, a
   clock net whose driver has no pin A. It now takes only nets driven by
   buffers.
5. The tree step then read the other registers' mean arrival as infinite,
   because the spare flops have no arrival outside shift mode, and chose no
   tap. The tree's sinks now leave the spare flops out.

Result
------

The build then ran from the netlist to GDS in about 20 minutes at four threads. Its placed core is
55.81% (release 1.4: 55.57%), the area added after placement 272.5 um2
(bound 283.6), and the hold cells 990 in all, 135 on the data return and 0 on
the SRAM inputs (release 1.4: 1,128, 334 and 0). The early taps came out
closer to their aims: the data return input stage 21.3 ps ahead at FF
against 14.7 ps in release 1.4, which is where most of the hold cells went.
The spare check passes on the placed and the routed DEF but for the drive of
NAND2xp5 and XOR2xp5, which are listed (plan, Spare cells).

Not checked here: the cause of the sign-off timer's reading of the spare
gates in shift mode is not traced inside that timer; the reading itself was
seen in a plain timing session of the placed database.
