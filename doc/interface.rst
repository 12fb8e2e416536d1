Cusimanse-OBA interface
=======================

Cusimanse-OBA takes the time-interleaved FFT output of up to seven upstream OFDMA channels on one valid-only bus, grades
every minislot for activity, captures one analysis window per frame, and reports occupancy maps and bursts on a 64-bit
AXI4-Stream. Software configures it through a request/acknowledge register port. This page gives everything that can be
seen at the ports and registers. The plan (Cusimanse-OBA plan) explains how the block does it.

All bit fields are little-endian: bit 0 is the least significant bit. "Signed" means two's complement.

Ports
-----

===================== ===== ====== ========= ================================================================
Port                  Dir   Width  Clock     Description
===================== ===== ====== ========= ================================================================
clk_core              in    1                Core clock, 1.125 GHz
clk_fe                in    1                Front-end clock, 819.2 MHz, asynchronous to clk_core
clk_reg               in    1                Register clock, 200 MHz, asynchronous to both
scan_clk              in    1                Scan clock, 100 MHz, used only in test mode
rst_core_n            in    1                Reset of the clk_core domain, active low, asynchronous assertion
rst_fe_n              in    1                Reset of the clk_fe domain, active low, asynchronous assertion
rst_reg_n             in    1                Reset of the clk_reg domain, active low, asynchronous assertion
fe_valid              in    1      clk_fe    A front-end word is present on fe_data
fe_data               in    48     clk_fe    Front-end word, see `Front-end bus`_
res_tdata             out   64     clk_core  Stream data
res_tvalid            out   1      clk_core  Stream valid
res_tlast             out   1      clk_core  Last word of a record
res_tready            in    1      clk_core  Stream ready
reg_req               in    1      clk_reg   Register request
reg_we                in    1      clk_reg   1 for a write, 0 for a read
reg_addr              in    16     clk_reg   Register word address
reg_wdata             in    32     clk_reg   Write data
reg_ack               out   1      clk_reg   Acknowledge, one cycle
reg_rdata             out   32     clk_reg   Read data, valid with reg_ack
test_mode             in    1                1 in every test mode, static in functional operation
scan_en               in    1      scan_clk  1 in scan shift
test_capture_sel      in    2                Domain pulsed in capture: 0 none, 1 clk_core, 2 clk_fe, 3 clk_reg
scan_in               in    C      scan_clk  Scan chain inputs, C = SCAN_CHAINS
scan_out              out   C      scan_clk  Scan chain outputs
===================== ===== ====== ========= ================================================================

Front-end bus
-------------

A word is taken in each clk_fe cycle in which fe_valid is 1. There is no back-pressure.

========= ======== ==================================================================
Bits      Field    Meaning
========= ======== ==================================================================
13:0      i        In-phase sample, signed
27:14     q        Quadrature sample, signed
39:28     index    Subcarrier index, 0 to 4095
42:40     channel  Channel, 0 to 6; words with channel 7 are ignored
43        symbol   First subcarrier of a symbol
44        frame    First subcarrier of the first symbol of a frame (symbol is then 1 too)
47:45              Reserved, ignored
========= ======== ==================================================================

The front end delivers each symbol of a channel as one run of words in increasing subcarrier order, and channels
interleave only at symbol boundaries. A word with symbol set starts a new symbol of its channel; one with frame set also
starts a new frame. Words of a channel before its first frame mark after reset are ignored.

A symbol that is cut short (the next symbol mark of any channel arrives before the run reached the channel's last
minislot) simply ends there. Its open segment is closed, and minislots it did not reach get no energy from that symbol.
When it is one of the Kc symbols of a window frame and ends before the window's last subcarrier, that window capture is
incomplete (see `Configuration loads`_). A frame mark that arrives before the frame's K symbols have passed ends the
frame early. The frame's energy records are sent as usual with the short flag set. Its window capture is incomplete,
and its bank discarded, only when fewer than Kc symbols arrived or one of them was cut short as above. Symbols past the
K-th of a frame are ignored until the next frame mark.

Frame numbers count every frame mark of a channel, enabled or not, from 0 at reset, so the first frame after a reset
is frame 1. A frame mark also starts a symbol. A symbol mark of any channel 0 to 6 ends the open symbol. A word without
a mark whose channel differs from the open symbol's is ignored, as is every word of channel 7. A frame is short when
fewer than K symbols, counting the frame mark's, arrived before the next frame mark.

Channel geometry
~~~~~~~~~~~~~~~~

Each channel has a first active subcarrier F, a minislot width W of 8 or 16 subcarriers, a minislot count M (1 to 240)
and K symbols per frame (6 to 36). Subcarrier s belongs to minislot m = (s - F) / W and is its column j = (s - F) mod W
when F <= s < F + M x W. Other subcarriers are ignored.

A subcarrier carries a pilot when bit j of the channel's pilot mask is 1 and the symbol's number within the frame
(0 for the frame mark's symbol) satisfies symbol mod P = H, where P is the pilot period (1 to 7) and H the pilot phase.
Pilots are sent with a known value of 1 + 0j at the channel's pilot amplitude. Data subcarriers carry one of the twelve
constellations of `Constellations`_ at the same average power as the pilots.

Result stream
-------------

res_tdata, res_tvalid and res_tlast follow AXI4-Stream: a word moves in each clk_core cycle with res_tvalid and
res_tready both 1. Once res_tvalid is 1 it stays 1, with the word unchanged, until the word moves. The stream carries
whole records, each a header word followed by its payload words; res_tlast is 1 on the last word of a record. Records
never interleave. res_tready may stay low for any time. Analysis then stalls, and occupancy records that find no room
are dropped whole and counted.

Record types are in bits 63:60 of the header. The channel, frame number and generation fields have the same place in
every header.

Occupancy record (type 1, five words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One per channel and frame, sent when the frame's last minislot record has been graded, or earlier when a later frame of
the channel shows that the map cannot be completed.

===== ========= ========= =============================================================================
Word  Bits      Field     Meaning
===== ========= ========= =============================================================================
0     63:60     type      1
0     59:57     channel   Channel
0     56:49     frame     Frame number of the graded frame (ingest's count, modulo 256)
0     48:45     gen       Configuration generation the frame was captured with
0     44        noref     No reference: the map is all zeros and must not be used
0     43        partial   Not every minislot of the frame was graded
0     42        short     The frame ended early
0     41:34     minislots Minislot count M of the channel
0     31:0      threshold Energy threshold that the map was graded against (0 with noref)
1     63:0      map       Occupancy of minislots 0 to 63, bit n for minislot n
2     63:0      map       Minislots 64 to 127
3     63:0      map       Minislots 128 to 191
4     47:0      map       Minislots 192 to 239; bits 63:48 are 0
===== ========= ========= =============================================================================

Bits not named are 0 in every record.

Burst record (type 2, two words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One per burst found in an analysed window bank, in minislot order.

===== ========= ========= =============================================================================
Word  Bits      Field     Meaning
===== ========= ========= =============================================================================
0     63:60     type      2
0     59:57     channel   Channel
0     56:49     frame     Frame number
0     48:45     gen       Generation
0     44:37     first     First minislot of the burst (channel numbering)
0     36:29     last      Last minislot of the burst
0     28:25     order     Bits per symbol of the winning constellation, 1 to 12, or 0 when no order fits
0     24        match     A modem table entry matched
0     23:18     modem     Index of the nearest valid modem entry (0 when the table has none)
0     15:0      mer       MER in dB, unsigned, 8 fraction bits; 0x7FFF when the error is zero; 0 for order 0
1     15:0      power     Pilot power of the burst's first minislot, log2 with 8 fraction bits, signed
1     23:16     slope     Delay slope of the first minislot, signed
1     55:24     shape     Channel shape of the first minislot, four signed bytes, group 0 in bits 31:24
===== ========= ========= =============================================================================

Window record (type 3, one word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closes the analysis of a window bank, after its last burst record.

========= ========= =============================================================================
Bits      Field     Meaning
========= ========= =============================================================================
63:60     type      3
59:57     channel   Channel
56:49     frame     Frame number
48:45     gen       Generation
44:37     bursts    Burst records sent for this bank
36:30     analysed  Minislots analysed (occupied and with pilots)
29:22     start     Window start minislot
21:15     count     Minislots captured, w = min(count, 64, M - start)
========= ========= =============================================================================

Register port
-------------

All signals are synchronous to clk_reg. The requester raises reg_req with reg_we, reg_addr and reg_wdata and holds all
four unchanged until the block answers with reg_ack high for exactly one cycle. For a read, reg_rdata is valid in that
cycle and is 0 otherwise. The request ends with the acknowledge: reg_req high in the next cycle starts a new request.
Registers in clk_reg answer in 2 cycles: reg_ack comes in the second cycle after reg_req rises. Counters and the modem
table live in other clock domains and answer in about 10 clk_reg cycles. A write to WINDOW to PILOTS waits while a
configuration load (a COMMIT or a domain's reload) is in progress, and MODEM_LO writes never wait. A reset of clk_fe or
clk_core starts a reload of that domain within about 3 clk_reg cycles of its assertion (or of the register port leaving
reset, if that is later), and the reload stays in progress until the domain has left reset and taken its copy. A write
to WINDOW to PILOTS or a COMMIT made in that time therefore waits for the copy. For 2 clk_reg cycles after the register
port leaves reset no load or remote access starts.

Requests are served one at a time in the order they arrive, so a read after an acknowledged write to the same address
returns the written value. A COMMIT while a load is in progress waits until it ends; a domain's reload request that
arrives during a COMMIT is served by the COMMIT's own load, and one that arrives after the domain took its copy gets a
load of its own afterwards.

Addresses are word addresses. Reads of unused addresses return 0 and writes to them are ignored; both are acknowledged.
Writes to read-only registers are ignored. Bits that a register's description does not name read as 0, and writes to
them are ignored.

======================= ========= ====== ==========================================================================
Address                 Name      Access Description
======================= ========= ====== ==========================================================================
0x0000                  ID        RO     0x0BA7_0001
0x0001                  COMMIT    WO     Any write starts a configuration load (see `Configuration loads`_)
0x0002                  STATUS    RO     [3:0] generation, [4] load in progress, [5] clk_fe loaded, [6] clk_core loaded
0x0004                  WINDOW    RW     [2:0] channel, [15:8] start minislot, [22:16] count (1 to 64), [31] enable
0x0005                  DETECT    RW     [7:0] factor (4.4 unsigned, reset 0x40), [15:8] rank (reset 0x80),
                                         [20:16] histogram shift (reset 0)
0x0006                  DECIDE    RW     [9:0] margin (log2, 8 fraction bits, reset 512), [31:16] floor (signed,
                                         8 fraction bits, reset 0)
0x0007                  BURST     RW     [11:0] power step limit (8 fraction bits, reset 256), [23:16] slope step
                                         limit (reset 16)
0x0008                  MATCH     RW     [15:0] match limit (reset 64)
0x0010 + 4c             GEOMETRY  RW     Channel c: [11:0] first subcarrier F, [12] W is 16 (else 8), [23:16]
                                         minislot count M, [29:24] symbols per frame K, [31] enable
0x0011 + 4c             PILOTS    RW     Channel c: [15:0] pilot mask, [18:16] period P (0 reads as written and
                                         acts as 1), [22:20] phase H
0x0040                  SKIPPED   RO     clk_fe: window frames skipped, for want of a bank or during a window FIFO reset
0x0041                  CAPTURED  RO     clk_fe: window frames captured into a bank, including one that took the bank
                                         of an incomplete capture
0x0042                  DROPPED   RO     clk_core: occupancy records dropped for want of stream room
0x0043                  PARTIAL   RO     clk_core: window banks discarded because their capture was incomplete
0x0044                  ORPHANED  RO     clk_core: complete window banks discarded because the occupancy of their
                                         frame was partial, had no reference or can no longer come
0x0045                  ANALYSED  RO     clk_core: window records sent
0x0046                  BURSTS    RO     clk_core: burst records sent
0x0047                  LOST      RO     clk_fe: energy records lost because the energy FIFO was full
0x0100 + 2n             MODEM_LO  RW     Modem entry n (0 to 63), bits 31:0
0x0101 + 2n             MODEM_HI  RW     Modem entry n, bits 63:32; a write stores the whole entry and marks it valid
0x0180                  MODEM_CLR WO     Any write marks every modem entry invalid
======================= ========= ====== ==========================================================================

Counters are 32 bits, wrap, and are cleared only by their domain's reset. A counter moves one or two clock cycles after
the event it counts. ANALYSED and BURSTS count a record when its last word moves at the pins (res_tvalid, res_tready and
res_tlast all 1), so a record that res_tready holds at the pins is counted only once it leaves. A read of a counter
returns the value that the counter held when its domain saw the request. COMMIT and MODEM_CLR read 0. STATUS bit 4 is 1
while a load request is high, and bits 5 and 6 are 0 while that domain asks for a reload.

Modem entries hold a signature: [15:0] pilot power (as in the burst record), [23:16] slope, [55:24] shape (group 0 in
bits 31:24), [63:56] not used by attribution but stored. MODEM_LO is one holding register in clk_reg, reset by
rst_reg_n and kept after use; a write to MODEM_HI of any entry stores the holding register and the written word as the
whole entry. A read of MODEM_LO or MODEM_HI returns the stored entry, whether valid or not. Every entry is invalid
after power-up and after rst_core_n. Its data still reads back, unchanged by rst_core_n and unknown after power-up. A
modem write and an attribution search meet on the same memory: the write waits until the search of the current burst
ends, so a search sees the table either before or after the write, never part of it.

Configuration loads
~~~~~~~~~~~~~~~~~~~

Writes to the configuration registers (WINDOW to PILOTS) change only the register file. A write to COMMIT copies the
whole register file into the shadow copies of clk_fe and clk_core and increments the generation. COMMIT is acknowledged
once both domains have their copy. STATUS bit 4 is 1 from the COMMIT write until then.

clk_core uses its copy from the next window bank that starts and the next energy record it grades. Ingest uses a
channel's new settings from that channel's next frame mark. Records carry the generation of the frame they grade.

A channel restarts at a frame mark where the settings it takes there differ in any bit of its GEOMETRY or PILOTS
register from those it used, and a change to disabled counts too. A new generation alone does not restart it. If the
channel is enabled under the new settings, its first frame under them writes its sums and sends nothing, and its next
frame's records carry the restart flag, so that frame has no reference. The records of the frame before a restart are
never sent. A window bank that holds an earlier frame of the channel and is still being filled or waiting for its
occupancy is therefore discarded and counted in ORPHANED, at once if its capture is complete and otherwise when it
completes.

The window settings take effect at the next frame mark of the channel they name. A window frame starts there and
captures minislots start to start + w - 1 (w as in the window record) of the frame's first Kc symbols, where Kc is K or
fewer for a wide window (Cusimanse-OBA plan, section Window capture). A count of 0, a disabled window channel or a start
at or beyond M captures nothing and is not counted as skipped. Restart frames are captured. A window frame takes a free
bank if there is one, also when it starts while another channel's capture is still running. That ends the running
capture and discards its bank if it is incomplete (PARTIAL). With no bank free, such a frame is skipped and the running
capture goes on.

A capture otherwise ends at its channel's next frame mark. It is complete when it holds all w x W entries of each of
its Kc symbols, and the bank of an incomplete capture is discarded and counted in PARTIAL (and only there, even if the
bank could no longer have got its occupancy). If the frame mark that ends a capture starts a new window frame of the
same channel and no bank is free, the new frame takes the bank of an incomplete capture and is captured, and after a
complete capture it is skipped. A window frame that finds no free bank and no running capture is skipped too. Skipped
frames count in SKIPPED, which also counts window frames that start while the window FIFO is being reset.

Resets
------

Each domain's reset may be asserted alone at any time. No port accepts a transfer while the logic behind it is in reset:
fe_valid is ignored, res_tvalid is 0, and reg_ack is 0. The outputs (res_tvalid, res_tlast, reg_ack and reg_rdata) reset
at their domain's first clock edge after the reset is asserted. A stream word that res_tready takes at that edge, or an
acknowledge presented at it, still counts as moved.

=========== ======================================================================================================
Reset       Effect
=========== ======================================================================================================
rst_reg_n   The register port (requests, handshakes and acknowledge) resets at the first clk_reg edge of the reset,
            and the register file and the generation two clk_reg cycles later, to their reset values (generation 0).
            The port answers nothing until the register file has been reset, also after a shorter reset pulse, and
            leaves reset one clk_reg cycle after the domain's reset synchronizer releases. A request in progress is
            dropped without an acknowledge. The shadow copies in clk_fe and clk_core keep the configuration in use, so
            the block keeps running unchanged. A COMMIT that the reset interrupts leaves each domain with either the
            settings it had or the committed ones, whole.
rst_fe_n    Ingest, the energy memories' bookkeeping and the clk_fe side of both FIFOs reset. Both FIFOs are flushed
            (either side's reset resets each FIFO as a whole). The clk_fe shadow returns to reset values (every
            channel disabled) and clk_fe asks clk_reg for a reload, which loads the register file as it stands (the
            configuration in use unless the file was written after the last COMMIT). Each enabled channel then
            restarts at its first frame mark after the reload. A window bank that is still being filled is
            discarded (PARTIAL), and so is one that waits for its occupancy (ORPHANED), because the records of its
            frame can no longer arrive. Complete banks that already have their occupancy are analysed as usual.
rst_core_n  The detector, frame store, analysis and stream reset. Both FIFOs are flushed. Every bank becomes free, and
            ingest sees that at once. A record in flight on the stream ends without res_tlast, and the next record is
            whole. The clk_core shadow returns to reset values and asks for a reload. The detector has no reference
            for any channel until it has graded one complete frame of it. Every modem entry becomes invalid, and its
            data still reads back.
=========== ======================================================================================================

A counter read or modem access that starts while clk_fe or clk_core is in reset, or that a reset of that domain
interrupts, is answered either as usual or, after the domain has left reset, with 0 data and not performed. An
interrupted modem write may have been performed all the same. One that starts after the release is answered as usual.
A write to MODEM_HI or MODEM_CLR whose request a reset of clk_reg drops is never acknowledged, and is performed whole
or not at all.

Test protocol
-------------

test_mode is 1 during every test mode and 0 in functional operation. While test_mode is 0 the block works the same for
any static scan_en. In shift (scan_en = 1) every scan flop is clocked by scan_clk through the three clock controllers.
The tester changes scan_en only while scan_clk is low and stopped, at least 20 ns before the next shift edge. When
scan_en falls, each controller switches its domain to the functional clock with its gate closed. The controller that
test_capture_sel names then passes exactly two functional clock pulses (launch and capture) and closes its gate again;
the others pass none. test_capture_sel is held from the last shift edge until scan_en rises again. Shifting resumes
after scan_en rises. In test mode each reset synchronizer passes its reset port straight through, so the tester controls
the domain resets as data.

The functional clocks must run in test mode. The two capture pulses come at the fifth and sixth functional clock edges
after scan_en falls (at most the eighth with synchronizer metastability), so scan_en stays low for at least 50 ns.
test_capture_sel is sampled once during that time and must be stable from before scan_en falls until it rises. A
capture, once started, always completes both pulses. The controllers' own flops are reset by the reset ports only in
functional operation; in test mode each shift brings them back to their armed state.

Constellations
--------------

Each order k (bits per symbol) has a set of lattice points (u, v) on odd integers.

====== =========== ============================================================================ =================
k      Name        Points                                                                       Mean energy E(k)
====== =========== ============================================================================ =================
1      BPSK        u in {-1, 1}, v = 0                                                          1
2      QPSK        u, v in {-1, 1}                                                              2
3      8-QAM       u in {-3, -1, 1, 3}, v in {-1, 1}                                            6
4      16-QAM      square, L = 4 levels per axis                                                10
5      32-QAM      cross, S = 6, corner c = 1                                                   20
6      64-QAM      square, L = 8                                                                42
7      128-QAM     cross, S = 12, c = 2                                                         82
8      256-QAM     square, L = 16                                                               170
9      512-QAM     cross, S = 24, c = 4                                                         330
10     1024-QAM    square, L = 32                                                               682
11     2048-QAM    cross, S = 48, c = 8                                                         1322
12     4096-QAM    square, L = 64                                                               2730
====== =========== ============================================================================ =================

A square constellation has u and v in {-(L-1), ..., -1, 1, ..., L-1}. A cross constellation is the S x S square with the
points removed where both abs(u) and abs(v) are at least S - 2c + 1. Each constellation is scaled so that E(k) maps to the
pilot power, so a transmitted point (u, v) arrives as (u + jv) / sqrt(E(k)) times the pilot's value.
