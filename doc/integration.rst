Cusimanse-OBA integration notes
===============================

The block is delivered as one flat hard macro for the analysis SoC. These notes say what the SoC must provide around
it. Ports, registers and records are in Cusimanse-OBA interface.

Clocks
------

clk_core (1.125 GHz, DSP PLL), clk_fe (819.2 MHz, converter PLL) and clk_reg (200 MHz, control fabric) are
asynchronous to each other and each enters a clock controller on the west edge. scan_clk (100 MHz) comes from the
tester and is used only with test_mode high. The functional clocks must keep running in test mode, because the capture
pulses are taken from them.

The block's clock trees start at the controllers. Port timing is budgeted from the mean clock arrival at the port
registers, so the SoC times its own side of each interface to the budgets below, not to the clock pins.

Interfaces
----------

=================== ========= ======================================================================================
Interface           Clock     Budget inside the block
=================== ========= ======================================================================================
fe_valid, fe_data   clk_fe    Input delay up to 490 ps
res_tdata, tvalid,  clk_core  Output delay up to 400 ps; the outputs come straight from flops
tlast
res_tready          clk_core  Input delay up to 400 ps; it goes straight into a skid buffer
reg_*               clk_reg   Input delay up to 2.25 ns, output delay up to 2.5 ns
=================== ========= ======================================================================================

The front end has no back-pressure. The stream may be held off for any time: analysis stalls, and occupancy records
that find no room are dropped and counted.

Resets
------

rst_core_n, rst_fe_n and rst_reg_n are active low and may be asserted asynchronously and alone. Each is synchronized
inside the block, so the SoC need not release them synchronously. After the three are released, software writes the
configuration and COMMIT. A later reset of one domain alone needs no software action: the domain reloads the
configuration in use by itself. A reset of clk_reg alone clears the register file but leaves the block running with
the configuration in use, so software must write the configuration again before its next COMMIT.

Test
----

test_mode, scan_en and test_capture_sel are static in functional operation (test_mode low). The scan protocol is in
Cusimanse-OBA interface, section Test protocol: scan_en changes only while scan_clk is low and stopped, and the
functional clocks run throughout. Scan chains enter at scan_in and leave at scan_out on the east edge; each chain stays
in one clock domain.

Power
-----

VDD and VSS are fed from bumps on a 50 um pitch per rail onto the M9 straps. Signals use M1 to M7; M8 and M9 carry
power only.
