Formats
=======

An event changes form three times on its way through the module. The sensor
head sends 32-bit link words, the receiver turns them into 16-bit channel
words, the dispatcher turns those into operations, and the output path sends
32-bit output words to the host. Host commands come back over the same
bridge. Constants named here are defined in ``rtl/pkg/snn_pkg.sv``.

Link word
---------

Framing
~~~~~~~

The head forwards a 200 MHz clock on the clock pair and sends four data pairs
at 400 Mb/s, double data rate, with the clock edges centred in the data eye.
Four pairs carry 1.6 Gb/s, so one 32-bit word takes 8 bit times (two rx_clk
cycles) and the link carries 50 M words per second. At most 40 M of them are
events. Lane k carries word bits [8k+7:8k], most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - type
     - 01 event, 00 idle, 10 and 11 illegal.
   * - [29:21]
     - x
     - Sensor column, 0 to 319.
   * - [20:13]
     - y
     - Sensor row, 0 to 239.
   * - [12]
     - polarity
     -
   * - [11:4]
     - sensor time
     - Microseconds modulo 256, from the head's own time base.
   * - [3:0]
     - check
     - XOR of nibbles 1 to 7 and 0x5.

The head sends an idle word whenever it has no event. Every idle word equals
LINK_IDLE = 0x1B2D4E7D, which also carries a correct check nibble (0xD). The
check seed 0x5 makes an all-zero word and an all-one word fail, so stuck
lanes are caught.

Alignment and lock
~~~~~~~~~~~~~~~~~~

Each lane sees its own byte of the idle word: 0x7D on lane 0, 0x4E on lane 1,
0x2D on lane 2 and 0x1B on lane 3. All eight rotations of each byte differ,
so a stream of idle bytes matches at exactly one offset in any 8 consecutive
bit offsets. Lane 0 searches offsets 4 to 11 of its bit history. Every other
lane then searches the 8 offsets from 4 below to 3 above lane 0's, so that
all four bytes of an assembled word come from the same link word. A lane
whose bits reach the pins d bit times after lane 0's has the offset of lane
0 plus d. This tolerates up to 4 bits of skew between lanes. A larger skew
is outside the link's specification.

The receiver locks when all four lanes are aligned and 4 consecutive
assembled words equal LINK_IDLE. While locked:

- a word with a wrong check, an idle-type word other than LINK_IDLE or an
  illegal type is dropped and counted (R_RX_CHECK_ERR),
- 64 such words in a row drop the lock, and the search starts again,
- an event with x >= 320 or y >= 240 is dropped and counted (R_RX_RANGE_ERR),
- an event whose sensor time t has (t - t\ :sub:`prev`) mod 256 >= 128 is
  counted (R_RX_ORDER_ERR) and still passed on,
- an event that finds the rx FIFO full is dropped and counted (R_RX_LOST).

Sensor time is only checked, never used, because the two heads' time bases
drift and the merge needs one base. Pooling halves both coordinates
(x >> 1, y >> 1) into the channel's event word.

Channel words
-------------

The shell stamps and queues each sensor's events as 16-bit channel words in
``hr_clk`` and passes them to the dispatcher through the hr to eng crossing.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Word
     - Bits [15:0]
     - Note
   * - Event
     - {x[7:0], y[6:0], polarity}
     - x 0 to 159, y 0 to 119.
   * - Marker
     - {3'b101, time[12:0]}
     - x field 160 to 191.
   * - Full-time header
     - {4'hC, kind[3:0], 8'h00}
     - Followed by time[31:16], then time[15:0].
   * - Illegal
     - x field 208 to 255, or x below 160 with y 120 to 127
     - Dropped and counted by the dispatcher.

A full-time group is always three words, and its two data words are taken
as data whatever their value.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Kind
     - Name
     - Sent
   * - 0
     - FT_LINK_UP
     - When the link relocks.
   * - 1
     - FT_INPUT_LOSS
     - First, when there is room again after dropped words.
   * - 2
     - FT_POST_RESET
     - As the first word after an hr reset, and by the read side after an eng
       reset.
   * - 3
     - FT_SOURCE_START
     - By the read side of the new source at a mono source switch.
   * - 4
     - FT_LINK_DOWN
     - When the link monitor declares the link down.
   * - 5 to 15
     - reserved
     - Never sent.

Stamping
~~~~~~~~

Module time counts microseconds in 32 bits in ``hr_clk`` (100 cycles per
microsecond) and wraps every 71.6 minutes. The stamping stage applies these
rules.

- An event leaving the rx FIFO at module time t is preceded by marker(t)
  when t differs from the last marker. An event that arrives in the last
  hr_clk cycle of microsecond t is written in t + 1, after both marker(t)
  and marker(t + 1).
- Without events a marker is sent once t - last marker >= 4, also while the
  link is down, so each channel's time keeps moving.
- Link down sends FT_LINK_DOWN(t) and relock sends FT_LINK_UP(t).
- After an hr reset the first word is FT_POST_RESET(t).
- When the bypass queue is full, or in spill mode the staging buffer, new
  words are dropped and counted (R_DROPS_x). A three-word full-time group is
  dropped whole. When space returns, FT_INPUT_LOSS(t) goes first.

Read side
~~~~~~~~~

The read side sits after the bypass queue. It tracks read_time from the
markers and full-time words it passes, unwrapping a marker m as
read_time + ((m - read_time[12:0]) mod 8192). It inserts two words of its
own, each before the next queued word:

- FT_POST_RESET(read_time) after the eng domain leaves reset, and also after
  an hr reset, because the read side sees the eng reset as asserted until
  its own reset ends (a group then receives two post-reset words, this one
  first and then the stamped FT_POST_RESET(t)),
- FT_SOURCE_START(read_time) when the dispatcher starts this channel as the
  new mono source.

Both carry the time of the queue position, not the present module time,
because the words still queued behind them are older than now. Engine time
therefore never moves backwards when they are issued.

Operations
----------

The dispatcher sends one operation per group per cycle to the engines of the
group (type op_t).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Kind
     - Lane action
     - Fire-mask entry
   * - OP_EVENT
     - Read-modify-write in all 25 lanes, generators step.
     - Yes, with the fire mask.
   * - OP_MARKER
     - None.
     - Yes, empty mask.
   * - OP_SCRUB
     - At address 24c + w for block (c, w), given as x = 5c + 2,
       y = 5w + 2. Entries at rest are written (0, stamp).
     - No.
   * - OP_CLEAR
     - As a scrub, but maps with their clear bit set write (0, stamp)
       unconditionally.
     - No.
   * - OP_SWAP
     - Active set takes the shadow set. Aux names the maps cleared.
     - Yes, empty mask.
   * - OP_MARK
     - None. Aux is the full-time kind.
     - Yes, empty mask.

Output words
------------

Every output word is 32 bits. Bit 31 tells a feature word from a control
word.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Bits
   * - Feature
     - [31] 1, [30:29] map, [28:21] X, [20:14] Y, [13] late, [12:0] time[12:0]
   * - Control
     - [31] 0, [30:27] type, [26] group, [25:0] payload

.. list-table::
   :header-rows: 1
   :widths: 8 20 42 30

   * - Type
     - Name
     - Payload [25:0]
     - Group bit
   * - 0
     - OW_MARKER
     - time[25:0]
     - Group of the entry.
   * - 1
     - OW_SWAP
     - {maps cleared[3:0], 9'd0, time[12:0]}
     - Group of the entry.
   * - 2
     - OW_READ_DATA
     - {10'd0, address[15:0]}. The next word is the data.
     - 0
   * - 3
     - OW_WRITE_ACK
     - {10'd0, address[15:0]}
     - 0
   * - 4
     - OW_REG_ERROR
     - {code[3:0], 6'd0, address[15:0]}
     - 0
   * - 5
     - OW_STATUS
     - {14'd0, sequence[7:0], down_b_seen, down_a_seen, up_b, up_a}
     - 0
   * - 6
     - OW_MARK
     - {kind[3:0], 9'd0, time[12:0]}. An OW_MARKER follows.
     - Group of the entry.
   * - 7 to 15
     - reserved
     - Never sent.
     -

An OW_STATUS word is sent at every change of link state. up_a and up_b give
the present state, and down_a_seen and down_b_seen are set when that link
went down since the previous status word. The sequence number rises by one
per change. A change that arrives while the previous word still waits for
the pins is merged into it, and the merge shows as a gap in the sequence.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Name
     - Cause
   * - 1
     - ERR_IN_RESET
     - The target domain was in reset when the access was made, or entered
       reset before it answered. Also a mask write during the mask clear
       after an eng reset.
   * - 2
     - ERR_TIMEOUT
     - No answer within 1,024 cycles of the target domain, or within 2,048
       usb cycles (20.5 us) if the target's clock has stopped.
   * - 3
     - ERR_DECODE
     - Unknown address, unknown domain, a write to a read-only hr register,
       or a malformed command word.
   * - 4
     - ERR_SWAP_PENDING
     - A kernel write to a group whose swap is pending, or a mask or limit
       write to a group whose swap the merger has not yet popped. Nothing is
       written.

Each fire-mask entry becomes words as follows.

- An event entry gives one feature word per fired lane, all fired lanes of
  the lower map first, each map's lanes in bank order 0 to 24. An event with
  no fired lane gives no word. A word whose neuron lies in a tile out of its
  map's region, or over its map's window limit, is dropped here.
- A marker entry gives OW_MARKER, a swap entry OW_SWAP, and a mark entry
  OW_MARK followed by OW_MARKER.

A feature word carries the low 13 bits of its event's time. An event's time
is the time of the latest marker or full-time word of its group, so the host
dates each feature from the latest OW_MARKER with the same group bit, never
from the other group's markers. Feature words of maps 0 and 1 belong to
group 0 and those of maps 2 and 3 to group 1 in the stereo image. In the
mono image all maps belong to group 0.

Host commands
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - command
     - 01 write (CMD_WRITE), 10 read (CMD_READ).
   * - [29:16]
     - zero
     -
   * - [15:0]
     - address
     - Domain in [15:12].

A write command word is followed by its data word. Every command gets exactly
one response: OW_WRITE_ACK, OW_READ_DATA followed by the data, or
OW_REG_ERROR. A command word with another code in [31:30] or a nonzero
[29:16] is answered by the bridge itself with OW_REG_ERROR, code 3 and its
own low 16 bits as address, and no data word is read for it.

Register map
------------

The address domain in [15:12] selects the clock domain that holds the
register: 0 usb, 1 hr, 2 eng, 4 rx_a, 5 rx_b. Other domains and unknown
addresses give code 3. All registers are 32 bits. Counters count from zero
after their own domain's reset and wrap modulo 2\ :sup:`32`. In the usb and
eng domains a write to a read-only register is acknowledged and has no
effect. In the hr domain a write to a read-only register gets code 3.
In the rx domains a write to a counter clears it, and a write to R_RX_ALIGN
starts a new search. A read of a write-only register returns 0.
Registers with suffix A and B refer to channels A and B. In the stereo image
channel g is group g.

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 13 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - R_ID
     - R
     - 0x5459574E
     - Identity ("TYWN").
   * - 0x0001
     - R_CONFIG
     - R
     - image
     - [0] 1 in the stereo image, 0 in the mono image.
   * - 0x0002
     - R_SOFT_RESET
     - W
     -
     - Each set bit resets one domain once: [0] rx_a, [1] rx_b, [2] hr,
       [3] eng, [4] usb. The usb reset waits until the write acknowledge has
       left the pins.
   * - 0x0003
     - R_STATUS
     - R
     - 0
     - {28'd0, down_b_seen, down_a_seen, up_b, up_a}. Bits 3 and 2 are
       sticky and set when the link went down.
   * - 0x0004
     - R_STATUS_CLEAR
     - W
     -
     - A set bit 2 or 3 clears the matching sticky bit of R_STATUS. Bits 1
       and 0 have no effect.
   * - 0x0005
     - R_SCRATCH
     - RW
     - 0
     - Free for the host.
   * - 0x0008
     - R_FLASH_CTRL
     - RW
     - 0
     - A write shifts [7:0] out to the configuration flash (SPI mode 0, most
       significant bit first, 25 MHz) and captures one byte in. [8] = 1 keeps
       the chip select asserted after the byte. A write made while a byte
       shifts waits until the shifter is free.
   * - 0x0009
     - R_FLASH_DATA
     - R
     - 0
     - [31] shifter busy, [7:0] byte captured by the last shift.
   * - 0x000A
     - R_REBOOT
     - W
     -
     - Writing 0x5245424F ("REBO") drives programn_n low for 1,024 usb
       cycles. Other values have no effect.
   * - 0x1000
     - R_TIME
     - R
     - 0
     - Module time in microseconds.
   * - 0x1001
     - R_LINK_STATE
     - R
     - 0
     - [0] link A up, [1] link B up.
   * - 0x1002, 0x1003
     - R_DROPS_A, R_DROPS_B
     - R
     - 0
     - Words dropped at the full bypass queue, or in spill mode at the full
       staging buffer.
   * - 0x1004, 0x1005
     - R_LINK_DOWNS_A, R_LINK_DOWNS_B
     - R
     - 0
     - Times the link was declared down. A link that has not come up since
       power-up or the last hr reset is not declared down.
   * - 0x1006, 0x1007
     - R_RING_WORDS_A, R_RING_WORDS_B
     - R
     - 0
     - Words held beyond the bypass queue, in the staging buffer, the ring
       and the prefetch buffer.
   * - 0x1008, 0x1009
     - R_RING_PEAK_A, R_RING_PEAK_B
     - RW
     - 0
     - Highest R_RING_WORDS_x since the hr reset. A write of any value sets
       it to the present R_RING_WORDS_x.
   * - 0x100A, 0x100B
     - R_SPILLED_A, R_SPILLED_B
     - R
     - 0
     - Words written to the staging buffer.
   * - 0x100C, 0x100D
     - R_HR_TRAIN_A, R_HR_TRAIN_B
     - R
     - 0
     - [6:0] capture tap, [7] trained (low during a sweep and in state
       8), [15:8] width of the passing window in taps from the last sweep,
       [23:16] failed capture checks (saturating at 255), [27:24] controller
       state (0 RESET# low, 1 wait after reset, 2 CR0 write, 3 pattern
       write, 4 sweep, 5 tap placement, 6 run, 7 check slice, 8 waiting to
       retry after a sweep with no passing tap, the capture-failed status),
       [31:28] sweeps with no passing tap (saturating at 15).
   * - 0x100E, 0x100F
     - R_RING_LIMIT_A, R_RING_LIMIT_B
     - RW
     - 65535
     - Ring size in 128-byte bursts. A written value is clamped to 2 to
       65535, and reads back clamped (a value with any of bits 31:16 set is
       taken as 65535). It is applied whenever the ring is empty. The ring
       uses bursts 0 to size - 1, and burst 65535 is kept for training.
   * - 0x2000
     - R_SOURCE
     - RW
     - 0
     - [0] requested mono source, 0 = A, 1 = B. Reads also give [1] the
       source in use and [2] a switch in progress. No effect in the stereo
       image.
   * - 0x2001, 0x2002
     - R_ENG_TIME_A, R_ENG_TIME_B
     - R
     - 0
     - Latest time taken on the channel, from its markers and full-time
       words.
   * - 0x2003, 0x2004
     - R_STALLS_A, R_STALLS_B
     - R
     - 0
     - Cycles in which an operation was held by the stall rule. In the mono
       image this and the scrub and operation counts go to the source in
       use.
   * - 0x2005, 0x2006
     - R_EVENTS_A, R_EVENTS_B
     - R
     - 0
     - Event operations issued from the channel.
   * - 0x2007
     - R_MERGE_WINDOW
     - RW
     - 50
     - [15:0] merge window in microseconds (stereo image).
   * - 0x2008
     - R_SWAP_TIME
     - RW
     - 0
     - Module time at which an armed swap applies.
   * - 0x2009
     - R_SWAP_ARM
     - RW
     - 0
     - Bit g arms (1) or disarms (0) the swap of group g. Arming takes the
       present R_SWAP_TIME as that group's swap time. A read shows per
       group whether a swap is armed or pending in [1:0], and in [3:2]
       whether the merger has yet to pop a tagged swap entry of the group.
       Written bits 3:2 have no effect.
   * - 0x200A, 0x200B
     - R_DISCARDS_A, R_DISCARDS_B
     - R
     - 0
     - Channel words taken and not issued: the unselected mono channel, words
       skipped at a source switch, and illegal words. Events dropped by the
       region mask are counted in R_IN_DROPS_x instead.
   * - 0x200C, 0x200D
     - R_SCRUBS_A, R_SCRUBS_B
     - R
     - 0
     - Scrub and clear operations issued for the channel.
   * - 0x200E, 0x200F
     - R_OPS_A, R_OPS_B
     - R
     - 0
     - Operations of every kind issued for the channel.
   * - 0x2010, 0x2011
     - R_IDLE_A, R_IDLE_B
     - R
     - 0
     - Idle cycles of the channel's group: work waits, nothing issues and no
       stall is counted. The cycles of the clear after an eng reset count.
   * - 0x2012, 0x2013
     - R_IN_DROPS_A, R_IN_DROPS_B
     - R
     - 0
     - Events dropped before issue because their tile is out in every map
       of their group. In the mono image they go to the source in use.
   * - 0x2014 + m
     - R_LIMIT_m
     - RW
     - 0
     - [15:0] N, the most feature words map m sends in one window, 0 for no
       limit. [19:16] k, the window of 2\ :sup:`k` us. [31:20] are ignored
       and read 0. Shadow set, read back as written (R_LIMIT_BASE).
   * - 0x2018 + m
     - R_MASK_DROPS_m
     - R
     - 0
     - Feature words of map m dropped because their tile is out of the map's
       region (R_MASK_DROPS_BASE).
   * - 0x201C + m
     - R_LIMIT_DROPS_m
     - R
     - 0
     - Feature words of map m dropped by its window limit
       (R_LIMIT_DROPS_BASE).
   * - 0x2100 + 64m + n
     - kernel tap, polarity 0
     - W
     - 0
     - n = 5i + j from 0 to 24 (K_TAP0), [7:0] signed tap of map m for
       dx = i - 2, dy = j - 2, [31:8] are ignored. Shadow set.
   * - 0x2120 + 64m + n
     - kernel tap, polarity 1
     - W
     - 0
     - As above (K_TAP1).
   * - 0x213E + 64m
     - threshold
     - W
     - 256
     - [10:0] signed threshold of map m (K_THRESHOLD). Shadow set.
   * - 0x213F + 64m
     - tick shift
     - RW
     - 4
     - Tick shift of map m (K_TICK_SHIFT). Values outside 4 to 11 are taken
       as the nearest limit. Shadow set, read back as clamped.
   * - 0x2200 + 128m + w
     - mask word
     - W
     - every tile in
     - w from 0 to 74 (R_MASK_BASE). Bit i of [15:0] is tile 16w + i of map
       m, 1 in the region and 0 out, with tile t = 40 (Y div 4) + (X div 4)
       for neuron (X, Y). [31:16] are ignored. Shadow bank.
   * - 0x4000, 0x5000
     - R_RX_ALIGN
     - RW
     - 0
     - [31] locked, [25:24] search state (0 lane 0, 1 other lanes,
       2 confirm, 3 locked), [23:16] locks since reset (saturating),
       [4k+3:4k] bit offset of lane k.
   * - 0x4001, 0x5001
     - R_RX_CHECK_ERR
     - RW
     - 0
     - Words dropped for check, idle pattern or type.
   * - 0x4002, 0x5002
     - R_RX_ORDER_ERR
     - RW
     - 0
     - Events out of sensor time order.
   * - 0x4003, 0x5003
     - R_RX_RANGE_ERR
     - RW
     - 0
     - Events dropped for x >= 320 or y >= 240.
   * - 0x4004, 0x5004
     - R_RX_WORDS
     - RW
     - 0
     - Words assembled while locked.
   * - 0x4005, 0x5005
     - R_RX_EVENTS
     - RW
     - 0
     - Events passed to the rx FIFO.
   * - 0x4006, 0x5006
     - R_RX_LOST
     - RW
     - 0
     - Events lost because the rx FIFO was full.

The kernel registers write the shadow set only. Kernel offsets 25 to 31 and
57 to 61 give code 3, and reads of taps and thresholds return 0. The active
set changes at a swap, as described in the
`specification <specification.rst>`__ (Kernel store). An eng reset returns
both sets to their reset values, so the host loads its kernels again after
it.

The mask words write the shadow bank only, and reads of them return 0. Mask
offsets 75 to 127 give code 3. A map's banks are exchanged at the group's
swap only if its shadow mask was written since the group's last swap, and the
shadow bank then holds the old mask, so a host that changes a map's mask
writes all 75 of its words. An eng reset sets both banks of every map to
every tile in, and N and k to 0. The rules are in the specification (Region
of interest and rate limit).
