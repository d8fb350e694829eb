proofs-1.6: the project's proofs of release 1.6's patched RTL
==============================================================

Run change-1.6 left both of the project's own proofs of the patched RTL
without an answer. This run tried each once more with the equivalence
checker, on the clean build of run change-1.6 (checkout moved to ffbe92c,
which changes no input of the build; ``make all`` redid only the hand-off
copies and the GDS layer comparison), beside the first two sign-off runs of
release 1.6, and then proved the bit-clear block unchanged with Yosys and SBY.

The change's routed netlist against the patched RTL
---------------------------------------------------

``make equivalence-change``, third form: as the second (both resets held for
eight cycles, release 1.5.1's synthesis stages as hints, registers free), with
the spare clock gate allowed to stand for an enable (``CHANGE_EQ_KEYS`` in the
tools' make include). The key that lets a register hold the complement was
refused at once, because it needs paired registers and the 72 spare flops
have no partner::

    Verdict: UNCHECKABLE-SETUP (exit 4): bad-configuration polarity: either wants paired registers and controls: plain

With the gate key alone, after 2,544 s of its 3,600 s budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2544 s
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 1801 registers of the golden stayed unknown

The same 1,801 registers stayed unknown as in the second form. Three
different forms have now ended without an answer, and the proof stays open
with that figure; the base's own proof of release 1.5.1's routed netlist
against its RTL passes. What covers the routed netlist of the change is
sign-off's ``equiv`` (against release 1.5.1's reference with the change
replayed) and ``rtl`` (against the patched RTL), both passing in run
signoff-1.6 at both grades.

The bit-clear proof with the equivalence checker
------------------------------------------------

``make bit-clear-proof``, fourth form: release 1.5.1's RTL against the
patched RTL synthesized, with both resets held, ``ahb_hwdata[31]`` held at 0
and the patched synthesis's stages as hints::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2853 s
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 505 registers of the golden stayed unknown

The checker has now failed this proof in four forms (run change-1.6 lists the
first three).

The bit-clear proof with Yosys and SBY
--------------------------------------

Since the checker was seen to fail, Yosys and SBY stand in
(``scripts/bit_clear_proof.py``, ``make bit-clear-open``). The proof has two
parts, which together say that with no write carrying bit 31 the patched RTL
acts as release 1.5.1's from the end of both resets on:

- ``equal``: release 1.5.1's RTL and the patched RTL, flattened, with the
  memories of the RTL mapped to registers, and CTRL[31]'s register
  (``u_regs.early_read_dis_q``) replaced by 0 in the patched one. Every net of
  the two that has the same name is paired, registers included, and each pair
  is proved equal given the pairs in its input cone over two cycles. The cell
  instances of the RTL (136 clock gates, the reset bypass AO22) and the 18
  memory macros are boxes on both sides, taken to give equal outputs for
  equal inputs. It ran for 5.5 minutes in 311 MB.
- ``hold``: the patched RTL with the properties of
  ``eco/formal/bit_clear_hold.sv`` bound into its top, which assume both
  resets low for the first eight edges of their clocks and free after that,
  ``scan_en`` and ``scan_mode`` at 0, and bit 31 of the write data at 0. The two
  clocks tick in any order, the clock gate and AO22 run as their models, and
  the macros' outputs are free. ABC's PDR proves that CTRL[31]'s register is
  0 from the end of the reset on, in 13 s.

Both parts pass, and both bad forms fail as they must (``make
bit-clear-open`` on the development build; ``hold`` and its bad form again
with the properties bound into the top, as committed)::

    PASS bit-clear hold: with no write carrying bit 31, CTRL[31] stays 0 after both resets, for any order of the clocks' edges (PDR)
    PASS bit-clear hold, bad input: with bit 31 free CTRL[31] is 1 at step 25, as it must be
    PASS bit-clear equal, bad input: with CTRL[31]'s register left in place 2 of 23212 points stay unproven, as they must
    PASS bit-clear equal: 23212 of 23212 paired points proved equal, release 1.5.1's RTL against the patched RTL with CTRL[31] at 0

With the register left in place, the two points that stay unproven are
``u_dirty.early_read`` and ``u_regs.read_value[31]``, the two places where the
patch reads the bit. The bad form of ``hold`` uses SBY's bounded search (60
steps, Yices) rather than PDR: with PDR, SBY found the failure and then
stopped with an error while turning the counterexample into a trace, which
this script would read as no verdict.

What the stand-in leaves out:

- ``equal`` pairs registers by name, so it says nothing about a design whose
  registers differ; here the two RTLs differ only in the patch. It takes the
  paired registers to start equal, which ``hold``'s reset makes true of
  CTRL[31] alone; the other registers are the same code in both.
- ``hold`` cuts the memory outputs free, which can only add behaviour, and
  checks CTRL[31] at every step once the core clock has ticked eight times,
  with both resets free afterwards.
- Neither part judges crossings or pulses, as the checker's jobs with
  ``control_rule: off`` do not.

``make bit-clear-open`` is part of ``make checks-change``, so ``make signoff``
runs it.
