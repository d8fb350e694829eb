eco-1.1: the functional ECO of release 1.0
===========================================

Release 1.1 holds ``wbb_ready`` low while an eviction beat waits in the skid
register (design review ECO-1). eco/rtl.patch adds the term in the RTL as one
more AND input of the WBB ready register's next value, from two registers of
the dirty data unit (``skid_valid`` and ``skid_kind``).

Netlist change
--------------

The change was derived by hand. In release 1.0's routed database the ready
register's D input comes from a two-input NOR (``_44927_``, NOR2x1 SLVT), so
ANDing a term into it is a third NOR input. ``flow/eco_function.tcl`` checks
that the driver is such a NOR, removes it, places a NOR3x1 of the same flavour
at its location with the same two inputs and the held term as the third, and
adds a NOR2 of the two inverted register outputs, started between the two
skid flops. Only the new cells are legalized, with every other cell locked,
and the six changed nets are routed incrementally. The stage found one slew
miss on the long net of the new NOR2, which the repair fixed by sizing that
gate to NOR2x2, and no setup or hold miss.

Synthesis of the patched RTL is the reference, and the equivalence tool
proves the ECO netlist equal to the patched RTL (``make eco-equivalence``).
The netlist also has to stay scan-clean: the ECO adds no register, so the
chain file is release 1.0's, and the scan shift check passes through all
eight chains of the ECO netlist.

We first tried a per-entry hold with the beat's handshake cycle included (the
rule as first proposed). Its 24 gates tapped ``cdat_valid``, ``cdat_kind``,
``cdat_index`` and ``wbb_index`` behind their port buffers, and the extra load
took the worst setup slack in the router's timing from +8.0 to +3.6 ps on
paths from ``cdat_valid`` (``wbb_read_ready_q`` and the enables of
``pending_slot``). A single OA21 at the end of the ready path, placed at the
mean of its pins, then missed setup on the ready register by 40.7 ps, because
the path from ``upd_data`` through the decision logic had only 24.4 ps and the
gate sat far from the register. Both attempts were dropped for the form above.

Result
------

The layout figures come from the sign-off of release 1.1 (run signoff-1.1),
with the frozen check against release 1.0's routed DEF:

====================================== ================ ================
Figure                                 Release 1.0      Release 1.1
====================================== ================ ================
cells added / removed / resized        \\-               2 / 1 / 0
cells moved                            \\-               0
nets routed again                      \\-               6
placed cells                           42,364           42,365
setup, SS func                         +8.503 ps        +8.751 ps
setup, SS shift                        +4,405.6 ps      +4,405.6 ps
hold, FF func and shift                +5.902 ps        +5.902 ps
hold, SS func and shift                +8.701 ps        +8.701 ps
WBB ready register, router's timing    +24.4 ps         +16.1 ps
router violations after routing        0                0
====================================== ================ ================

The worst setup path is still the port budget path from ``cdat_beat`` to
``skid_data[108]``, whose cells the ECO does not touch. It gained 0.25 ps,
and we did not trace which rerouted wire made the difference. Legalization
replaced three filler cells next to the new gates with one, which the frozen
check does not count. The LEF is byte-equal to release 1.0's.

Not done: no spare cells were placed in release 1.0, so the ECO placed new
cells in the gaps of the fill.
