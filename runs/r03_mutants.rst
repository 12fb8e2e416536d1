Run r03: mutants and the stress run
===================================

``signoff run signoff/oba.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic; the
bench must catch 26 and 14 of them.

The first draw, with the eleven runs then in the bench, caught 18 of 30 (control: 14 of 20). The survivors showed what
no run exercised: the energy FIFO's memory (its eight-entry register stage never filled), frame numbers past 64,
decisions and thresholds near their limits (every map and order had margin, so small arithmetic errors changed no
record), records of both sources contending for a stalled stream, modem accesses during an attribution scan, and a
clk_core reset while res_tvalid is held. The stress run was written for these, with a new bench action that asserts
rst_core_n at the first edge where res_tvalid is 1 and res_tready is 0. On the RTL of commit 8e35559 the draw then gave
27 of 30 and 15 of 20 (869 s).

The surviving mutants, and why no short run reaches them:

============================================================ =========================================================
Mutant                                                       Why it survives
============================================================ =========================================================
minislot reader's prefetch flag reset to 1                   it only shortens the engine's prefetch; the next word
                                                             still arrives before the entries that need it
clock controller's CAPTURE to RELEASE code                   test mode only; the bench runs no scan capture (the
                                                             pulse simulation catches it)
noise-sum bit 19 inverted                                    the flipped bit toggles every cycle and the decision
                                                             samples it a fixed odd number of cycles after the load
estimator's empty-group flags at every cycle                 the group sums do not change between the select step and
                                                             the next start
estimator's addend loaded except on its load pulse           its source is constant while it matters
attribution's scan_reading stuck at 1                        needs a scan already waiting when the previous one ends,
                                                             which 8-subcarrier minislots behind a stall could give;
                                                             not added
DROPPED counter's upper-half carry                           needs 65,536 drops, about 1.5 ms of simulation
header overtaking its bank claim                             the claim always reaches clk_core before the header
============================================================ =========================================================

The draw follows each expression's text, so the re-pipelining of the detector, analysis and frame-store units moved
some mutants. On the RTL of commit 372e2b2 two new ones survived: bit 0 of the upper half of the decision's
14-bit log-domain subtraction stuck at 0 (half an octave of Lerr), and a bit of the divider's partial trial
subtraction stuck at 1. The stress run gained two generated minislots for them: one whose winning order fails its
limit by less than 128 while every lower order fails by more, with the low half of the subtraction borrowing, and one
whose slope division ends within 16 of its next quotient. Each mutant, applied by hand to a copy of the RTL, fails the
stress run and no other. The check then gave 28 of 30 and 15 of 20; the survivors are the prefetch flag, the
controller's capture code, the estimator's empty flags and addend load, the attribution scan flag, the DROPPED carry
and the header-overtaking claim, for the reasons in the table. CI runs the check on every landing.
