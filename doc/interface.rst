Gumi-WPC interface
==================

This document gives what is seen at the ports of ``gumi_wpc`` and in its registers, and the outcome wherever two requests can meet on one address or resource. The function behind it is given in the Gumi-WPC specification.

Ports
-----

South edge
~~~~~~~~~~

The south pins follow the front end's bus list, from west to east. The sample group lies west of the centre and the write group east of it, so ``clk_rd`` and ``clk_wr`` sit side by side at the middle of the edge. The place of every pin is given under Pin placement.

=================  =====  =====  ==========  =============================================================
port               width  dir    clock       description
=================  =====  =====  ==========  =============================================================
clk_rd             1      in                 read clock, 90 MHz, forwarded with the samples
rd_valid           1      in     clk_rd      the samples of this cycle are valid
rd_sample          24     in     clk_rd      four 6-bit two's complement samples, sample 0 (oldest) in bits 5:0
clk_wr             1      in                 write clock, 90 MHz
wr_gate            1      out    clk_wr      a field is being written
wr_nrz             4      out    clk_wr      NRZ bits, bit 0 first in time; free while ``wr_gate`` is low
wr_precomp         16     out    clk_wr      bit i's precompensation code in bits 4i+3:4i; free while ``wr_gate`` is low
wr_overshoot       12     out    clk_wr      bit i's overshoot code in bits 3i+2:3i; free while ``wr_gate`` is low
=================  =====  =====  ==========  =============================================================

Both fast buses are source-synchronous with their clocks. ``rd_`` inputs arrive 0.5 ns to 4.0 ns after the ``clk_rd`` edge at its pin, and ``wr_`` outputs must be valid from -0.3 ns to 4.0 ns after the ``clk_wr`` edge at its pin.

North edge
~~~~~~~~~~

=================  =====  =====  ==========  =============================================================
port               width  dir    clock       description
=================  =====  =====  ==========  =============================================================
clk_reg            1      in                 register clock, 20 MHz
scan_clk           1      in                 tester clock, 20 MHz
rst_reg_n          1      in     async       clk_reg domain reset, active low
rst_rd_n           1      in     async       clk_rd domain reset, active low
rst_wr_n           1      in     async       clk_wr domain reset, active low
reg_req            1      in     clk_reg     access request
reg_write          1      in     clk_reg     1 for a write
reg_addr           8      in     clk_reg     word address
reg_wdata          32     in     clk_reg     write data
reg_ack            1      out    clk_reg     access acknowledge
reg_rdata          32     out    clk_reg     read data, valid while ``reg_ack`` is high
stat_busy          1      out    clk_reg     a calibration or measurement is running
stat_done          1      out    clk_reg     STATUS.done and INT_ENABLE.done
stat_error         1      out    clk_reg     STATUS.error and INT_ENABLE.error
scan_en            1      in     static      scan enable
test_mode          1      in     static      test mode
test_occ_sel       1      in     static      capture controller: 0 for clk_rd, 1 for clk_wr
scan_in            8      in     scan_clk    scan chain inputs
scan_out           8      out    scan_clk    scan chain outputs, low unless ``scan_en`` is high
=================  =====  =====  ==========  =============================================================

The ``stat_`` pins follow STATUS one ``clk_reg`` cycle later. Register, status and scan ports have 25 ns budgets. In capture mode the clk_reg domain runs from ``scan_clk``.

Pin placement
~~~~~~~~~~~~~

Every signal pin is a met2 rectangle, 0.28 um wide and 1 um deep, that touches the south or north edge of the die. The pin list ``flow/pins.csv`` gives each pin its side, its order along the side counted from the west, its layer and its offset, which is the distance in um from the west edge of the die to the centre of the pin. The die is 2765.025 um wide, so its middle is at an offset of 1382.51 um. The floorplan places the pins from this list alone, and the floorplan check compares every placed pin with it (side, layer, order, and offset within 0.005 um). The list was written once by ``scripts/extract_pins.py`` from the floorplan of the pin script that it replaced, and changes to the pin placement are now made in the list.

Pins sit on met2 tracks, 9.2 um apart on the south edge and 4.6 um apart on the north edge. Each edge has its two clock pins on either side of the middle. The south order is the front end's bus list. On the north edge the test and register inputs lie west of the clocks, and the register outputs, status and scan outputs east of them.

The table below is printed by ``scripts/pin_table.py`` from the pin list. A bus written as a range, such as ``rd_sample[23:0]``, takes consecutive places from west to east in the order of the range, and its offsets are those of the first and the last bit.

==================  =====  ======  =====  ==================
name                side   order   layer  offset (um)
==================  =====  ======  =====  ==================
rd_sample[23:0]     south  1-24    met2   1147.93 to 1359.53
rd_valid            south  25      met2   1368.73
clk_rd              south  26      met2   1377.93
clk_wr              south  27      met2   1387.13
wr_gate             south  28      met2   1396.33
wr_nrz[0]           south  29      met2   1405.53
wr_precomp[3:0]     south  30-33   met2   1414.73 to 1442.33
wr_overshoot[2:0]   south  34-36   met2   1451.53 to 1469.93
wr_nrz[1]           south  37      met2   1479.13
wr_precomp[7:4]     south  38-41   met2   1488.33 to 1515.93
wr_overshoot[5:3]   south  42-44   met2   1525.13 to 1543.53
wr_nrz[2]           south  45      met2   1552.73
wr_precomp[11:8]    south  46-49   met2   1561.93 to 1589.53
wr_overshoot[8:6]   south  50-52   met2   1598.73 to 1617.13
wr_nrz[3]           south  53      met2   1626.33
wr_precomp[15:12]   south  54-57   met2   1635.53 to 1663.13
wr_overshoot[11:9]  south  58-60   met2   1672.33 to 1690.73
reg_wdata[31:0]     north  1-32    met2   1122.63 to 1265.23
reg_addr[7:0]       north  33-40   met2   1269.83 to 1302.03
reg_write           north  41      met2   1306.63
reg_req             north  42      met2   1311.23
rst_reg_n           north  43      met2   1315.83
rst_wr_n            north  44      met2   1320.43
rst_rd_n            north  45      met2   1325.03
scan_in[7:0]        north  46-53   met2   1329.63 to 1361.83
scan_en             north  54      met2   1366.43
test_occ_sel        north  55      met2   1371.03
test_mode           north  56      met2   1375.63
clk_reg             north  57      met2   1380.23
scan_clk            north  58      met2   1384.83
reg_ack             north  59      met2   1389.43
reg_rdata[0:31]     north  60-91   met2   1394.03 to 1536.63
stat_busy           north  92      met2   1541.23
stat_done           north  93      met2   1545.83
stat_error          north  94      met2   1550.43
scan_out[0:7]       north  95-102  met2   1555.03 to 1587.23
==================  =====  ======  =====  ==================

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack`` high. The block raises ``reg_ack`` once the access is complete, with ``reg_rdata`` valid for a read (zero for a write). The host then lowers ``reg_req``, and the block lowers ``reg_ack`` in the next cycle. A new request may start once ``reg_ack`` is low. A register in the clk_reg domain completes in two ``clk_reg`` cycles, since ``reg_ack`` rises on the ``clk_reg`` edge that first samples ``reg_req`` high; one in the clk_rd domain takes the bridge's round trip, about six ``clk_reg`` cycles. After ``rst_reg_n`` the port takes no access until STATUS has been rebuilt, so the first ``reg_ack`` comes on the sixth rising ``clk_reg`` edge after ``rst_reg_n`` rises at the earliest. A write to a clk_rd register, and a START, MEASURE or ABORT, takes effect in clk_rd within two ``clk_rd`` cycles of the bridge's acknowledge, so in functional mode it has taken effect before ``reg_ack`` rises.

An access is refused when it cannot be carried out. A refused access is acknowledged as usual, a write has no effect, a read returns zero, and STATUS.access_error is set.

Registers
---------

Addresses are word addresses. Unlisted addresses read as zero and ignore writes, without an error. Bits outside the listed fields read as 0 and ignore writes. A write to an RO register while idle has no effect and sets no error. A register reads back what was written; a value that runs as another (PASSES 0, PREAMBLE_WORDS below 4, DATA_WORDS below 2, PRBS_SEED 0) is replaced only in the run.

=======  ================  =======  ======  ==============================================================
address  name              domain   access  fields
=======  ================  =======  ======  ==============================================================
0x00     IDENT             clk_reg  RO      32'h5750_4301
0x01     STATUS            clk_reg  RO/W1C  see below
0x02     INT_ENABLE        clk_reg  RW      [0] done, [1] error; reset 2'b11
0x10     CONTROL           clk_rd   WO      [0] START, [1] MEASURE, [2] ABORT, [3] READ_ONLY; reads as 0
0x11     PASS_CONFIG       clk_rd   RW      [3:0] PASSES (0 runs as 1), [7:4] LOOP_GAIN; reset 0x41
0x12     PREAMBLE_WORDS    clk_rd   RW      [7:0], reset 16; values below 4 run as 4
0x13     DATA_WORDS        clk_rd   RW      [15:0], reset 256; values below 2 run as 2
0x14     PRBS_SEED         clk_rd   RW      [14:0], reset 15'h7FFF; zero runs as 15'h7FFF
0x15     SYNC_TIMEOUT      clk_rd   RW      [15:0] clk_rd cycles, 0 for no limit; reset 16'hFFFF
0x16     LOSS_THRESHOLD    clk_rd   RW      [5:0] mismatches per 16 words, 0 disables; reset 16
0x17     OVERSHOOT_TARGET  clk_rd   RW      [5:0] peak amplitude target in sample steps; reset 16
0x18     SEQ_STATUS        clk_rd   RO      [2:0] state, [5:4] iteration, [11:8] pass, [16] sync found in the last read pass, [23:20] error cause; reset 0
0x19     MISSED            clk_rd   RO      [31:0] missed transitions since the last START or MEASURE; reset 0
0x1A     DATA_CYCLES       clk_rd   RO      [31:0] clk_rd cycles, gaps included, from the one after stage 8 finds the mark to the one in which it takes the last collected word or loses the sync; 0 after a pass that found no mark; reset 0
0x1B     DATA_WORD_COUNT   clk_rd   RO      [31:0] the words that hold a measured bit: DATA_WORDS, or DATA_WORDS + 1 when data bit 0 falls in lane 3, or those before the loss when the sync is lost; 0 after a pass that found no mark; reset 0
0x1C     LOOP_LATENCY      clk_rd   RO      [3:0] measured phase loop latency in clk_rd cycles, 0 when no transition of the pass was matched; reset 0
0x1D     REFERENCE         clk_rd   RO      [7:0] phase reference, two's complement, 1/64 cell; reset 0
0x1E     BANK_ADDR         clk_rd   RW      [8:0] word, [9] 0 shift bank / 1 peak bank, [11:10] lane; for the peak bank bit 8 is ignored (a read returns word BANK_ADDR[7:0], without an error); reset 0
0x1F     BANK_DATA         clk_rd   RO      the bank word that BANK_ADDR selects
0x20+c   CODE[c]           clk_rd   RW      c = 0 to 31: [3:0] precompensation code, [6:4] overshoot code; no reset
0x40+c   TARGET[c]         clk_rd   RW      c = 0 to 31: [7:0] shift target, two's complement, 1/64 cell; reset 0
=======  ================  =======  ======  ==============================================================

STATUS:

===  ================  ======  =====================================================================
bit  name              access  meaning
===  ================  ======  =====================================================================
0    busy              RO      rises when a START or MEASURE is accepted, falls only when its end arrives
1    done              W1C     the last calibration ended normally; cleared when a START or MEASURE is accepted
2    error             W1C     the last calibration ended with an error; cleared when a START or MEASURE is accepted
3    access_error      W1C     an access was refused since this bit was last cleared
4    rd_in_reset       RO      the clk_rd in-reset flag as seen in clk_reg
5    wr_in_reset       RO      the clk_wr in-reset flag as seen in clk_reg
===  ================  ======  =====================================================================

SEQ_STATUS states: 0 idle, 1 load, 2 clear, 3 write pass, 4 read pass, 5 drain, 6 sum, 7 end. Error causes: 0 none, 1 sync timeout, 2 sync lost, 3 clk_wr reset, 4 abort.

After a calibration ends, SEQ_STATUS keeps the iteration, pass and error cause at which it ended until the next START or MEASURE is accepted or clk_rd is reset. A START that ends normally therefore reads iteration 3, a MEASURE iteration 0, and both read as pass the number of passes run less one. The state reads 7 (end) until clk_reg has taken the end, and 0 (idle) after it. In the load, clear and sum states the pass field is free.

The end of a calibration crosses as one handshake that carries done and error together, so busy never falls without one of them. A START or MEASURE clears done and error, so software that sees busy low after it always finds exactly one of them set.

Outcomes where requests meet
----------------------------

Host and sequencer
~~~~~~~~~~~~~~~~~~

========================================================  ===================================================================
case                                                      outcome
========================================================  ===================================================================
START or MEASURE while busy                               refused; the running calibration goes on
ABORT while busy                                          accepted; the calibration ends with error cause 4; a write pass in progress aborts within three clk_wr cycles of the ABORT taking effect, with wr_gate low
ABORT while idle                                          accepted, no effect
CONTROL written with more than one command                START and MEASURE together run a START. A write with ABORT is never refused: while busy it aborts, and while idle the START or MEASURE in it runs.
write to any clk_rd register while busy (ABORT aside)     refused: PASS_CONFIG to TARGET, BANK_ADDR included
read of BANK_DATA while busy                              refused (the sequencer owns the banks' read port)
read of any other register while busy                     accepted; CODE, REFERENCE and the counters show live values
CODE or TARGET write while idle                           takes effect before the acknowledge
sequencer and host on the code table                      cannot meet: host writes are refused while busy, and the sequencer writes only while busy
write pass and the code table                             cannot meet: the sequencer writes the table only between passes, with wr_gate low
two updates of one bank word, 1 to 4 cycles apart         both count; forwarding gives the exact sum at every distance
========================================================  ===================================================================

Resets
~~~~~~

==========================================================  ===================================================================
case                                                        outcome
==========================================================  ===================================================================
``rst_rd_n`` during a calibration                           the calibration ends: busy falls with error; the write pass, if any, aborts within three clk_wr cycles with wr_gate low; bank contents are undefined
access to a clk_rd register while STATUS.rd_in_reset        refused in two clk_reg cycles, as a clk_reg register; it never waits for clk_rd
access in flight when ``rst_rd_n`` falls                    refused, whether or not clk_rd had carried it out; a write that clk_rd carried out before its reset has no lasting effect because every register it reaches is reset, except CODE, which the next calibration loads again; a START or MEASURE so refused leaves busy and error low. A reset that falls within the two ``clk_reg`` cycles before ``reg_ack`` rises can reach clk_reg too late to refuse it: the access then completes as accepted, and a START or MEASURE so accepted ends as under ``rst_rd_n`` during a calibration
access on the first clk_reg cycle after ``rst_rd_n`` rises  refused: STATUS.rd_in_reset stays high for at least two clk_reg cycles after the release, until clk_reg has acknowledged the flag
``rst_wr_n`` during a write pass                            wr_gate falls at once; the calibration ends with error cause 3
``rst_wr_n`` while idle or in a read pass                   no effect on the calibration; STATUS.wr_in_reset shows it
``rst_reg_n``                                               ``reg_ack`` and the ``stat_`` pins low during the reset; a running calibration goes on; afterwards busy follows the running level, and done or error are set if the end arrives after the reset
access in flight when ``rst_reg_n`` falls                   lost on the host's side; clk_rd may still carry out a write that it had already taken, and its acknowledge is then discarded
==========================================================  ===================================================================

Each reset may arrive at any pass count; the four-phase handshakes carry levels, so an odd or even number of earlier passes makes no difference.

Write and read passes
---------------------

``wr_gate`` is high for the whole field of a write pass, and the writer starts the field within six clk_wr cycles of the request. The read pass is armed within eight clk_rd cycles of the writer's acknowledge, which the writer gives when ``wr_gate`` falls. The front end may deliver the read-back samples at any time after that, and may stop after the word that holds the middle sample of the last data bit. Samples delivered while no read pass is armed are ignored.
