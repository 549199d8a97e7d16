Interface
=========

The module meets the outside world at four interfaces: two sensor links, two
HyperRAMs, the synchronous FIFO bridge and the configuration flash. This note
gives what is seen at each of them and at the registers, fully enough to
verify the module from its pins. Word layouts and the register map are given
once, in `Formats <formats.rst>`__, and rates and budgets in
`Rates and buffers <rates.rst>`__.

Ports
-----

The top level is ``snn_top`` with parameter STEREO (0 for the mono image, 1
for the stereo image). Pin sites and banks are in the
`hand-off <hand_off.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - osc_25m
     - in
     - 1
     - LVCMOS18
     - 25 MHz board oscillator, PLL reference.
   * - sen_a_clk, sen_b_clk
     - in
     - 1
     - LVDS
     - 200 MHz forwarded link clock.
   * - sen_a_data, sen_b_data
     - in
     - 4
     - LVDS
     - Link data, 400 Mb/s per pair.
   * - sen_a_enable, sen_b_enable
     - out
     - 1
     - LVCMOS25
     - Sensor head enable. Held high.
   * - hra\_\*, hrb\_\* (ck_p, ck_n, cs_n, reset_n)
     - out
     - 1 each
     - LVCMOS18
     - HyperRAM clock pair, chip select, reset.
   * - hra_rwds, hrb_rwds
     - inout
     - 1
     - LVCMOS18
     - HyperRAM read-write data strobe.
   * - hra_dq, hrb_dq
     - inout
     - 8
     - LVCMOS18
     - HyperRAM data.
   * - usb_clk
     - in
     - 1
     - LVCMOS33
     - 100 MHz bridge clock.
   * - usb_data
     - inout
     - 32
     - LVCMOS33
     - Bridge data.
   * - usb_be
     - inout
     - 4
     - LVCMOS33
     - Byte enables, driven all ones by the module, ignored on input.
   * - usb_txe_n, usb_rxf_n
     - in
     - 1 each
     - LVCMOS33
     - Bridge can take a word, bridge has a word.
   * - usb_wr_n, usb_rd_n, usb_oe_n
     - out
     - 1 each
     - LVCMOS33
     - Write strobe, read strobe, bus turn to the bridge.
   * - usb_siwu_n, usb_reset_n
     - out
     - 1 each
     - LVCMOS33
     - usb_siwu_n is held high. usb_reset_n is low while the usb domain is
       in reset.
   * - flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n
     - mixed
     - 1 each
     - LVCMOS33
     - Configuration flash. Its clock leaves through USRMCLK.
   * - led
     - out
     - 4
     - LVCMOS33
     - Status LEDs. [1:0] the link state of R_LINK_STATE, [3:2] low while
       R_STATUS bits 3:2 are set.
   * - programn_n
     - out
     - 1
     - LVCMOS33
     - Reboot request, looped to PROGRAMN on the board (assumed).

Each HyperRAM is driven as the specification's HyperRAM device section
describes. While the hr domain is in reset and for 2 us after, RESET# is low
and CS# high, and no transaction starts until 150 us after RESET# rises. CK
runs only while CS# is low. The read and write timing budget, with the
device figures it assumes, is in `Rates and buffers <rates.rst>`__ (HyperRAM
timing budget).

Read capture is trained at start-up and checked every 1 ms, as
`Rates and buffers <rates.rst>`__ (HyperRAM capture) describes. The fields
of R_HR_TRAIN_x are given in `Formats <formats.rst>`__. The outcomes seen
at the registers and in the stream are these:

- A check slice whose pattern read fails adds one to R_HR_TRAIN_x bits 23:16
  and starts a re-centring sweep (state 4, bit 7 low), local first and over
  the whole delay range only if the local one finds no window. Ring reads are
  held until a sweep passes, for at most 40 us when the local sweep finds a
  window. Ring writes are still taken, so no word is lost or reordered.
- A sweep that finds no passing tap adds one to bits 31:28 and leaves the
  controller in state 8 with bit 7 low. That state is the capture-failed
  status. The controller waits RETRAIN_CYCLES (100,000 cycles, 1 ms), then
  writes the pattern and sweeps again, and it never retries at once.
- Before the first passing sweep ``ready`` stays low, so the channel stays in
  bypass, and a full bypass queue drops words and counts them in R_DROPS_x.
- After a failed check the ring keeps taking writes in state 8 and between
  sweep reads, and holds its reads, so it keeps time order and fills. A full
  ring drops and counts words as at any other time. Reads resume when a later
  sweep passes.
- In four-state simulation a DQ or RWDS bit that is unknown or floating
  fails the training compare, at start-up and at a check.

Sensor link
-----------

The head sends link words as given in `Formats <formats.rst>`__, with the clock
edges centred in the 2.5 ns data eye. The module takes events only while
locked and drops every word during the search. Alignment, lock, the word
checks and their counters are given in `Formats <formats.rst>`__, and link
loss and relock in `Operation <operation.rst>`__.

Register accesses to an rx domain get code 1 while its link is down, because
the domain is held in reset.

Bridge
------

Every bridge pin is registered in its own I/O cell on usb_clk, which reaches
those cells through the bridge PLL in step with the clock pin. The module
samples usb_data, usb_txe_n and usb_rxf_n on each rising edge and changes
usb_data, usb_be, usb_wr_n, usb_rd_n, usb_oe_n and the data and byte-enable
drivers only just after a rising edge. What the module samples on edge n
reaches its logic after that edge, and the pin values it chooses from it
appear after edge n + 1, so the host sees them on edge n + 2. TXE# and RXF#
therefore act two edges late, and every strobe the module asserts is chosen
before it knows the outcome of the edge just ahead of it.

The module drives usb_data and usb_be only while usb_oe_n is high, and the
host drives them only while usb_oe_n is low. At least one edge passes with
no driver between directions. usb_be is driven all ones and has no input
register, because its input value is never used.

Module to host
~~~~~~~~~~~~~~

A word moves on an edge where the host samples usb_wr_n low and its own
usb_txe_n low. The module asserts usb_wr_n on one edge at most in every two,
and only two edges after an edge on which it sampled usb_txe_n low. Each
word is offered until it moves. The module learns on the edge after an offer
whether the word moved, and offers the same word again at its next chance if
it did not, so no word is lost, repeated or reordered whatever the pattern
of usb_txe_n. The words waiting for an offer sit in a replay buffer of two
words. The stream therefore leaves at up to 50 M words/s, twice the 25 M
feature words/s that the output must carry. In the cycle table each row is
one rising edge as the host samples it.

.. list-table::
   :header-rows: 1

   * - Edge
     - txe_n
     - wr_n
     - data
     - Word moved
   * - 1
     - 0
     - 1
     -
     -
   * - 2
     - 0
     - 1
     -
     -
   * - 3
     - 0
     - 0
     - W0
     - W0
   * - 4
     - 1
     - 1
     -
     -
   * - 5
     - 1
     - 0
     - W1
     -
   * - 6
     - 0
     - 1
     -
     -
   * - 7
     - 0
     - 1
     -
     -
   * - 8
     - 0
     - 0
     - W1
     - W1
   * - 9
     - 0
     - 1
     -
     -

W1 is offered on edge 5 because usb_txe_n was low on edge 3, and it does not
move. The module sees usb_txe_n high on edge 5 and offers nothing on edge 7,
then sees it low on edge 6 and offers W1 again on edge 8.

Host to module
~~~~~~~~~~~~~~

usb_rxf_n low means the host has a word. When the module samples it low and
wants a word, it lets any offer in progress finish, releases usb_data, drives
usb_oe_n low one edge later, and then asserts usb_rd_n for single edges. A
word moves on an edge with usb_rxf_n, usb_oe_n and usb_rd_n all low, and
usb_data on that edge is the word. While the command still needs words, the
module asserts usb_rd_n again three edges after a word moved. Once it holds a
whole command (one word for a read, two for a write) it raises usb_oe_n and
usb_rd_n. The table shows a write command read while the module was
writing.

.. list-table::
   :header-rows: 1

   * - Edge
     - rxf_n
     - oe_n
     - rd_n
     - data driven by
     - Word moved
   * - 1
     - 0
     - 1
     - 1
     - module
     -
   * - 2
     - 0
     - 1
     - 1
     - module
     -
   * - 3
     - 0
     - 1
     - 1
     - nobody
     -
   * - 4
     - 0
     - 0
     - 1
     - host
     -
   * - 5
     - 0
     - 0
     - 0
     - host
     - command
   * - 6
     - 0
     - 0
     - 1
     - host
     -
   * - 7
     - 0
     - 0
     - 1
     - host
     -
   * - 8
     - 0
     - 0
     - 0
     - host
     - data
   * - 9
     - x
     - 0
     - 1
     - host
     -
   * - 10
     - x
     - 0
     - 1
     - host
     -
   * - 11
     - x
     - 1
     - 1
     - nobody
     -
   * - 12
     - x
     - 1
     - 1
     - module
     -

If usb_rxf_n goes high inside a command, the module raises usb_rd_n and
usb_oe_n and reads the rest of the command when usb_rxf_n falls again.

Output stream
~~~~~~~~~~~~~

The module sends three kinds of words, in this priority at every word slot:

1. responses to host commands,
2. status words (OW_STATUS),
3. the stream of feature and control words from the output path.

The two words of a read response (OW_READ_DATA and the data) always leave
back to back. Responses and status words may otherwise appear between any
two stream words, including between an OW_MARK and its OW_MARKER, so the
host separates them by type. Stream words keep the order given in
`Formats <formats.rst>`__ and `Operation <operation.rst>`__. In the stereo
image each group's sub-stream is in that group's order, and the merged stream
follows the merge rules with the late flag.

While one channel drains a backlog, the host sees the other group's words
keep pace with module time. Once the backlogged channel is in spill mode and
its group's oldest entry is more than R_MERGE_WINDOW behind module time, the
other group enters lead mode within 0.1 us (the cycles are given in the
`specification <specification.rst>`__, Output merger). From then on the
other group's words leave as they are produced, and the backlogged group's
words that follow them out of (time, group) order carry the late flag. A host hold
shorter than the bypass queue puts no channel in spill mode and releases no
group.

Host commands
~~~~~~~~~~~~~

Commands run one at a time and in order. The module reads the next command
while the last one runs and holds it. The held command starts only once the
host has taken the last word of the previous response, so responses leave in
command order, at most one command runs and one more is held. A word that is
not a command is held in the same way and answered in its turn with
OW_REG_ERROR. Nothing is read behind a write of the usb bit to R_SOFT_RESET,
so the next command stays in the host until the reset has ended. Every command gets exactly one response within the time-out of
2,048 usb cycles plus the response's own wait for TXE#.

Region of interest and rate limit
---------------------------------

The host sets, per map, a mask of 40 x 30 tiles and a window limit, and
makes them active with the group's kernel swap. The rules are given in the
`specification <specification.rst>`__ (Region of interest and rate limit),
and the registers in `Formats <formats.rst>`__. At the bridge they show as
follows.

- A map sends no feature word for a neuron whose tile is out of its active
  region. Events whose tile is out in every map of their group reach no
  engine, so neurons near a region's edge lose the events dropped just
  outside it.
- Map m sends at most N(m) feature words in each aligned window of
  2\ :sup:`k(m)` us of feature time. Feature words keep their order and their
  time, and the surplus words of a window are simply missing.
- Markers, OW_SWAP, OW_MARK, status words and responses are never dropped, so
  the host still dates every feature and sees every swap.
- Every dropped event and word is counted: R_IN_DROPS_x per channel,
  R_MASK_DROPS_m and R_LIMIT_DROPS_m per map.
- With every tile in and N = 0 in every map, which is the state after power-up
  and after every eng reset, the output is the same as without the change.

The rows of the table below that name the mask, the limit or their counters
are covered by the tb_roi cases in both images, which compare the output and
every drop counter with the model and check each refused write's error code.

Register map
------------

The register map is given once, in `Formats <formats.rst>`__.

Where requests meet
-------------------

The table gives, for every case in which two requests can meet on one
address or resource, the outcome or the statement that the order is free.
Rows run from the engines and the dispatcher through the registers, resets,
bridge and flash to the channels and the HyperRAM bus. Each outcome is the
one the RTL gives, and the rows that a host may not expect say so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two events on one neuron
     - Applied in issue order. The result is the sequential result, whatever
       their spacing and stalls.
   * - Event and scrub or clear on one neuron
     - Applied in issue order. A scrub never changes a result.
   * - Register write and a channel word in the same cycle
     - The write affects words taken from the next cycle on.
   * - Words waiting on both channels
     - One word per cycle is taken, alternating between the channels.
   * - Kernel write and a swap of the same group
     - The swap is pending from the moment the group meets its first event,
       marker or full-time word at or after the swap time until the group
       has copied the shadow set, at least 16 eng cycles after the OP_SWAP
       operation. A kernel write (tap, threshold or tick shift) to a map of
       that group while its swap is pending is refused at once with
       OW_REG_ERROR code 4 (ERR_SWAP_PENDING) and writes nothing. Any
       other tap, threshold or tick shift write is acknowledged and is
       included in the group's next swap. Kernel reads are answered as
       usual. The group's bit in R_SWAP_ARM reads 1 until the copy is
       complete, so a host that waits for 0 there before writing never
       meets the refusal. A swap held by credits stays pending while the
       host holds the output. The order between host writes and the swap
       time is free, so hosts write the shadow set before arming.
   * - Mask or R_LIMIT_m write and a swap of the same group
     - For these writes the swap is pending from the moment it is tagged to a
       word until the merger has applied it, a few cycles after its swap
       entry leaves the fire-mask FIFO, which can be long after the
       dispatcher's copy while the host holds the output. A write to a map
       of that group served in that time, up to and including the cycle in
       which the merger reports the swap applied, is refused with
       OW_REG_ERROR code 4 (ERR_SWAP_PENDING) and writes nothing. R_SWAP_ARM
       bit 2 + g reads 1 until then, so a host that waits for bits g and
       2 + g to read 0 never meets the refusal. A mask write served before
       the tag is included whole in the swap.
   * - Swap due at an event whose tile is out in the new mask
     - The swap is applied first, with the event's time in OW_SWAP, and the
       event is then tested against the new mask and dropped. The swap's
       gaps and clear pass run as for any swap.
   * - Swap in mid-traffic that changes the mask and N or k in the middle of
       a window
     - The dispatcher's test and the merger's test change between the same
       two events: the event the swap is tagged to is the first one tested
       with the new masks, on both sides. Each map whose N or k changes
       restarts its pass count at 0 at the swap, and its next feature opens
       the aligned window of the new 2\ :sup:`k` that holds its time.
       Features passed before the swap in that window are not counted, so
       that window can pass up to the old N plus the new N. A map whose N
       and k are unchanged keeps its count and window, and a map whose mask
       was not written keeps its mask.
   * - R_SWAP_ARM written with 0 while a swap is pending
     - The pending swap is applied. Only a swap not yet tagged to a word is
       disarmed.
   * - R_SWAP_ARM written for one group while the other group's swap is
       armed
     - Every write sets the arm bit of both groups, so a write whose bit for
       the other group is 0 disarms that group's swap unless it has already
       been tagged to a word. A host that arms the groups one at a time
       must write both bits each time.
   * - R_SWAP_ARM written with 1 while that group's swap is armed
     - The swap takes the present R_SWAP_TIME. If the armed swap is tagged
       to a word in the same cycle, that swap goes ahead and the write arms
       a second swap at the present R_SWAP_TIME.
   * - R_SWAP_TIME written while a swap is armed
     - No effect on the armed swap, which took its time when it was armed.
   * - Swap armed with a time already passed
     - Applies before the group's next event, marker or mark operation.
   * - Kernel write during the bank clear after an eng reset
     - Written to the shadow set as usual. The clear does not refuse it.
   * - Mask write during the mask clear after an eng reset
     - OW_REG_ERROR with code 1 (ERR_IN_RESET), and nothing is written. The
       mask clear starts when the eng reset ends, lasts as long as the
       specification gives (Region of interest and rate limit, Reset) and
       sets both banks of every map to every tile in. R_LIMIT_m writes are
       served in that time. The dispatcher takes no channel word until the
       mask clear and the state-bank clear have both finished, so the first
       event after the reset meets the cleared masks.
   * - R_MERGE_WINDOW written while a head waits
     - Wait counts already running and the other group's lag are compared
       with the new window from the next cycle on.
   * - Equal times at the heads of both groups
     - Group 0 goes first.
   * - Both groups' heads waiting, output blocked by the host
     - No wait is counted. Order is kept unless the hold lasts long enough
       to put a channel in spill mode, after which the lag rule can release
       the other group.
   * - Both channels in spill mode
     - The group whose head comes second in (time, group) order is
       released once the other head is more than the window behind module
       time. The other group's words that then follow out of order carry
       the late flag.
   * - Register access into a domain in reset
     - OW_REG_ERROR with code 1. This includes a target that enters reset
       before it answers.
   * - Register access just after a domain's reset ends
     - Code 1 when the access reaches the domain's crossing in the first usb
       cycle after the release, with no effect on the domain. A normal
       response from one domain cycle plus four usb cycles after the release
       on (50 ns, 53 ns for eng). Between the two either outcome can occur.
       After a usb reset the first command is served. If a request cut off
       by that reset is still open in the target domain, the command is sent
       once that request has been answered, and the time-out counts from the
       command.
   * - Write to a read-only register
     - Acknowledged with no effect in the usb and eng domains. Code 3 in the
       hr domain. In an rx domain a counter is cleared.
   * - Counter read while it counts
     - Returns the count in the cycle the target serves the read. Later
       increments show in the next read, and none is lost.
   * - R_MASK_DROPS_m or R_LIMIT_DROPS_m read while the merger drops
     - The read takes the merger's count datapath for one cycle, in which no
       feature passes, and returns every drop made before that cycle. No
       drop is lost. R_IN_DROPS_x behaves as the row above.
   * - rx counter cleared in a cycle in which it counts
     - The clear wins, and that one count is lost.
   * - R_RX_ALIGN written while the link is locked
     - The search restarts, so lock drops and the link monitor takes it as a
       link fault: OW_STATUS reports the link down, FT_LINK_DOWN enters the
       channel, and the rx domain is held for at least 100 us before it
       relocks. The write is acknowledged or answered with code 1, depending
       on whether the hold reaches the domain before the answer leaves it.
   * - R_STATUS_CLEAR and a new link-down status together
     - The new down bit is set.
   * - Link state changes while a status word waits for the pins
     - The change is merged into the next status word, and the sequence
       number shows the gap. Both links changing together give one word.
   * - R_STATUS read after a usb reset
     - Reads 0, links down, until the next change of link state, even
       while both links are up.
   * - R_STATUS read after an hr reset
     - The up bits keep the values last reported, so they read 1 during
       the link hold that follows the reset, and no status word reports the
       hold. When the first link relocks, a status word shows it up and the
       other link down without its down bit, and the second relock sends
       one more word. A status word still crossing when the reset asserts
       can carry zeros, because the reset clears the held value, so a down
       bit in that word can be lost. Both look wrong for a host that polls
       R_STATUS.
   * - Host command and output stream
     - The command is read before the next offer. Its response goes ahead of
       status and stream words still in their sources, but after the up to
       two words already in the replay buffer.
   * - Host command while TXE# holds an offered word
     - The command is read once that offer's outcome is known. A word that
       did not move stays first in the replay buffer and is offered again
       after the read.
   * - Response and status word ready together
     - The response goes first.
   * - Two commands back to back
     - Handled in order, one at a time. The second is read while the first
       runs and starts once the host has taken the first response.
   * - Command while usb is in reset
     - Not read. The host keeps it until the reset ends.
   * - Soft reset of a domain with an access in flight to it
     - OW_REG_ERROR with code 1, unless the target's answer crossed before
       the reset reached the crossing, in which case the normal response
       is sent. A write that reached the target before the reset is undone
       by it, because every writable register returns to its reset value.
   * - R_SOFT_RESET written again while that domain is still in reset
     - The reset lasts 16 cycles of the domain's clock from the later
       request.
   * - R_SOFT_RESET of an rx domain while its link is held
     - A soft reset that reaches the domain during the hold is absorbed by
       it. The domain stays in reset until the hold has ended and then for
       its 16-cycle minimum.
   * - R_SOFT_RESET write with the usb bit set
     - OW_WRITE_ACK leaves the pins first, then the usb domain resets.
   * - R_REBOOT write with the magic value
     - The acknowledge and the PROGRAMN pulse start together. The host must
       not rely on receiving the acknowledge.
   * - R_FLASH_CTRL write while a byte shifts
     - Waits until the shifter is free, then starts and is acknowledged.
   * - R_FLASH_DATA read while a byte shifts
     - Returns bit 31 set and the bits captured so far. The byte is whole
       once a read returns bit 31 clear.
   * - R_REBOOT written while a flash byte shifts
     - The PROGRAMN pulse starts at once. The byte is not waited for.
   * - usb soft reset while a flash byte shifts or the PROGRAMN pulse runs
     - The shifter stops and the flash chip select rises at once, so the
       byte is cut short. The PROGRAMN pulse ends at once.
   * - Mono source switch with a mask loaded
     - The masks and limits belong to group 0, not to a channel, and stay in
       force across the switch. Both channels' copies of the mask take every
       host write and every swap of group 0, so the new source's events are
       tested against the same banks from its first issued event on. Its
       drops count in its own R_IN_DROPS_x. Words discarded at the switch
       count in R_DISCARDS_x only.
   * - R_SOURCE written twice before the switch takes effect
     - The value present at the old source's next issued marker counts.
   * - Full-time word older than the channel's time
     - Issued at the channel's time, so engine time never moves back.
   * - Source switch during a backlog on the old source
     - Takes effect at the old source's next issued marker, which comes
       after the words queued ahead of it.
   * - Source switch during a backlog on the new source
     - The new source's queued words older than engine time are discarded
       and counted in R_DISCARDS_x.
   * - Source switch to a channel whose link is down
     - The switch completes at the new channel's FT_SOURCE_START if its time
       is at or after the switch time, and otherwise at the channel's next
       marker or full-time word at or after it. The markers go on every
       4 us while the link is down, so engine time keeps moving, and events
       follow once the link is up again.
   * - Source switch away from a channel whose link is down
     - Takes effect at the old channel's next marker, within 4 us.
   * - R_SOURCE written while a switch is in progress
     - The switch in progress completes first. If the value then differs
       from the source in use, the next switch starts at the new source's
       first issued marker.
   * - Several full-time words due on one channel together
     - They are written one group at a time ahead of waiting events, in the
       order FT_POST_RESET, FT_INPUT_LOSS, FT_LINK_DOWN, FT_LINK_UP.
   * - FT_LINK_DOWN or FT_LINK_UP due while the queue is full
     - The group is dropped whole and counted as three words in
       R_DROPS_x, and FT_INPUT_LOSS follows when room returns. The status
       word is sent as usual.
   * - Source start and eng reset on one channel together
     - The post-reset group goes first, and the source-start group follows
       it. A source start waits for the end of a full-time group already
       being sent.
   * - Link down on one sensor in the stereo image
     - The down channel's markers keep coming every 4 us, so the other
       group is not held. Register accesses to that rx domain get code 1.
   * - Link loss on one sensor with masks loaded
     - Masks, limits, pass counts and drop counters are kept, since only an
       eng reset clears them. The down channel's markers and its
       FT_LINK_DOWN and FT_LINK_UP marks pass as always, and its
       R_IN_DROPS_x stops while no event arrives. After the relock its
       events are tested against the same masks. The limit windows follow
       feature time, which the down channel's markers keep moving, so the
       first feature after the relock counts in the window that holds its
       time. The other group's masks and limits are not touched.
   * - R_RING_LIMIT_x written while the ring holds words or is full
     - The register takes the value at once, and the ring applies it the
       next time it is empty. Both ring pointers then restart at burst 0. A
       smaller size does not cut a full ring short, and a larger one gives
       no room until the ring has drained.
   * - R_RING_PEAK_x or R_RING_WORDS_x read in the cycle a word enters the
       ring
     - The value read trails the ring by one or more cycles, so that word
       may not be in it.
   * - R_RING_PEAK_x cleared while the ring holds words
     - The peak restarts from the current count.
   * - hr registers read while the hr domain is in reset
     - OW_REG_ERROR with code 1, as for every domain. The ring status and the
       training result restart from zero when the reset ends, and
       R_RING_LIMIT_x returns to 65535.
   * - Spill write and spill read due together
     - The write goes first. A read that the controller has not yet taken
       is withdrawn when a write falls due, and the write is requested in
       the next cycle.
   * - Spill read while a capture check is due
     - The read waits until both check slices are done, or after a failed
       check until a sweep passes, which may take retries 1 ms apart in
       state 8. Writes are still taken.
   * - Spill write and a check slice or sweep step due together
     - The write goes first. A slice or step starts only while no write is
       presented and not in the two cycles after a burst ends.
