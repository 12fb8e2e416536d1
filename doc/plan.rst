Cusimanse-OBA plan
==================

Cusimanse-OBA finds and grades upstream OFDMA bursts on up to seven 96 MHz DOCSIS 4.0 channels without MAP messages.
It is one flat ASAP7 block of about 50,000 placed cells and 18 SRAM macros, closed at 1.125 GHz. Ingest sums pilot
energy per minislot, the activity detector compares each minislot with the previous frame's median, and one analysis
window per frame is stored, equalized and graded against twelve constellations. Results leave on a 64-bit AXI4-Stream.
What is seen at the ports, registers and records is specified in Cusimanse-OBA interface; this page says how the block
produces it, with every number that the reference model and the RTL must agree on.

Data flow
---------

Front-end words arrive in clk_fe. Ingest decodes them, marks pilots, squares pilot samples and sums them per minislot
and frame in four energy memories. When a minislot is first touched in a new frame, the finished sum leaves as an energy
record through the energy FIFO. Ingest also copies the samples of the analysis window into the window FIFO, one frame at
a time, when it holds a free bank.

In clk_core the activity detector builds a 32-bin histogram of each channel's minislot energies, takes the median of
the finished frame as the next frame's reference, and grades every record against it. Each graded frame becomes an
occupancy record on the stream and an occupancy event for the frame store. The frame store writes window frames into
one of two banks. A bank whose frame is complete and whose occupancy has arrived is analysed minislot by minislot: the
channel estimator derives four equalizer coefficients per minislot from its pilots, the hypothesis engine slices every
subcarrier-symbol at the twelve orders and picks the lowest order consistent with the pilot SNR, and MER and
attribution re-slice each minislot at the winning order, close bursts, and match each burst against the modem table.

Clocks and modes
----------------

============ ========== ================ ======================================================================
Clock        Period     Uncertainty      Registers
============ ========== ================ ======================================================================
clk_core     888.889 ps 25 ps / 8 ps     FIFO read stages, detector, frame store, estimator, engine, MER, stream
clk_fe       1220.7 ps  30 ps / 8 ps     Ingest, FIFO memories and write stages
clk_reg      5 ns       100 ps / 8 ps    Register port and register file
scan_clk     10 ns      300 ps / 8 ps    Every scan flop in shift
============ ========== ================ ======================================================================

Each functional clock enters through a clock controller at the west edge (u_clock_core, u_clock_fe, u_clock_reg). A
controller is one mux level that selects scan_clk or the functional clock, followed by an integrated clock gate. The
functional leg synchronizes the fall of scan_en into its own clock, switches the mux while the gate is closed, and opens
the gate for exactly two cycles when test_capture_sel names its domain. The scan leg is enabled straight from scan_en
and the functional leg's off state, which is safe because the tester changes scan_en only while scan_clk is low and
stopped. Controller flops and the reset synchronizers are not scanned and are the only flops with asynchronous reset.

Modes are func (test_mode 0), shift (test_mode 1, scan_en 1, scan_clk only) and capture (test_mode 1, scan_en 0). In
capture only one domain pulses, so no path launched in one domain is captured in another. The capture constraints state
this once, as their only cross-domain exception. The scan enable of every scan flop and the test enable of every design
clock gate come from test_mode AND scan_en, one kit AND cell in its own wrapper (oba_scan_enable), which synthesis and
scan insertion find by name.

Each domain has a two-stage reset synchronizer (asynchronous assertion, synchronous release) whose output is the
synchronous reset of every other flop in the domain. In test mode it passes the reset port straight through.

Clock trees
~~~~~~~~~~~

Each tree starts at its controller's gate at the west edge. Per domain, insertion from the clock port to the latest
register, controller included, must stay within 350 ps at both corners, and skew within 80 ps. In shift the skew
counts over all scan flops. clk_core is the hard one. It has 17,121 registers, 10,918 of them behind 599 design clock
gates (45 gates drive more than 60 flops, the largest 298), and its farthest clock pins lie about 400 um (Manhattan)
from the controller's gate. The budget below is for the latest clk_core register at the slow corner. Run r13's
column is read from its routed block with extracted parasitics. The trunk trial's column is on placement estimates
with clock wires on M5, from the tree step run on run r13's placed block with flow/scripts/clock_trunk.tcl (eight
taps, gates over 60 flops cloned).

================================= =========== ============================== ==============================
Segment                           Budget      Run r13                        Trunk trial
================================= =========== ============================== ==============================
Port to the controller's gate     60 ps       55 ps                          86 ps (the gate drives 80 um)
Buffered wire from the controller 200 ps      58 ps over about 105 um (two   209 ps over 367 um to the
                                  (400 um)    buffers), then the builder's   farthest tap (seven stages)
                                              levels
Tree from the wire to a gate      none        about 160 to 255 ps (gates     about 100 to 165 ps (gates
                                              clocked at 275 to 370 ps)      clocked at 392 to 461 ps)
Design clock gate                 25 ps       19 to 25 ps                    19 to 29 ps
Leaf below the gate               35 ps       47 ps (mean, up to 30 flops),  48 ps (mean, up to 30 flops),
                                              91 ps (over 120 flops)         56 ps (30 to 60 flops)
Delay buffers that hold back      none        97 ps (four buffers)           88 ps (four buffers)
ungated registers
Latest register                   320 ps      459.6 ps (481.8 ps on          552.1 ps
                                              placement estimates)
Skew                              80 ps       96.4 ps (98.6 ps)              70.4 ps
================================= =========== ============================== ==============================

Buffered wire costs 0.45 to 0.6 ps/um on M5 (run r08, and 0.57 ps/um in the trial), most of it in the buffers' own
delay (25 to 37 ps a stage at the slow corner). The 400 um to the far corner therefore take about 200 ps before any
tree level. The controller, the design clock gate and one leaf level take the rest, which leaves no room for levels
between the wire and the gates. In both columns those levels set the insertion. The builder reaches the gates
through a tree of its own (macro clusters of 10 within 30 um), each gated branch adds the gate and its leaf on top,
and the builder then holds back the ungated registers by four delay buffers to meet the gated branches.

The trunk script, flow/scripts/clock_trunk.tcl, is written to run at the end of the tree step's pre hook, after the
SRAM clock pins are taken off:

1. Every design clock gate of the controller that drives more than OBA_GATE_CLONE_FLOPS flops is cloned. Its flops
   are split at the median of the wider side into groups of at most that many, and each group gets a clone at its
   centre, fed from the gate's own enable nets. At 60 flops, 45 gates gave 63 clones.
2. The loads of the controller's gate are split the same way into 2^OBA_TRUNK_LEVELS equal shares, and each share
   gets a tap buffer at its centroid. The trunk branches at the centroid of each pair of shares, so that every tap
   sees the same number of stages, with repeaters wherever a branch is longer than OBA_TRUNK_SPACING (80 um).
   Buffers that would fall on a macro move to its nearest edge.
3. Trunk buffers (BUFx24 SLVT) are marked as the builder's own, so that it takes their nets as built and carries on
   below them. It builds a tree on each tap net, follows the design clock gates below the taps, and balances all
   branches of the clock. Listing the tap nets with ``clock_tree_synthesis -clk_nets`` instead gave no tree to any
   net behind a clock gate, nor to the other controllers' outputs.
4. Every trunk net, from the controller's gate to the taps, gets a non-default rule of double spacing
   (create_ndr, assign_ndr). Runs r14 to r16 also doubled the width, meant to halve the trunk's resistance on M6
   or M7 (11.9 and 12.5 ohm/um against 19.3 on M5); but the router put the trunk on M4 and M5, where the wide wires'
   joins with vias left Rect Only markers that its later passes barely reduced (run r16), so the width is the
   layer's own from run r17 on. The placement estimates of the tree step and of the clock report put every clock
   wire on M5, so they show neither the gain nor its loss.

In the trial the trunk cut skew from 98.6 to 70.4 ps and the tree step's hold buffers from 5,444 to 4,030, but not
insertion, which rose from 481.8 to 552.1 ps on the same estimates. The taps are reached at 295 ps, and the trees
below them to the gates add 100 to 165 ps. A second trial with sixteen taps and gates cloned down to 30 flops (210
clones) brought skew to 46.2 ps and the hold buffers to 3,407, with insertion still at 537.0 ps. The flow sources the script with that
second setting (run r15): it meets the skew target and halves the hold buffers, and insertion stays open with its figure, since
the budget above does not close on the measured rates even with no tree level between the trunk and the gates. A trunk pays only where it reaches the design clock gates directly, with each
gate's flops within one leaf level, so that the builder has nothing left to pad. Its first buffer must also sit beside
the controller's gate, which in the trial drove 80 um of wire (49 ps, against 20 ps in run r13).

clk_reg's registers lie in two places: the register port and the shadow configuration at the west edge, and 96
registers of the modem table's write data (u_reg_port.remote_write_data and modem_low), which the placer puts beside
the modem table at the east edge, 320 um away. The builder roots clk_reg's register tree between the two, at x = 169
um, and its two first-level buffers at x = 113 um drive leaves as far west as x = 17 um directly, so that in run r24
the leaves' mean arrivals spread from 311 to 418 ps at the slow corner (skew 107.6 ps, and the one hold miss before
the ECO, between two of those leaves). The tree step's balancing (flow/scripts/clock_balance.tcl) therefore adds,
after the far sinks' buffers, a leaf balance for the domains that OBA_LEAF_BALANCE_CLOCKS names (clk_reg only).
Each leaf buffer whose registers' mean arrival lies more than 20 ps before the latest leaf's, at either corner, gets
delay cells at its input, chosen so that their delay at neither corner passes the latest leaf. The far sinks'
buffers take their feed only from nets that drive no registers, since a feed on a leaf net would be delayed with
that leaf. The constraints are read again after the balancing, because the port budgets count from the mean
arrival, which the balance moves by about 70 ps.

On run r24's placed block, on placement estimates at the slow and fast corners, the tree step gives clk_reg a skew of
28.8 and 25.9 ps (112.0 and 91.0 ps without the balance) and an insertion of 460.4 and 309.8 ps (449.2 and 312.9
ps). The latest leaf still sets the insertion, about 10 ps later than before because each leaf's own spread adds
to its mean. Shift skew over all scan flops falls from 120.3 to 87.6 ps at the slow corner, so it still misses 80
ps there. The scan legs' delay cells cannot match both corners, because the legs need 231.7 ps at the slow corner
and 170.4 ps at the fast one, a ratio of 1.36, while the delay cells scale by 1.66 to 1.98. clk_core's and clk_fe's
trees meet the skew target without a leaf balance, and delay at clk_core's leaves would shift its setup margins.

Padding trim: the builder pads shallow branches with delay buffers of its own (delaybuf_*) to the latency of the
deepest branch as its own delay model sees it, and where that model and the timer disagree a padded branch comes out
later than every register behind no padding. On run r29's routed block every clk_core register within 19 ps of the
latest sat behind such padding: the latest at 541.5 ps at the slow corner (372.3 ps at the fast one), the latest
behind no padding at 522.1 ps (360.1 ps). The tree step's balancing therefore trims padding in the domains that
OBA_PAD_TRIM_CLOCKS names (clk_core), while the latest register lies behind padding and after the latest unpadded
one: the padding cell nearest each such register comes out where its registers stay within the domain's window;
where the latest register has none, the cell nearest it whose removal leaves the domain's skew within
OBA_PAD_TRIM_SKEW (70 ps) or no wider; failing both, that register's leaf is split in two, and the split is undone if
it makes the latest register later (the new buffer loads the net above, which slows every other leaf on it). In run
r30 the trim took out four cells and kept one split (a second was undone), and clk_core's insertion on the routed
block fell from run r29's 541.5 to 528.3 ps at the slow corner and from 372.3 to 368.9 ps at the fast one, its skew
from 77.6 to 65.4 ps. The latest register at the fast corner stays behind padding above a subtree whose own registers
spread from near the domain's earliest to its latest, which no trim within the bound can move.

Scan legs after global routing: the tree step sets each scan leg's delay cells on placement estimates, to bring
each domain's mean arrival in shift to clk_core's. On run r29's routed block that left clk_fe's scan flops at 544.2 to
585.7 ps at the slow corner against clk_core's 481.0 to 558.7 ps (41 ps apart in the mean), while at the fast corner
the two means lay 1.2 ps apart: routed wires shorten clk_core's deep tree more than clk_fe's tree and its leg. After
global routing's repairs, flow/scripts/scan_legs.tcl sets each leg again on global routing's parasitics, from the
number and flavours of delay cells that make scan_clk's skew over all scan flops smallest at the worse corner: a
domain's registers need only lie within the others' span, which leaves each corner its own room. Global routing's
estimate still puts clk_core's deep tree about 20 ps later against the other domains than the extracted block does,
so the flavour ECO sets the legs once more on the extracted parasitics, by flavour swaps on their delay cells alone
(OBA_ECO_FLAVOUR_TUNE=legs), each swap the one that most narrows scan_clk's spread at the worse corner. In run r30 the
legs came to 72.9 ps (slow) and 74.4 ps (fast) of shift skew on global routing's estimate, 94.2 ps at the worse
corner on the ECO's extraction, and 73.5 and 61.2 ps on the closing database after nine swaps.

Enables of distant clock gates: the builder clones a gate to the centre of a distant group of its flops and leaves
the clone's enable and test enable on the original gate's nets. In run r24 one clone's test enable ran 214 um from
its driver, and its routed wire reached 0.332 ns of slew at the slow corner, beyond the 20% margin of global
routing's repair on estimated wires. After the tree is built, every design clock gate input more than 100 um from
its driver gets repeaters evenly spaced on the line between them, one per 100 um (15 repeaters on 13 inputs on run
r24's placed block).

Crossings
---------

Every crossing goes through a two-stage synchronizer (oba_sync) or a Gray-pointer FIFO. The constraints bound each
crossing with set_max_delay -ignore_clock_latency at the faster clock's period, with set_false_path -hold.

=========================== ============== ===============================================================
Crossing                    Direction      Scheme
=========================== ============== ===============================================================
Energy FIFO, window FIFO    fe to core     Gray pointers through an eight-entry register stage
FIFO joint reset            both           Reset request and release handshake, synchronized both ways
Bank ownership              both           Per bank: claim level (fe) and busy level (core), four-phase
Configuration load          reg to fe/core Load request level and acknowledge level, data held by clk_reg
Reload request              fe/core to reg Level, high from reset until the domain's first load
Remote access               reg to fe/core Request level with held address and data, acknowledge level with
                                           held read data (counters, modem table)
=========================== ============== ===============================================================

Bank ownership
~~~~~~~~~~~~~~

Ingest raises claim[b] when it starts writing a window frame for bank b, and only for a bank with claim[b] = 0 and
busy[b] = 0 as ingest sees it. The frame store sets busy[b] when it sees claim[b] (the bank is then reserved), fills
the bank when the frame's header arrives, and frees it after analysis or discard. Ingest lowers claim[b] once it sees
busy[b]. The frame store never lowers busy[b] while it still sees claim[b], so neither side can miss the other's edge.
Both levels start at 0 after any reset, so ownership after a reset of either domain equals the banks actually held:
after rst_core_n every bank is free, and after rst_fe_n ingest sees the banks that clk_core still holds. A reset of
either domain also resets both FIFOs, which discards the bank being filled and any bank waiting for its occupancy, and
clears ingest's claims.

Configuration
~~~~~~~~~~~~~

Software writes the register file in clk_reg, then COMMIT. clk_reg raises a load request level to each domain with the
register file held unchanged. Each domain copies it into its shadow when the synchronized request rises and answers
with an acknowledge level; clk_reg drops the request when it sees the acknowledge, and each domain drops its
acknowledge when it sees the request fall. Both levels idle low, so a clk_reg reset cannot create a load. A domain
raises its reload request when its reset is asserted and holds it until its first load. clk_reg answers it with a load
of the register file as it stands, without changing the generation. A load whose content equals the settings in use
changes nothing.

rst_reg_n can drop a load request one clk_reg cycle after it rose, while a domain may still be copying the register
file (up to about 1.5 clk_reg cycles after the rise). The reset therefore reaches the port (request, handshakes,
acknowledge and load requests) at once, but the register file and the generation two clk_reg cycles later, through a
two-flop reset stage in clk_reg, so the file stays unchanged for at least three cycles after the rise. The port is held
in reset until the file has been reset, also after a shorter pulse.

Ingest
------

Decoding
~~~~~~~~

Each word's channel, subcarrier index and marks are decoded as in Cusimanse-OBA interface, section Front-end bus. Per
channel, ingest keeps the symbol number within the frame (0 at the frame mark), the frame number n (incremented at each
frame mark, modulo 256), the settings in use and a touch pointer (below). A channel's settings change only at its frame
mark, and channels interleave only at symbol marks, so ingest needs one active channel context at a time.

Pilot energy
~~~~~~~~~~~~

For a pilot sample (i, q), e = (i x i + q x q) >> 6, at most 2^21. Consecutive pilots of one minislot within a symbol
form a segment, summed by a 26-bit accumulator that adds e for a pilot and holds for any other subcarrier (the pilot
bypass). The accumulator is one clk_fe stage and cannot be pipelined, because each sum feeds the next cycle's add. The
segment closes when the minislot, symbol or channel changes, and at most 16 pilots give at most 2^25.

Slot s = c x 240 + m (0 to 1679) holds minislot m of channel c as a 32-bit sum. Memory word s >> 1 holds slots s and
s + 1 (even slot in bits 31:0), in macro (s >> 1) >> 8 at row (s >> 1) & 255. A sum reaches at most 36 x 2^25 < 2^31.

A closed segment of minislot m updates its slot by read-modify-write. The channel's touch pointer (reset to 0 at each
frame mark) decides which kind:

- m at or above the pointer is the minislot's first touch in this frame. The old slot value is the finished sum of
  frame n - 1, which leaves as an energy record, and the slot is written with the segment's sum alone. The pointer
  becomes m + 1.
- m below the pointer adds the segment's sum to the slot. A segment with no pilots changes nothing and is skipped.

A first touch happens even for a segment without pilots. Because subcarriers run upward in each symbol, the pointer
makes the first symbol of a frame sweep every minislot it reaches, and a minislot that a cut-short first symbol missed
is swept by the first later symbol that reaches it. A minislot that no symbol of a whole frame reaches sends no record
for that frame, and its next record covers both frames; the detector then sees a gap and marks the frame partial.

Read-modify-write on one word is pipelined with forwarding, since neighbouring minislots share a word. A queue of four
closed segments absorbs runs of very short segments. It takes up to two items a cycle (a closed segment, then a
marker); an item that finds it full is dropped and counted in LOST. Words outside the channel's minislots neither open
nor close a segment. A minislot that no symbol of a restart frame reaches is not written in that frame, so its next
record carries stale memory contents (flagged restart, so never graded, but binned into that frame's histogram).
Records dropped while the energy FIFO is being reset are not counted.

Restarts
~~~~~~~~

A channel restarts at a frame mark where the settings it takes differ from those it used (Cusimanse-OBA interface,
section Configuration loads), which includes a change to disabled and, since rst_fe_n clears the settings in use, the
first frame mark of an enabled channel after the reload. At the mark of restart frame S ingest sends one marker record
(channel, frame S, new generation) so that clk_core knows that frame S - 1 will never be graded. Under enabled settings
frame S writes its sums without reading and sends nothing, and its records, sent during frame S + 1, carry the restart
flag.

Energy record (energy FIFO word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ========= =======================================================================
Bits      Field     Meaning
========= ========= =======================================================================
31:0      energy    Finished sum of the minislot (0 in a marker)
39:32     minislot  Minislot m
42:40     channel   Channel
50:43     frame     Frame number of the finished frame (n - 1), or S in a marker
54:51     gen       Generation the frame was captured with
55        restart   First frame after a restart
56        marker    Restart marker, no energy
57        last      m = M - 1
58        short     The frame ended before K symbols
63:59               0
========= ========= =======================================================================

Window capture
~~~~~~~~~~~~~~

At a frame mark of the window channel, with the window enabled, ingest takes the window settings (start minislot a,
count) and clamps them to the channel: w = min(count, 64, M - a), and no capture when a >= M or the count is 0. The
frame then gives Kc = min(K, 4096 / (w x W)) symbols (integer division) and Ne = w x W x Kc entries. If a bank is free,
ingest claims the lowest free bank, writes a header word, and writes the entries of minislots a to a + w - 1 of symbols
0 to Kc - 1 in arrival order, two entries per word. Ingest counts each header in CAPTURED. The first entry written
carries the first-entry bit, and entries are packed in arrival order, with no padding after a cut-short symbol. The
w x W entries of a symbol are a multiple of 8, so a word never spans two symbols, and a bank word of four entries never
does either.

A capture ends at its channel's next frame mark, and an unpaired last entry is dropped. Ingest counts the entries it
writes against Ne, so it knows whether the ending capture is complete. If the frame mark starts no new capture, ingest
writes an end word after the last entries. If it starts a new window frame of the same channel and no bank is free, the
new frame takes the bank of the ending capture when that capture is incomplete, and its header names that bank. The
ending capture is the channel's newest frame ahead in ingest's pipeline, even one whose header is still on its way, so
a frame of one or two words followed at once by the next frame mark is handled like any other. Ingest decides this at
the header stage, once the ending capture's last entries are counted. Any other frame that finds no free bank is
skipped whole and counted in SKIPPED.

A window frame that starts while another channel's capture is still running takes a free bank if there is one. Its
header ends that capture, and the frame store discards that capture's bank if it is incomplete (PARTIAL). With no bank
free, the frame is skipped and the running capture goes on.

============= ============================================================================================
Entry bits    Meaning
============= ============================================================================================
13:0          i
27:14         q
28            First entry of the frame
29            Pilot, by the frame's pilot settings
31:30         0
============= ============================================================================================

The first entry of a word is in bits 31:0, so a data word has bits 63 and 31 clear. An end word has bit 63 set and
every other bit 0. The header word has bits 63 and 31 set:

========= ======================================================
Bits      Header field
========= ======================================================
2:0       channel
10:3      start minislot a
17:11     count w
18        W is 16
24:19     Kc
39:32     frame number n
43:40     generation
44        bank
63, 31    1
========= ======================================================

FIFOs
-----

Each two-clock FIFO keeps its 128 x 64 macro on the clk_fe side as a circular buffer with a bypass when empty, and
crosses into clk_core through an eight-entry register stage with Gray pointers. The macro serves one access a cycle,
writes first; reads move words into the register stage in the other cycles. Each FIFO has one reset, asserted by
either domain's reset, synchronized into both clocks and released only after both sides have seen the release.
Meanwhile the write side drops words and the read side gives a flush pulse to its consumer.

The window FIFO cannot overflow, because ingest writes only into a claimed bank and the frame store always accepts
words for it. The energy FIFO carries at most one record per 8 clk_fe cycles (11 clk_core cycles), and the detector takes
one record every 5 cycles, plus one for a last record and about 36 when a map opens with a usable reference. An energy record that
finds the FIFO full is dropped and counted in LOST.

Activity detector
-----------------

Each record's energy E is binned on a half-octave scale: v = E >> shift; bin 0 for v <= 1, otherwise with p the index
of the most significant bit of v and h the bit below it, bin = min(2p + h, 31). Each channel has a histogram of 32
8-bit counts.

Per channel the detector keeps the open frame's number, generation and flags, the next expected minislot, the
occupancy map of 240 bits, the threshold, and whether the previous frame is a usable reference. A record of channel c:

1. If a map is open for another frame, it is sent as partial.
2. If no map is open, one opens for the record's frame. When the previous frame is a usable reference, has the same
   generation and the record has no restart flag, the reference R is read from the histogram and the threshold is
   T = min((R x factor) >> 4, 2^32 - 1); otherwise the map has no reference and T = 0. The histogram is then cleared.
3. A minislot other than the expected one marks the map partial. The expected minislot becomes m + 1.
4. E is binned, and minislot m is occupied when the map has a reference and E > T.
5. A record with the last flag sends the map. The frame is a usable reference when the map was not partial.

A marker record sends any open map as partial, clears the histogram, drops the reference and is passed to the frame
store as a restart event.

The reference is read by rank: with N the number of records binned, target = (N x rank) >> 8, and R is the lower edge
of the first bin whose running count exceeds target, scanning from bin 0. The lower edge of bin b is 0 for b = 0, and
otherwise ((1 << p) | (h << (p - 1))) << shift with p = b >> 1 and h = b & 1. The rank defaults to 0x80, the median, as
in Hardware Implementation of an Object Contour Detector Using Morphological Operators (section 3.2), and reading it from
a histogram follows FPGA Modular Based Implementation of a Grayscale Morphological Camera (section 2.2.1). Once more than
half the minislots carry bursts, the median is a burst energy and median-based grading misses bursts; a lower rank
restores detection at such loads.

Factor, rank and shift are taken when a map opens (the shift again when a record is binned), and M when the map is sent.
Bins 0 and 1 give R = 0. A FIFO flush marks every open map partial. Records of channel 7 are dropped, and a minislot of
240 or above sets no map bit.

A sent map becomes an occupancy record in a five-word staging buffer for the stream and, at the same time, an
occupancy event for the frame store. The staging buffer takes a record when it is empty or its last word leaves in that cycle; otherwise the
record is dropped whole and counted in DROPPED. The event is never dropped. The stream alternates between the
detector's records and analysis records, record by record, and takes the other source when one has nothing.

Frame store
-----------

Two banks of four 256 x 128 macros each hold one window frame. Bank word x (0 to 1023) is in macro x >> 8 at row
x & 255 and holds entries 4x to 4x + 3, entry 4x in bits 31:0. Two window FIFO words make one bank word.

A bank is free, reserved, filling, waiting for occupancy, ready or in analysis. A header for bank b starts filling it
with the header's geometry if the bank is reserved (or free, below). A header that names the filling bank carries a
frame that took the bank of an incomplete capture, so the bank's content is discarded (PARTIAL) and the bank fills
again. A header for a bank in any other state is dropped with its frame. The frame has Ne = w x W x Kc entries; its
first entry must carry the first-entry bit. When Ne entries are written the bank waits for occupancy. Any other header,
an end word, a first entry without the first-entry bit, or a FIFO flush discards the filling bank (PARTIAL). A FIFO
flush also discards a bank that waits for occupancy (ORPHANED), because the records of its frame cannot arrive once
ingest has been reset. Data words and end words with no filling bank are dropped.

A header also starts a free bank that is not busy, because the header can overtake its claim through the FIFO's
bypass. A reserved bank whose header never arrived is freed at a FIFO flush without being counted. No bank is reserved
while the FIFO is being reset.

Occupancy events are matched on channel and frame against every filling or waiting bank (one that has its header);
the generation is not compared. An event for the
bank's frame with a reference and without the partial flag gives the bank its map: bits a to a + w - 1 of the channel's
map become the window's occupancy. An event for the bank's frame with no reference or partial, an event for a later
frame, and a restart event for another frame doom the bank; it is discarded (ORPHANED) as soon as it stops filling. A
later frame is one whose 8-bit difference from the bank's frame is 1 to 127; events for earlier frames are ignored. A
doomed bank that is discarded as partial counts in PARTIAL only, and a doom wins over a map received earlier. A bank
with its map becomes ready when it is full. Ready banks are analysed oldest first (by header arrival), a ready bank
stays presented until its analysis ends, and a bank is freed once its last read is done. The next bank starts after the
window record of the previous one.

Bank analysis
-------------

Analysis walks the window's minislots r = 0 to w - 1 and processes only the occupied ones. Three stages overlap and
share the bank's read port: the estimator works on the next occupied minislot, the hypothesis engine on the current
one, and MER and attribution on the previous one. Minislot r's entries are at index s x N + r x W + j for symbol s and
column j, with N = w x W, so each symbol's part is W / 4 whole bank words.

Channel estimator
~~~~~~~~~~~~~~~~~

The minislot's columns form four groups of W / 4. For each group g the estimator sums the pilots' i and q (SI, SQ,
signed 22 bits) and counts them (n, up to 144). A group with n = 0, or with SI = SQ = 0, is empty and takes the sums
and count of the nearest non-empty group, the lower one on a tie. A minislot whose groups are all empty has no pilots
and is not analysed.

For each group:

1. Normalize: with m = max(abs(SI), abs(SQ)) and e = msb(m) - 10, a = SI >> e and b = SQ >> e (arithmetic shift; a left
   shift by -e when e < 0), so a and b are 12-bit signed with max(abs(a), abs(b)) in [1024, 2048].
2. D = a x a + b x b, 24 bits unsigned.
3. q = floor((n << 34) / D), below 2^22.
4. cI = a x q and cQ = -b x q; t is the smallest shift for which both cI >> t and cQ >> t fit in 16-bit signed, and the
   coefficient is (cI >> t, cQ >> t) with output shift sh = max(24 + e - t, 0).

The coefficient word for group g has cI in bits 15:0, cQ in bits 31:16 and sh in bits 37:32. The estimator writes four
words per minislot into the coefficient memory, at address 4r + g.

The estimator reads group by group: for W = 16 all symbols of group 0, then group 1 and so on; for W = 8 groups 0 and 1
together, then 2 and 3. A minislot without pilots gets no coefficient writes, and its signature is 0.

The estimator also gives the minislot's signature and counts. With log2q8 as below:

- Group power pow_g = log2q8(D) + 512 e - 2 log2q8(n), signed 16 bits, and the minislot's power
  p = (pow_0 + pow_1 + pow_2 + pow_3) >> 2 (arithmetic).
- Shape shape_g = clamp((pow_g - p) >> 4, -128, 127).
- Slope, from z = (a3 + j b3)(a0 - j b0) with zr = a3 a0 + b3 b0 and zi = b3 a0 - a3 b0: if zr <= 0 the slope is 127
  for zi >= 0 and -127 otherwise; else s = min(floor(abs(zi) x 128 / zr), 127) and the slope is s with the sign of zi.
- Pilot count np (before interpolation) and data count nd = Kc x W - np.

log2q8(x), for x > 0, is 256 p + LUT[f], where p is the index of the most significant bit of x and f is the four bits
below it (zero-filled when p < 4). LUT = 0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244.
Here LUT[f] = round(256 log2(1 + f / 16)).

Equalizer
~~~~~~~~~

An entry (i, q) of group g becomes pI = i cI - q cQ and pQ = i cQ + q cI, then yI = sat14(pI >> sh) and
yQ = sat14(pQ >> sh), where sat14 clamps to [-8192, 8191]. A pilot comes out near 1024 + 0j, so y is in units of 1/1024
of the pilot's amplitude. The hypothesis engine and MER each have an equalizer.

Hypothesis engine
~~~~~~~~~~~~~~~~~

Every entry of the minislot, pilot or data, takes one slicer for twelve cycles, one order per cycle, so the engine
handles SLICERS entries every twelve cycles. A pilot adds ((yI - 1024)^2 + yQ^2) >> 6 to the noise sum (32 bits,
saturating). A data entry adds its error at each order k to the error sum of k (21 bits, saturating).

The slicer for order k scales y to lattice units with five fraction bits, u = (yI x Sk) >> 16 and v = (yQ x Sk) >> 16,
where Sk = round(2048 sqrt(E(k))) (E(k) from Cusimanse-OBA interface, section Constellations):

==== ====== ==== ====== ==== ====== ==== ====== ==== ====== ==== ======
k    Sk     k    Sk     k    Sk     k    Sk     k    Sk     k    Sk
==== ====== ==== ====== ==== ====== ==== ====== ==== ====== ==== ======
1    2048   3    5017   5    9159   7    18545  9    37204  11   74464
2    2896   4    6476   6    13273  8    26703  10   53484  12   107007
==== ====== ==== ====== ==== ====== ==== ====== ==== ====== ==== ======

Each axis is decided on odd integers: d = 2 floor(u / 64) + 1, clamped to +-(L - 1) for that axis (BPSK's v axis
decides 0). For a cross constellation both axes are first clamped to +-(S - 1); when both abs(du) and abs(dv) are at least
S - 2c + 1, the axis with the smaller abs(u) or abs(v) (v on a tie) moves to +-(S - 2c - 1), keeping its sign. The errors
eu = u - 32 du and ev = v - 32 dv are saturated to [-128, 127], and the entry's error is (eu^2 + ev^2) >> 6.

At the end of the minislot the twelve error sums go into the error-sum memories as two 128-bit words at addresses 2r
and 2r + 1 (six 21-bit sums per word, order 1 in bits 20:0 of the first word), and the decision reads them back.

Decision
~~~~~~~~

With ES_k the error sums, NS the noise sum and np, nd from the estimator:

- Lerr_k = log2q8(ES_k) - log2q8(nd)
- Lnoise_k = log2q8(NS) - log2q8(np) + log2q8(16 E(k)) - 3584
- Order k is consistent when ES_k = 0, or Lerr_k <= floor, or NS > 0 and Lerr_k <= Lnoise_k + margin.

The winner is the lowest consistent order, or 0 when none is or nd = 0. At high SNR the per-pilot shift by 6 leaves
the noise sum near 0, so the floor decides: with the reset floor of 0 a clean 4096-QAM minislot at about 48 dB pilot
SNR is graded order 0 about half the time, and a floor of 384 (a mean error of 0.18 in lattice units squared) grades
it correctly while still rejecting the next coarser order (0.5). Software sets the floor for its channels. 16 E(k) times the pilot noise over 2^14 is the
noise per data symbol in the error sum's units, so the rule accepts an order whose slicing error is within the margin
(reset 2 octaves, 6 dB) of what the pilots' noise explains.

Bursts, MER and attribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A minislot is analysed when it is occupied and has pilots. Walking r upward, an open burst closes before minislot r
when r is not analysed, its order differs from the burst's, abs(p(r) - p(r - 1)) exceeds the power step limit, or
abs(slope(r) - slope(r - 1)) exceeds the slope step limit, comparing with the burst's previous minislot. An analysed
minislot with no open burst opens one. The burst closes at the end of the window too.

MER re-reads each analysed minislot at one entry per cycle, equalizes it again and slices every data entry at the
burst's order with the slicer above, adding the errors into EN. At the close, with nd the burst's data count and k its
order: MER is 0 for k = 0, 0x7FFF when EN = 0, and otherwise
mer = clamp(((log2q8(nd x 16 E(k)) - log2q8(EN)) x 771) >> 8, 0, 0x7FFE), which is 10 log10 of the ratio in dB with 8
fraction bits.

No sum can saturate in practice: error sums peak at 294,912 (21 bits), the noise sum stays below 2^31, EN (22 bits)
below 2^22, and the attribution distance below 5,400. A burst's nd is the sum of its minislots' nd. The margin, floor,
step limits and match limit are taken at the start of each bank. The stream flags a window or burst record whose last
word moves at the pins, and ANALYSED and BURSTS count from that flag. The error-sum words keep bits 127:126 at 0.

Attribution takes the signature of the burst's first minislot and scans the 64 modem entries once, starting when the
burst opens; the burst's record waits for the scan. A modem access that waits goes before the next scan, and a clear
changes only the valid bits. For each valid
entry, dist = (abs(p - P) >> 4) + abs(slope - Q) + sum over g of abs(shape_g - SH_g), saturating at 65535. The nearest entry wins
(lowest index on a tie) and matches when dist <= the match limit. A modem write waits until a scan ends.

Records leave in the order burst records, then the window record. Records from analysis wait for stream room;
occupancy records don't (see Activity detector).

Throughput and timing budgets
-----------------------------

The front end runs 717 M subcarriers/s into 819.2 MHz, 87.5% of cycles. A window frame fills at most one window FIFO
word every two clk_fe cycles, so the FIFO memory has at least half its cycles for reads.

At four slicers the engine takes 3 cycles per entry, 12,288 cycles (10.9 us) for a full 4,096-entry bank, well inside
the shortest frame (six symbols of 2,048 + 96 samples at 102.4 MHz, 125.6 us). The estimator for the first minislot
and MER for the last one add fill and drain, and the limit on bank cycles times slicers is 53,000, 8% over 12 cycles an
entry per slicer. The workload run of the testbench measures bank cycles from the occupancy record of the bank's frame
to the bank's window record, both at the pins.

At the slow corner a clk_core stage has about 680 ps for logic and wire, after 25 ps of uncertainty, 5% derate, an RVT
scan flop's clock-to-Q (up to 115 ps) and setup. On paper a stage then holds one 8 x 8 multiplier or one 24-bit add, and a 16-bit
multiply takes two or three stages. In this flow, though, ABC maps an adder as a ripple carry whenever its own view of
the path has room, and a carry-select written inside one stage is folded back into a ripple. So the RTL keeps every
carry chain to about 12 or 13 bits a stage and builds products from small partial products summed in carry-save form
across registers (run r02 has the paths that showed it). An SRAM output (218 ps, 240 ps with the 10% derate of a typical-only view)
goes straight into a flop. The bank read path is macro to flop, four-macro bank mux to flop, then a flop beside each
slicer group. In clk_fe the 26-bit accumulate with its bypass mux must fit one 1220 ps stage.

Stream outputs come from flops at their pins, and res_tready goes straight into a skid buffer, because a 400 ps budget
in an 889 ps period leaves no room for logic. The output budget leaves 889 - 400 - 25 = 464 ps from the clock port to
valid data, which must hold the insertion delay and the flop's clock-to-Q, so the stream flops take an early branch of
the clk_core tree (at most about 290 ps of insertion) and SLVT flops and buffers.

Floorplan
---------

The outline is 2:1, width to height, sized so that the synthesized cell area plus the macro area is 53% of the core.
With 16,894 um2 of macros and 14,261 um2 of synthesized cells (run r02) the core is 342.954 x 171.450 um inside a die
of 347.274 x 173.610 um. The floorplan check (scripts/check_floorplan.py) holds every placed database to the rules
below.

Stacked macros stand six M4 tracks (0.288 um) apart rather than abutted. Each macro's read-data pin 0 lies 0.048 um
above its bottom edge, and the macro below carries an M4 obstruction over its whole outline, which counts as wide metal
and needs 0.072 um of spacing. Abutted, these pins gave the router seven spacing markers that no routing could mend
(run r22). The rows' 2 um halo keeps cells out of the gaps.

================================== ===================================================================================
Region                             Content
================================== ===================================================================================
North edge                         The frame store, eight 256 x 128 macros in four pairs, backs abutted, each pair's
                                   pins facing a 20 um channel that holds their buffers; bank 0 west, bank 1 east.
                                   Macros are placed R0 and MY so that the read-data pins sit at the channels' south
                                   ends, next to the bank mux below the row.
East edge                          Modem table, coefficient memory and the two error-sum memories, stacked from the
                                   north-east corner 0.288 um apart, pins facing west.
South-west                         The six clk_fe-side macros (four energy, two FIFO) in two columns of three, stacked
                                   0.288 um apart, pins facing a shared 20 um channel.
West strip                         Clock controllers and reset synchronizers at their pins.
Below the frame store              Ingest beside the clk_fe macros, the FIFO read stages and detector towards the
                                   frame store, estimator and analysis in the centre and south-east, and the stream's
                                   output flops at their pins.
================================== ===================================================================================

Macros sit flush with a core edge or at least 14 um from it, so that tap rows fit. Soft blockages keep cells out of
the first 10 um of each channel's open end, where global routing would otherwise overflow.

Pins: fe_valid and fe_data[0] to [47] run west to east along the south edge in bit order, the stream east of them on
the same edge; clocks (clk_core at the middle of the west edge), resets, the register port and test controls on the
west; the scan chains on the east, below the macro column. Signals use M1 to M7. The grid has M1 and M2 rails, M5
straps over the macros (whose supply pins are M4 stripes), M6 and M7 straps, and an M8 and M9 mesh fed from bumps on
a 50 um pitch per rail. The M6 and M7 straps were added at run r13: without them (run r11) the M5 to M8 via stacks broke
the maximum M6 width and V7 enclosure rules, and static drop reached 7.97% on VDD and 13.93% on VSS against 3%.

Power grid
----------

The grid is sized for 3% static drop, 21 mV at the typical corner's 0.7 V, at the load that sign-off counts: 111.2 mW
in run r13, so 159 mA a rail, of which the 18 SRAMs draw 113 mA through their M4 stripes. The SoC's bumps stand 50 um
apart per rail, VSS offset from VDD by 25 um in both directions and the array centred on the die, which gives 21 VDD
and 24 VSS bumps on this outline, about 7 mA each.

M8 and M9 carry no signals, and at 0.401 ohm a square their width sets the drop. Run r13 had 1.6 um straps on a
25 um pitch per rail, and each bump fed the M9 strap nearest to it, up to 19 um along M9 from the first crossing with
an M8 strap of its rail. A 1.6 um M9 strap is 0.25 ohm/um, so 9 mA over 19 um costs over 40 mV. That run read 5.33% on
VDD and 9.32% on VSS, and the voltage and current files of its IR check show the difference between the rails in M9
alone: the VSS bumps stood 19 um below their next crossing, the VDD bumps 6.5 um. The check's model joins each M9
strap to the crossing above a bump only, so every bump's current ran that length.

The mesh therefore puts every bump on a crossing of its own rail. Straps of the deck's widest M8 and M9 (2 um) run
every 10 um per rail, the rails 5 um apart, and 25 um is an odd number of half pitches, so both rails' bump grids land
on crossings. The pair of layers acts as a sheet of about 0.401 x 10 / 2 / 2 = 1.0 ohm a square, and spreading from a
1.6 um bump to 25 um costs about (1.0 / 2 pi) ln(25 / 0.8) = 0.55 ohm, 4 mV at 7.6 mA. The rest of the budget is
left to the rails, the via stacks to M5 and the M5 to M7 straps, where run r13's best-fed cell already read 8.5 mV.

A trial on run r13's routed block with this grid and the same load and bumps (scripts/grid_trial.tcl, run r14's
grid trial) gave 1.88% on VDD and 2.70% on VSS, worst at the east column's error-sum memory, about 40 um from the
nearest VSS bump column. A 7.14 um pitch (50 / 7) left rails in the south-west corner unconnected in pdngen, and is
not used.

Sizes and margins
-----------------

============================================ ======================================================================
Quantity                                     Derivation
============================================ ======================================================================
Window bank                                  64 minislots x 8 subcarriers x 8 symbols = 4,096 entries = 1,024
                                             words of 128 bits = four 256 x 128 macros
Energy slots                                 7 channels x 240 minislots = 1,680 slots of 32 bits, two a word, 840
                                             words of the four 256 x 64 macros' 1,024
Pilot energy                                 (2 x 8192^2) >> 6 = 2^21 a sample; 16 pilots a segment in 26 bits;
                                             36 symbols a frame in 31 bits
Error sums                                   (2 x 127^2) >> 6 = 504 a sample; 576 data entries a minislot give
                                             under 2^19 in 21 bits; two 128-bit words a minislot, 64 minislots in
                                             128 words of the two 128 x 64 macros
Engine time                                  12 / SLICERS cycles an entry: at SLICERS = 2, 24,576 cycles for 4,096
                                             entries, plus fill and drain (measured 24,905, 49,810 slicer-cycles
                                             against the 53,000 limit)
Shortest frame                               6 x (2,048 + 96) samples at 102.4 MHz = 125.6 us, five times a full
                                             bank's 22.1 us
Detector rate                                one record per 5 clk_core cycles against at most one per 11 arriving
clk_core stage                               888.9 - 25 (uncertainty) - 44 (5% derate) - 115 (clock-to-Q) - 30
                                             (setup) = about 675 ps of logic and wire
Stream output                                888.9 - 400 - 25 = 464 ps from the clock port, for insertion and
                                             clock-to-Q: an early branch of at most about 290 ps
Scan chains                                  about 21,600 scan flops in 52 chains of at most 450, none crossing a
                                             domain
============================================ ======================================================================
