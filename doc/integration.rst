Cusimanse-OBA integration notes
===============================

Cusimanse-OBA is delivered as one flat hard macro for the analysis SoC. These notes say what the SoC receives, what
it must provide around the block, and what is still open. Ports, registers and records are specified in
Cusimanse-OBA interface, every pin as placed is listed in Cusimanse-OBA pins as built, and every timing exception
with its reason in Cusimanse-OBA timing exceptions.

The figures below come from run r30's closing database, laid out from the clock tree step on from run r29's
placement with the flavour ECO of commit 69f5c0c and judged by sign-off at commit de40390 (runs/r30_signoff.rst),
unless a figure names another run. That block is **not signed off** (see `Open items`_). Every timing figure rests
on the fakeram macros' typical-only views, with a 10% derate on them, and every power and IR figure on their Liberty
power, so all of these are estimates.

Hand-off views
--------------

``make handoff`` builds the views into build/handoff from the closing database (by default the final stage's
``6_final.odb``, ``6_final.gds`` and ``6_final.spef``; ``CLOSING=...`` names another, such as an ECO's). It took
about 10 minutes on two threads in run r30, nearly all of it in the six timing-model sessions, and a step runs again
only when the content of its inputs changes. Dates are cleared from the GDS and the SPEF, so a rebuild from the same
database is byte-equal. ``make views`` copies the LEF and the timing models into views/, where they are committed
and where sign-off's rebuilt check compares them with a fresh build.

=========================== =====================================================================================
File                        Content
=========================== =====================================================================================
oba.gds                     Layout with fill, as sign-off reads it
oba.lef                     Abstract: outline 347.274 x 173.610 um, signal pins on their layer and edge as
                            placed, VDD and VSS as pins on their M9 straps, obstructions on M1 to M9
oba_MODE_CORNER.lib         Timing model of each mode (func, shift, capture) at the slow (SS, 0.63 V, 100 C) and
                            fast (FF, 0.77 V, 0 C) corners: clock insertion, port timing, area and leakage
oba.v, oba_supplies.v       Final netlist without supply pins (no fill, decap or tap cells) and with them (every
                            cell, for LVS)
oba.spef                    Extracted parasitics. ASAP7 has one set of extraction rules, so sign-off times the
                            slow, typical and fast corners on this one SPEF.
oba_scan_chains.txt         The scan chains: for each, its ports, clock and length, then its flops in order
oba_MODE.sdc                The constraints of each mode as delivered: the committed SDC with every comment and
                            exception reason, and with each port budget's reference register written out
=========================== =====================================================================================

The models are written one corner per session, because with two corners loaded in one session the fast model can take
the slow corner's clock-to-output times. They are written from each mode's SDC without set_driving_cell, so that no
arc includes the delay of an assumed driver, and the writer drops the derates, so the SoC applies its own. The
delivered SDCs keep set_driving_cell and set_load as the block was signed off against them (a BUFx4 and 10 fF at
every port) and end by propagating every clock. They need no sign-off helper. The timing-model sessions, which read
each mode's constraints without set_driving_cell on run r30's closing database and its SPEF, gave in func +13.6
ps of setup at the slow corner and +3.6 ps of hold at the fast corner (sign-off on the same database: +13.6 ps
of setup at the slow corner and +3.6 ps of hold at the fast one). In shift they gave +35.3 ps of hold
at the slow corner, where sign-off found +35.3 ps at the slow corner.
``make docs`` regenerates the pin list and the exception table from the closing database and the constraints, and
``make docs-check`` fails when the committed pages differ from them.

Clocks
------

clk_core (1.125 GHz, DSP PLL), clk_fe (819.2 MHz, converter PLL) and clk_reg (200 MHz, control fabric) are
asynchronous to each other, and each enters a clock controller at the west edge. scan_clk (100 MHz) comes from the
tester and is used only with test_mode high. The functional clocks must keep running in test mode, because the
capture pulses are taken from them.

Each tree starts at its controller. Capture uses the functional trees, and in shift scan_clk passes all three
controllers, so it reaches every scan flop through the three trees. The insertion delay below is the latest
arrival at a register, and the skew the spread between registers, measured by scripts/clock_report.tcl on the
closing database with extracted parasitics and 5% derate (run r30). The specification allows 350 ps and 80 ps;
the misses are open items.

========= ================ ====================== ======================
Clock     Modes            Slow: insertion, skew  Fast: insertion, skew
========= ================ ====================== ======================
clk_core  func, capture    528.3 ps, 65.4 ps      368.9 ps, 55.5 ps
clk_fe    func, capture    322.3 ps, 41.5 ps      221.7 ps, 43.1 ps
clk_reg   func, capture    447.2 ps, 41.1 ps      300.7 ps, 26.8 ps
scan_clk  shift            553.6 ps, 73.5 ps      381.4 ps, 61.2 ps
========= ================ ====================== ======================

The timing models carry the insertion at each clock pin as a min and a max clock tree path, without derates. These
are the rising-edge figures of the run r30 models, and the mean arrival at the registers that the model sessions
report:

========= ====== ===================== ===================== ======================
Clock     Mode   Slow: min, max        Fast: min, max        Mean arrival, slow/fast
========= ====== ===================== ===================== ======================
clk_core  func   389.1 ps, 582.6 ps    272.6 ps, 397.3 ps    460.0 ps, 316.3 ps
clk_fe    func   219.0 ps, 335.1 ps    146.6 ps, 229.7 ps    262.2 ps, 176.7 ps
clk_reg   func   355.9 ps, 409.0 ps    244.0 ps, 279.1 ps    380.0 ps, 259.7 ps
scan_clk  shift  408.4 ps, 520.4 ps    282.3 ps, 364.4 ps    481.8 ps, 326.3 ps
========= ====== ===================== ===================== ======================

The max figure is the latest clock pin of any register, the controllers' own flops and the SRAMs included, which is
why it can lie above the registers' insertion in the table before. The capture models give the func figures. The
last column is the mean arrival at the registers with derates, from which the port budgets count. Each clock
controller's mux takes its leg enables from the controller's own flops, which run on the controller's output
clock; in capture, where those enables are not held constant, the model writer would count the way from the clock
port through such a flop and the mux's enable pin back into the tree as a clock tree path (run r13's capture
models gave clk_core 1,054 ps). To the timer those enables are data with a gating check inside the block, so
scripts/timing_model.tcl disables the mux's enable arcs before it writes a model.

The port timing in the models counts from the clock pins, with the block's tree included, so nothing is added for
it at the SoC. The SoC clocks its own registers on each interface at about the mean arrival above, as the budgets
assume.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's registers, so the SoC times its side of
each interface to the budget below, not to the clock pin. Every minimum delay is 0. The models turn these budgets
into setup and hold arcs against the clock pins. Per-pin figures for each mode are in Cusimanse-OBA pins as built.

=========================== ========= =========================================================================
Ports                       Clock     Budget outside the block (func and capture)
=========================== ========= =========================================================================
fe_valid, fe_data           clk_fe    Input delay up to 490 ps
res_tdata, res_tvalid,      clk_core  Output delay up to 400 ps; the outputs come straight from flops
res_tlast
res_tready                  clk_core  Input delay up to 400 ps; it goes straight into a skid buffer
reg_req, reg_we, reg_addr,  clk_reg   Input delay up to 2.25 ns
reg_wdata
reg_ack, reg_rdata          clk_reg   Output delay up to 2.5 ns
scan_out                    its chain Output delay up to 400 ps against the clock of the chain's last register
rst_*, test_capture_sel,              Bounded by one clk_core period (888.889 ps) from the port, no hold check;
scan_in, scan_en (func)               with test_mode at 0, scan_en, test_capture_sel and scan_in do not act on
                                      the block at any level
=========================== ========= =========================================================================

In shift every functional port and every scan port has 2 ns of input and output delay against scan_clk, and
resets, scan_en and test_capture_sel are bounded by one scan_clk period. In func test_mode is held at 0, and in
capture test_mode at 1 and scan_en at 0.

At the clock pins, the func models of run r30 give these figures (capture's port arcs are the same, outputs at 10
fF, no derates). A negative setup time means that the data may arrive after the clock edge at the pin, and the hold
time says how long after that edge it must stay:

=============================== ============================ ============================
Ports                           Slow                         Fast
=============================== ============================ ============================
fe_valid, fe_data (clk_fe)      setup -32.0 ps, hold 152.8   setup -69.1 ps, hold 128.1
res_tready (clk_core)           setup -145.7 ps, hold 351.1  setup -126.4 ps, hold 248.4
reg_* inputs (clk_reg)          setup -107.1 ps, hold 236.7  setup -126.3 ps, hold 189.1
res_* outputs (clk_core)        clock to output 718 to 866   clock to output 452 to 529
reg_ack, reg_rdata (clk_reg)    clock to output 546 to 653   clock to output 344 to 389
scan_out (its chain's clock)    clock to output 481 to 716   clock to output 322 to 453
=============================== ============================ ============================

All figures are in ps, the worst over each group's pins and edges. In the shift models scan_in has a setup of
-182.0 ps and a hold of 365.5 ps against scan_clk at the slow corner (-110.0 and 259.0 ps fast), and scan_out a
clock to output of 649 to 824 ps (420 to 566 ps fast).

The front end has no back-pressure. The stream may be held off for any time: analysis stalls, and occupancy records
that find no room are dropped and counted.

Resets
------

rst_core_n, rst_fe_n and rst_reg_n are active low. Each may be asserted asynchronously, alone and at any time, and
each is released through a two-stage synchronizer in its own clock, so the SoC need not release them
synchronously. A domain leaves reset only with its clock running. Both two-clock FIFOs are reset by either domain's
reset and leave reset only after both clk_fe and clk_core have seen the release, so those two clocks must both run
for the FIFOs to start. There is no required order between the three resets at power-up.

What a reset of each domain alone does, what the ports show meanwhile, and how register accesses and configuration
loads that meet a reset end are specified in Cusimanse-OBA interface, sections Register port and Resets. At power-up
every channel is disabled, and software writes the configuration and then COMMIT. After rst_reg_n the register file
holds its reset values while the block keeps running on the configuration in use, so software writes the whole
configuration again before its next COMMIT.

Power
-----

VDD and VSS are fed from the SoC's bumps, which land on the block's M9 straps. Signals use M1 to M7; M8 and M9 carry
power only. Each rail has 2 um straps every 10 um on M8 (across) and M9 (up), the two rails offset by 5 um, so
that every bump of either rail lands on a crossing of its own rail's straps (flow/scripts/pdn.tcl). The M9 straps
run the full height of the block, VDD at x = 3.637 + 10 n um (n = 0 to 34) and VSS at x = 8.637 + 10 n um (n = 0 to
33) (strap centres); the LEF gives them as the VDD and VSS pins.

The IR figure assumes one bump per rail every 50 um, the two rails offset by half a pitch in both directions and the
array centred on the block (flow/scripts/bumps.tcl, which checks that each bump lands on a strap of its rail). Each
bump feeds its rail at its own centre on M9:

===== ================================================================ ===========
Rail  Bump centres (um, block origin)                                  Bumps
===== ================================================================ ===========
VDD   x = 23.637 + 50 i (i = 0 to 6), y = 36.805, 86.805, 136.805      21
VSS   x = 48.637 + 50 i (i = 0 to 5), y = 11.805, 61.805, 111.805,     24
      161.805
===== ================================================================ ===========

With these feeds the static drop of run r30 is 2.04% (14.3 mV) on VDD and 2.95% (20.6 mV) on VSS, against 3% (21 mV
at the typical corner), worst on VDD at a clk_fe tree buffer near the west edge (clkbuf_3_1_0_fe_clock_regs) and on
VSS at a clk_core tree buffer near the east edge (clkbuf_1_0__f_clktap_net_15_regs) (estimates:
the check counts the 18 SRAMs at their Liberty power on the workload plus the 1.5 mW each that the specification
takes). The SoC's own drop comes on top of the block's, so the SoC must share the limit between the two levels.

Power on the bench's workload at the typical corner is 116.4 mW (SRAMs 78.9 mW, of which 27.0 mW is the 1.5 mW per
SRAM that sign-off adds to Liberty's figure; clock network 22.9 mW, registers 12.4 mW, logic 2.2 mW, leakage 2.7
mW), an estimate for the same reason. The models give the leakage at their corner, 4.76 mW at the slow corner and
2.53 mW at the fast one, and an area of 33,792 um2 (cells and macros; run r30).

Test
----

test_mode is 1 in every test mode and 0 in functional operation. There are 52 scan chains, between scan_in[k] and
scan_out[k] on the east edge, each within one clock domain and at most 450 flops long (run r30):

========= ======= =========================================================== ========== ======
Domain    Chains  Chains (k)                                                  Flops each Flops
========= ======= =========================================================== ========== ======
clk_core  40      every k not listed below                                    428        17,120
clk_fe    10      5, 15, 23, 30, 35, 38, 41, 43, 45, 50                       431, 432   4,318
clk_reg   2       46, 49                                                      336, 337   673
========= ======= =========================================================== ========== ======

The scan flops (SDFHx1) have only an inverted output, and each feeds the next flop's scan input from it, so every
flop inverts: a chain with an odd number of flops delivers its data inverted at scan_out. The chain list, every
flop of each chain in order from scan_in, is delivered with the views (oba_scan_chains.txt). The controller flops
and the reset synchronizers are not scanned.

What the tester holds and does:

- test_mode at 1 throughout, and the functional clocks running at their functional rates.
- In shift: scan_en at 1, the resets inactive (high), test_capture_sel still, scan_clk at up to 100 MHz. Every port
  is driven and strobed within 2 ns of scan_clk.
- scan_en changes only while scan_clk is low and stopped, at least 20 ns before the next shift edge.
- In capture: scan_en at 0 for at least 50 ns. The controller that test_capture_sel names (0 none, 1 clk_core, 2
  clk_fe, 3 clk_reg) passes exactly two functional pulses, launch and capture, at the fifth and sixth functional
  edges after scan_en falls (at most the eighth with synchronizer metastability), and the others pass none.
  test_capture_sel is stable from before scan_en falls until it rises again.
- In test mode each reset synchronizer passes its port straight through, so the tester drives the domain resets
  as data in capture; it changes them only while the domain's controller passes no edge.

Capture constraint and its sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture constraints carry one cross-domain exception:

.. code-block:: tcl

   set_clock_groups -logically_exclusive -group clk_core -group clk_fe -group clk_reg

It rests on the controllers' sequencing. When scan_en falls, each controller synchronizes the fall into its own
functional clock and switches its multiplexer to the functional leg with its gate closed. Only the controller that
test_capture_sel names then opens its gate, for exactly two functional cycles, and all three stay quiet until scan_en
rises. Only one domain is pulsed in a capture, so no path launched in one domain is captured in another, and the
SoC's test constraints must keep the same exclusion. The pulse simulation of the three controllers (tests/pulse)
shows exactly two pulses at the selected controller and none at the others in all 192 captures of its run, at 48
phase offsets, with no pulse narrower than half a period (PULSE PASS, run r30). Sign-off's crossings rule does not
accept a logically exclusive group without a shared clock mux, so that item stands open as a fault of the tool with
the simulation in its place (see below).

Open items
----------

Run r30's sign-off of this database gave ``SIGNOFF OPEN oba (not signed off)``, with 29 checks passed and one open
(constrained), only on a row of the pending list. Every slack item of every mode and corner passed (63 of 63), and
the rebuilt check found the views in views/ to be this database's. Frozen, antenna and levels do not apply to this
block. The project's own checks left clock_tree open (runs/r30_signoff.rst). The open items stand in the pending
list with the figures below, and the SoC should plan with these figures.

============================== =========================================================================================
Item                           Figure (run r30) and state
============================== =========================================================================================
Clock insertion                clk_core 528.3 ps, clk_reg 447.2 ps and scan_clk in shift 553.6 ps of insertion at the
                               slow corner against 350 ps, and clk_core 368.9 ps and scan_clk 381.4 ps at the fast
                               corner. Skew is within 80 ps in every domain and in shift at both corners (see
                               `Clocks`_).
Starting utilization           53.05% (31,191 um2 of synthesized cells and macros over a 58,799 um2 core) against the
                               specification's 53%, which the check holds as 52.5 to 53.0%. The block was placed and
                               routed at it with no global-route overflow and no router violation.
Capture crossings              Sign-off's rule rejects the one logically exclusive group (tool item). It was tried again
                               on run r30's block and still fails there. The pulse simulation stands in.
Size                           104,896 standard cells on the routed block, about twice the planned 50,000
============================== =========================================================================================

Setup and hold pass in every mode and at every corner (worst setup +13.6 ps at the slow corner, worst hold +3.6 ps at
the fast corner), all estimates. The README also lists these known weaknesses, which the SoC should know of:

- With the DECIDE floor at its reset value of 0, a clean 4096-QAM minislot is graded order 0 about half the time, so
  software must set the floor.
- A minislot that no symbol of a restart frame reaches reports stale memory contents in its record, which carries
  the restart flag and is never graded.
- The reference model assumes that an analysis started during a stream stall keeps its bank until the stall ends,
  which the specification does not state.
- The scan shift simulation has no delays and does not simulate capture, so shift hold and capture rest on timing
  alone, and the four-state reset simulation runs on the synthesized netlist, since Icarus cannot read the RTL.
