Hand-off
========

Both images use one pinout, one clock and reset plan and one floorplan on
the LFE5U-85F-7 in the CABGA554 package. The constraint file
``constraints/snn.lpf`` holds every pin, I/O standard and clock frequency,
and ``pnr/floorplan.py`` holds the regions. This note gives the plan behind
them.

Pins and banks
--------------

The sensors sit on the left and right sides, the only sides with LVDS
inputs, and the 1.8 V HyperRAMs and the 3.3 V bridge sit on their own sides.
Each HyperRAM takes the lower bank on its sensor's side. HyperRAM A is in
bank 6 beside the lower-left PLL, whose reference pin is in the same bank,
and HyperRAM B is in bank 3, pin for pin the mirror of A. The capture runs on
the global hr_clk and hr_clk90, which reach both edges, so neither HyperRAM
needs an edge clock. A later DQS-clocked capture of HyperRAM B would need a
right-side edge clock, which the lower-left PLL cannot drive.

The pin check (``scripts/pin_check.py``) fails a port outside its planned
bank, a standard whose voltage differs from the bank's VCCIO below, a
HyperRAM whose pins span more than one DQS group, and RWDS off the group's
DQS pin. Bank 3 holds HyperRAM B only.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 52 18

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Standard
   * - 7
     - left, upper
     - 2.5 V
     - Sensor A: clock pair, four data pairs, head enable
     - LVDS, 100 ohm on chip, LVCMOS25
   * - 2
     - right, upper
     - 2.5 V
     - Sensor B: clock pair, four data pairs, head enable
     - LVDS, 100 ohm on chip, LVCMOS25
   * - 6
     - left, lower
     - 1.8 V
     - HyperRAM A in DQS group LDQ77, and the 25 MHz oscillator on the
       lower-left PLL input
     - LVCMOS18, fast slew on CK, DQ and RWDS
   * - 3
     - right, lower
     - 1.8 V
     - HyperRAM B in DQS group RDQ77
     - LVCMOS18, fast slew on CK, DQ and RWDS
   * - 0, 1
     - top
     - 3.3 V
     - Bridge data in bank 0, bridge clock, byte enables and control, LEDs
       and the PROGRAMN loop in bank 1
     - LVCMOS33, 8 mA (LEDs and PROGRAMN 4 mA)
   * - 8
     - bottom
     - 3.3 V
     - Configuration flash on the dedicated SPI pins
     - LVCMOS33

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Signal
     - Sites
     - Note
   * - sen_a_clk, sen_a_data[3:0]
     - N6, K4 K5 J6 F5
     - PCLKT7_0, DQS group 41
   * - sen_a_enable
     - H4
     -
   * - sen_b_clk, sen_b_data[3:0]
     - N21, K23 K22 J21 F22
     - PCLKT2_0, DQS group 41
   * - sen_b_enable
     - H23
     -
   * - osc_25m
     - W2
     - LLC_GPLL0T_IN
   * - hra_rwds, hra_dq[7:0]
     - V4, T4 R6 T5 R4 N4 P6 P5 P4
     - DQS group LDQ77, RWDS on the DQS pin
   * - hra_ck_p, hra_ck_n, hra_cs_n, hra_reset_n
     - U6, U4, W4, V6
     -
   * - hrb_rwds, hrb_dq[7:0]
     - V23, T23 R21 T22 R23 N23 P21 P22 P23
     - DQS group RDQ77, RWDS on the DQS pin
   * - hrb_ck_p, hrb_ck_n, hrb_cs_n, hrb_reset_n
     - U21, U23, W23, V21
     -
   * - usb_clk
     - D13
     - PCLKT1_0
   * - usb_data[31:16]
     - A13 A12 D11 E11 B11 C11 A11 A10 B10 C10 D10 E10 C9 D9 D8 E8
     - bank 0
   * - usb_data[15:0]
     - C8 B8 A9 A8 A6 A5 B6 C6 D6 E6 C5 D5 A4 B4 A3 A2
     - bank 0
   * - usb_be[3:0]
     - C13 D14 E14 E13
     - bank 1
   * - usb_txe_n, usb_rxf_n
     - C14, B13
     -
   * - usb_wr_n, usb_rd_n, usb_oe_n
     - B14, A14, A15
     -
   * - usb_siwu_n, usb_reset_n
     - D16, E16
     -
   * - led[3:0]
     - A17 A16 C16 B16
     -
   * - programn_n
     - B17
     - looped to PROGRAMN (assumed)
   * - flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n
     - AB2, AE2, AD2, AF2, AE1
     - dedicated SPI pins, clock through USRMCLK

The design has 93 port bits. The ten LVDS pairs take two pins each, so 103
of the package's 259 user I/O are used, plus the dedicated MCLK pin for the
flash clock. The specification's estimate was about 125. Nothing is added to
match the estimate. The 25 MHz oscillator, its 1.8 V level and the PROGRAMN
loop are board assumptions.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Clock
     - Source
     - MHz
     - Contents
   * - rx_a_clk
     - sen_a_clk through ECLKSYNCB (200 MHz edge clock) and CLKDIVF /2
     - 100
     - IDDRX2F gearing, alignment, checks, pooling of sensor A
   * - rx_b_clk
     - sen_b_clk, the same way
     - 100
     - The same for sensor B
   * - hr_clk
     - PLL CLKOP
     - 100
     - Module time, stamping, bypass queues, spill rings, link monitor,
       HyperRAM controllers and capture
   * - hr_clk90
     - PLL CLKOS, 90 degrees after hr_clk
     - 100
     - HyperRAM CK output cells and their reset synchronizers
   * - eng_clk
     - PLL CLKOS2
     - 75
     - Dispatcher, kernel stores, lanes, merger
   * - usb_pll_clk
     - Bridge PLL CLKOP from the usb_clk pin, through a DCCA
     - 100
     - Bridge with its I/O registers, register master, usb registers

The two link clocks come from the heads and drift against each other and
against the board oscillator. Every module port on a divided clock receives
that clock or its phase (rx_x_clk, hr_clk90), never a clock enable.

The PLL is the lower-left EHXPLLL, fed from the oscillator pin in bank 6.
Its outputs reach HyperRAM A in bank 6 and HyperRAM B in bank 3 over the
global clock network, because the read capture uses no edge clock.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Result
   * - CLKI_DIV, CLKFB_DIV, feedback
     - 1, 4, CLKOP
     - Phase detector at 25 MHz
   * - CLKOP_DIV
     - 6
     - VCO 25 x 4 x 6 = 600 MHz, CLKOP 100 MHz
   * - CLKOS_DIV, phase
     - 6, 1.5 VCO periods late
     - 100 MHz, 2.5 ns = 90 degrees after CLKOP
   * - CLKOS2_DIV
     - 8
     - 75 MHz

The bridge PLL is the upper-right EHXPLLL (X125/Y4). usb_clk on D13
(PCLKT1_0) reaches its CLKI on a dedicated path of 0.25 ns, which the
upper-left PLL would replace with about 3.8 ns of fabric routing. CLKOP goes
through a DCCA onto the global network, and CLKFB is taken from the DCCA's
output, so the PLL lines up the clock at the bridge's I/O registers with the
edge at CLKI. The budget in `Rates and buffers <rates.rst>`__ (USB FIFO
bridge) derives the margins this gives.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Result
   * - CLKI_DIV, CLKFB_DIV, feedback
     - 1, 1, CLKOP after the DCCA
     - Phase detector at 100 MHz
   * - CLKOP_DIV
     - 6
     - VCO 600 MHz, CLKOP 100 MHz in phase with CLKI

hr_clk and eng_clk come from one VCO, but every signal between them passes
through a synchronizer, so they are treated as unrelated. hr_clk and
hr_clk90 are related. Only the CK enable of each controller passes between
them, from the ck_en_p and ck_en_n flops on hr_clk into the CK output cells,
and it is timed as a related-clock path (see `Crossings`_).

Crossings
---------

Every crossing uses one of the common blocks. Multi-bit values cross only as
Gray codes or as data held stable behind a synchronized toggle. For each
crossing the routed delay from the source register to the first synchronizer
flop must stay below one period of the faster clock at the crossing (10 ns
for all of them), so that a Gray code changes by at most one bit per sample.

The CK enable of each controller is the one transfer without a synchronizer.
Each PHY registers ck_en again on hr_clk in two flops, ck_en_p and ck_en_n,
beside its CK pads, and the ODDRX1F cells of CK and CK# take them on hr_clk90
a quarter period later. The transfer ends at the ODDR's input register, so
it must arrive within a quarter period less the PLL's phase error,
2.5 - 0.2 = 2.3 ns (the phase error is the assumed figure of the HyperRAM
timing budget in `Rates and buffers <rates.rst>`__).
nextpnr-ecp5 leaves a path between two PLL outputs unconstrained, so
``pnr/path_check.py`` times these pairs itself as related clocks, hr_clk90
being hr_clk shifted by 90 degrees, with the phase error taken off the limit
(``--related hr_clk hr_clk90 90 --phase-error 0.2`` in ``pnr/pnr.sh``). It
reports the transfer of each PHY on its own (``--transfer u_hr_phy_a`` and
``u_hr_phy_b``) and fails a run in which either one is above the limit or
cannot be found. Each flop pair has its own region of 8 by 10 tiles beside
its CK pads (see `Floorplan`_).

The last column is the worst routed delay of each row against its bound, or
against the related-clock limit, over both images of the final
place-and-route round, with the run that gave it. That round is the release
run of commit 74926c6, over all eight of its runs. ``pnr/crossing_table.py``
fills the column from the ``pnr/path_check.py`` report of each run
(``paths.txt``). It is the release step crossing_table, which writes
``build/crossing_table.txt`` and fails on a missing report, an unparsed line
or a row without a path.
It takes the clock crossing and reset path tables for each row's
destinations, both pointer directions for the FIFOs, and the related
transfer rows of u_hr_phy_a and u_hr_phy_b for the CK enables. The reset
path table gives no bound, so its rows are set against the shorter period
as well (10 ns on both sides).

The mono image has no module time or spill mode crossing, because only the
stereo merger reads them in eng_clk and synthesis removes the unused
synchronizers.
The power-on reset shows no path because the PLL's lock output is not a
clocked register, and the check traces crossings from clocked launches only.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - From, to
     - Carries
     - Form
     - Worst routed delay against its bound, final round
   * - rx_a to hr
     - Pooled events
     - Asynchronous FIFO, 16 x 512, Gray pointers
     - 1.86 of 10.00 ns (mono seed 1)
   * - rx_b to hr
     - Pooled events
     - Asynchronous FIFO, 16 x 512, Gray pointers
     - 2.35 of 10.00 ns (stereo seed 4)
   * - rx_a to hr
     - Lock state and activity
     - Two-flop synchronizers
     - 1.97 of 10.00 ns (stereo seed 4)
   * - rx_b to hr
     - Lock state and activity
     - Two-flop synchronizers
     - 1.65 of 10.00 ns (stereo seed 2)
   * - rx_a to hr
     - Good and bad word pulses
     - Toggle synchronizers
     - 1.56 of 10.00 ns (stereo seed 3)
   * - rx_b to hr
     - Good and bad word pulses
     - Toggle synchronizers
     - 1.86 of 10.00 ns (mono seed 1)
   * - rx_b to hr
     - Receiver B's reset left, to the rx crossing's read side
     - Two-flop synchronizer
     - 5.74 of 10.00 ns (stereo seed 3)
   * - hr to eng
     - Channel words, per channel
     - Asynchronous FIFO, 16 x 1,024, Gray pointers, block RAM written from
       registers with the write pointer shown in the same cycle
     - 2.02 of 10.00 ns (stereo seed 1)
   * - hr to eng
     - Module time
     - Gray-coded 32-bit time, at most one step per 50 source cycles
     - 2.14 of 10.00 ns (stereo seed 2), stereo only
   * - hr to eng
     - Spill mode per channel, the merger's backlog bits
     - Two-flop synchronizers
     - 2.41 of 10.00 ns (stereo seed 3), stereo only
   * - eng to hr
     - Eng domain left reset, source start per channel
     - Two-flop synchronizer (reset) and toggle synchronizers (source start)
     - 4.95 of 10.00 ns (stereo seed 3)
   * - eng to usb
     - Output words
     - Asynchronous FIFO, 32 x 512, Gray pointers
     - 1.98 of 10.00 ns (stereo seed 3)
   * - hr to usb
     - Link status and sticky bits
     - Toggle handshake into the bridge priority path
     - 2.65 of 10.00 ns (stereo seed 2)
   * - usb to hr, eng, rx_a, rx_b
     - Register transactions
     - Toggle handshake, one in flight, data held stable, time-out
     - 2.86 of 10.00 ns (mono seed 3)
   * - usb to every domain
     - Soft reset pulses
     - Toggle synchronizers into the reset controller
     - 1.57 of 10.00 ns (mono seed 1)
   * - hr to rx_a, rx_b
     - Link monitor holds
     - Reset synchronizer, asynchronous assert
     - 2.49 of 10.00 ns (stereo seed 3)
   * - hr to hr_clk90, per controller
     - Controller reset copy to the CK output cells
     - Reset synchronizer on hr_clk90, asynchronous assert
     - 5.13 of 10.00 ns (mono seed 1)
   * - hr to hr_clk90, controller A
     - CK enable, ck_en_p and ck_en_n to the CK output cells, beside the CK
       pads in bank 6
     - Related clocks, limit 2.3 ns
     - 1.57 of 2.30 ns (stereo seed 3)
   * - hr to hr_clk90, controller B
     - CK enable, ck_en_p and ck_en_n to the CK output cells, beside the CK
       pads in bank 3
     - Related clocks, limit 2.3 ns
     - 1.79 of 2.30 ns (mono seed 4)
   * - PLL lock to every domain
     - Power-on reset
     - Reset synchronizer, asynchronous assert
     - no path in the report
   * - Each domain to its crossings
     - The other side's reset
     - Synchronized inside each FIFO and handshake
     - 8.06 of 10.00 ns (stereo seed 4)

The link input gearing (200 MHz edge clock to rx_x_clk) and the HyperRAM
I/O cells use dedicated clocking in the I/O logic and are timed by the tools,
not as fabric crossings. The HyperRAM read data enters hr_clk through the
trained capture described in `Rates and buffers <rates.rst>`__.

Resets
------

Each domain has one active-high reset (rx_a_rst, rx_b_rst, hr_rst, eng_rst,
usb_rst), asserted asynchronously and released on its own clock. Three causes
feed it:

- PLL loss of lock, for every domain, asserted at once even with the domain
  clock stopped,
- the bridge PLL's loss of lock, for the usb domain alone,
- the link monitor's hold, for rx_a and rx_b,
- a soft reset bit from R_SOFT_RESET, carried by toggle synchronizer.

A soft reset lasts at least 16 cycles of the domain's own clock. What a reset
of each domain does is given in `Operation <operation.rst>`__.

Each HyperRAM controller and its I/O cells take hr_rst through a local copy
of three plain registers (reset_pipe), because the controllers sit beside
their own banks (6 for A, 3 for B), far from the reset controller. Channel
B's whole path (sensor B's half of the link monitor and its rx_b
synchronizers, the read side of its rx crossing, the channel with its ring,
the write side of its eng crossing, and its controller's copy) takes hr_rst
through one register in its midway stage, as its other shared signals do,
so it enters and leaves reset one hr_clk cycle after channel A's. The copy
enters and leaves reset three hr_clk cycles after its channel (after
hr_rst: three at A, four at B). The ring is held for those cycles and asks
for nothing until its controller reports ready,
and a soft reset is longer than the copy's delay, so the controller is
always in reset before the ring leaves it. The ck_en_p and ck_en_n flops
take the copy directly on hr_clk. The CK output cells take it through their
own reset synchronizer on hr_clk90, which asserts at once and releases on
hr_clk90.

Floorplan
---------

The 85F has DSP rows at grid rows 10, 34 and 58 and EBR rows at 22, 46, 70
and 82, with 52 sites in each row. The lanes span 100 MULT18 and 100 EBR
sites in fixed blocks, and the broadcast that feeds them is placed the same
way in both images.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 30 26

   * - Unit
     - DSP row
     - EBR row
     - Region (columns, rows)
     - Lane sites
   * - Engine 0
     - 10
     - 22
     - 1 to 70, 4 to 44
     - rightmost 25 of 27 MULT18 and 27 EBR
   * - Engine 1
     - 10
     - 22
     - 55 to 125, 4 to 44
     - all 25 MULT18 and 25 EBR
   * - Engine 2
     - 58
     - 70
     - 1 to 70, 47 to 93
     - rightmost 25 of 27 MULT18 and 27 EBR
   * - Engine 3
     - 58
     - 70
     - 55 to 125, 47 to 93
     - all 25 MULT18 and 25 EBR
   * - Group hubs
     -
     -
     - 44 to 82, 36 to 42 and 48 to 54
     -
   * - Dispatcher and the slices after the hr to eng crossings
     -
     -
     - 30 to 96, 38 to 52
     -
   * - Merger
     -
     - 46
     - 20 to 110, 40 to 50
     -
   * - Bridge logic and the slice before it (its pin registers are in the top I/O cells)
     -
     -
     - 2 to 90, 1 to 3
     -
   * - Channel path A (bypass queue and spill ring) and the slice on the hr
       side of rx crossing A
     -
     - 82, left half
     - 1 to 50, 72 to 93
     -
   * - Channel path B and the slice on the hr side of rx crossing B
     -
     - 82, right half
     - 76 to 125, 72 to 93
     -
   * - HyperRAM controller A and its reset copy
     -
     -
     - 1 to 30, 72 to 93
     -
   * - HyperRAM controller B and its reset copy
     -
     -
     - 96 to 125, 72 to 93
     -
   * - Each PHY's ck_en_p and ck_en_n flops
     -
     -
     - 1 to 8 (A) and 118 to 125 (B), 72 to 81
     -
   * - Receiver A
     -
     -
     - 1 to 34, 14 to 44
     -
   * - Receiver B
     -
     -
     - 92 to 125, 14 to 44
     -
   * - Channel B's register stage (gen_channel[1].gen_reach), crossings,
       time base, link monitor, hr register slave, bridge, output FIFO
     -
     - 46, and 82 for the rx to hr FIFOs
     - not constrained
     -

Lane k of every engine is fixed to the k-th MULT18 site of its half of the
DSP row and the k-th EBR site of its half of the EBR row, so both images
place the lanes alike. Engines 1 and 3 have exactly 25 sites of each kind,
so the kernel store may use no multiplier and no block RAM. The engine
regions are larger than the lane rows because an engine needs about 11,000
LUT4s and 10,000 flip-flops. The engine regions overlap in columns 55 to 70
and reach into the middle band. They were widened when engine 2 shared the
lower left with both channel paths, because with regions that met edge to
edge the static placer's strict legalisation of the stereo image did not
finish. Each lower engine now shares its half with one channel path and its
controller, and we keep the overlap for both until a placed run shows that
narrower regions legalise. Regions only bind their own cells, so the shell's
logic may use free tiles inside them. The dispatcher, the two hubs and the
merger sit in the band between the engine pairs, with row 46 for the
merger's fire-mask FIFOs, the output FIFO and the hr to eng FIFOs, and row
82 for the bypass queues, the spill buffers and the rx to hr FIFOs.

Each HyperRAM sits in rows 71 to 80 on its own side (bank 6 left, bank 3
right). Channel path A and its controller are placed in the lower left,
overlapping engine 2's region, and channel path B and its controller in the
lower right, overlapping engine 3's. The controllers' reset copies are
placed with them, because they feed the hr_clk90 synchronizers in the I/O
cells within a quarter period. For the same reason each PHY's ck_en_p and
ck_en_n flops, which the CK output cells take a quarter period later, keep
a region of 8 by 10 tiles beside their CK pads (ck_a and ck_b). The bridge's logic keeps a region in the rows under its pads, because every
path from a bridge input register to a bridge output register runs through
it within one cycle. Those three rows belong to no other region. With the
bridge in rows 1 to 9, shared with engines 0 and 1, stereo seeds 1 to 3 of
4d38de9 and seed 4 of dc6c1d6 never left the static placer's strict
legalisation, because the bridge's usb_clk flops cannot share a slice with
the engines' eng_clk flops, and with the engines starting at row 10 they no
longer fit (``runs/2026-12-22-release-4d38de9``). Each
receiver keeps a region beside its sensor's pins, so that receiver B's
register slave stays with the counters that it clears on the right edge.
The receiver regions end at row 44, in the upper engines' half. Reaching to
row 56, they also took room from engines 2 and 3, whose regions already
hold the channel paths and controllers, and stereo seed 3 of commit 08a4ace
never left strict legalisation (stopped after 52 minutes in the release run,
and after 36 minutes in a placement-only repeat), while the same netlist
and seed left it within 30 seconds with the receiver regions ending at row
44, without the receiver regions, or without the channel regions. The
static placer's global placement ignores regions, and its legaliser
searches outward from each cell's unconstrained position and takes over
occupied sites once its search radius has grown, so a region that shares
its tiles with another crowded region costs the most. Each channel's slice
on the hr side of its rx crossing is placed with the channel, whose
stamping meets its handshake within a cycle; unconstrained, it was placed
beside the receiver in the thirteenth round. The hr to eng crossings keep
their block RAMs in row 46 with the dispatcher and write them from
registers (cdc_fifo WRITE_STAGE), because the write from channel A's output
multiplexer took 11.1 ns in the thirteenth round. Each channel also hands
its words to the crossing through a two-word slice, because the crossing's
write take and full flag, formed from channel A's output valid 35 rows
away, took 10.06 ns in the stereo seed 1 run of dc6c1d6. The slice takes no
word while the crossing is closed and is flushed by the restart pulse, so an
eng reset still loses only words that the crossing would have lost. The
slice has no region. DSP row 34 is left free.
The placed runs are recorded in ``runs/``.

The release step site_report (``pnr/site_report.py``) lists the sites that
each unit takes in every block RAM and multiplier row of the routed seed 1
runs, and fails on a cell outside the rows of its kind or a row over its 52
sites. In the release run of commit dc6c1d6 it gives the table below, the
same as in the release run of cc8ad58.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 10 64

   * - Row
     - Kind
     - Mono
     - Stereo
     - Units
   * - 10
     - DSP
     - 50
     - 50
     - Engines 0 and 1, 25 each
   * - 22
     - EBR
     - 50
     - 50
     - Engines 0 and 1, 25 each
   * - 34
     - DSP
     - 0
     - 0
     -
   * - 46
     - EBR
     - 8
     - 9
     - Merger 5 (6 in stereo), output FIFO 1, each hr to eng FIFO 1
   * - 58
     - DSP
     - 50
     - 50
     - Engines 2 and 3, 25 each
   * - 70
     - EBR
     - 50
     - 50
     - Engines 2 and 3, 25 each
   * - 82
     - EBR
     - 14
     - 14
     - Each channel path 6 (bypass queue 4, staging and prefetch buffers 1
       each), each rx to hr FIFO 1

The static placer places without regions and then moves cells into them.
Its strict legalisation adds about 130,000 to the wirelength in stereo and
about 94,000 in mono, and the heap placer, which keeps the regions while it
places, found no legal site for a dispatcher flop in stereo. We keep the
static placer and route with nextpnr's timing-driven rip-up
(``--tmg-ripup`` in ``pnr/pnr.sh``). Without it, the worst paths of the
sixteenth and seventeenth rounds held single routes of 4 to 6 ns between
neighbouring tiles, and routing the same four stereo placements with it
raised hr_clk by 0.3 to 10.7 MHz (``runs/2026-12-21-pnr-round17``).

The time base, the link monitor and the hr register slave have no region
and serve both channels from the lower half. The slave reads channel A's
registers and the link state in one group and channel B's registers and
module time in another, each group into a register of its own, because one
AND-OR read across the bottom edge took 10.44 ns in the release run of
commit b180577. Sensor B's half of the link
monitor follows its synchronized inputs towards receiver B, which is why it
takes channel B's reset and counts link downs from its registered down
pulse (the release run of commit 803903f timed hr_rst to it at 9.28 ns and
its down decision into R_LINK_DOWNS_B's enables at 10.42 ns). One
unregistered hop from the lower left to the right edge costs about 9.6 ns of routing, nearly an hr_clk
period, so channel B reaches them through one register stage. The stage is
chosen per channel in ``snn_core`` (MIDWAY_STAGE), and its flops are named
under gen_channel[1].gen_reach. It has no region. Its flops drive one load
each, so the placer puts them between the two ends. A region for it in
columns 55 to 70, rows 60 to 80, lay on the lanes of engines 2 and 3, and no
run of the twelfth round left strict legalisation with it.

.. list-table::
   :header-rows: 1
   :widths: 40 18 8 34

   * - Signals
     - Direction
     - Bits
     - Timing against channel A
   * - Module time and microsecond tick
     - to channel B
     - 33
     - Equal. The stage takes them two cycles ahead.
   * - link_up, link down and link up pulses, source start
     - to channel B
     - 4
     - One cycle later
   * - Restart pulse (eng reset ended, or hr reset ended)
     - to channel B
     - 1
     - One cycle later, so that after an hr reset it meets channel B's
       first cycle out of reset
   * - hr reset of channel B's path and controller copy
     - to channel B
     - 1
     - One cycle later
   * - Ring limit and ring peak clear
     - to channel B
     - 17
     - One cycle later
   * - Drops, ring words, ring peak, spilled count, training status
     - to the hr register slave
     - 142
     - Read one cycle older

Channel A keeps direct wires. In the twelfth round, the first with the
stage, the worst hr_clk path of every run lay between a controller and its
ring, never between channel A and the shared units, so channel A gets no
stage.

Engines 2 and 3 were first planned in DSP row 34 and EBR row 46. That left
4 upper-half EBR sites for the 22 block RAMs of the receivers, dispatcher
and merger, which is why they moved to rows 58 and 70.

One pre-place script, ``pnr/floorplan.py``, serves both images. It creates
the regions, assigns cells by hierarchy name, fixes the lane multipliers
and block RAMs to their sites, and stops with an error if a region receives
no cells or a lane has other than one multiplier and one block RAM, so that
a renamed instance cannot leave the floorplan silently unapplied.

Placement picture
-----------------

``pnr/placement_png.py`` draws each placed run, one colour per unit, and the
run records in ``runs/`` keep the pictures. The latest placement is that of
the release run of commit a5eeb67, with the region mask,
``runs/2026-12-23-release-a5eeb67/placement-stereo.png`` and
``placement-mono.png`` (seed 1), with the bridge's region in rows 1 to 3
under the top pads. Its stereo seed 1 misses eng_clk by 0.48 MHz. The last
placement in which both images met every clock on all four seeds is that of
the release run of 74926c6 (``runs/2026-12-22-release-74926c6``).

Earlier pictures show how the floorplan came about:

- ``runs/2026-12-21-pnr-round12/placement-stereo.png`` (twelfth round,
  stereo, seed 1), with channel B and controller B in the lower right,
  before the receivers had regions,
- ``runs/2026-12-21-release-1.0/placement-stereo.png`` (release run of
  commit 08a4ace, stereo, seed 1), with the receivers' regions beside the
  sensor pins,
- ``runs/2026-12-21-release-2478da4/placement-stereo.png`` (stereo, seed 1),
  with the receiver regions ending at row 44 and each rx crossing's hr-side
  slice placed with its channel,
- ``runs/2026-12-21-release-7763dbd/placement-stereo.png`` (stereo, seed 1),
  with the same floorplan and the hr register slave's two read groups.
