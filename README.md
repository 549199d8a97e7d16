# tywyn-snn event-camera feature module

SystemVerilog for the event-camera feature module on one LFE5U-85F-7 in CABGA554. Two sensor heads
arrive over source-synchronous LVDS, are pooled from 320x240 to 160x120, stamped in microseconds,
queued, and dispatched in a fixed order to four 25-lane engines. Each engine holds one 160x120 map
of 18-bit neuron entries in 25 interleaved block RAMs and runs a 5x5 convolutional spiking layer
with lazy leak, stochastic rounding and saturating adds. Feature events leave over a 32-bit
synchronous FIFO bridge that also carries the host's register bus.

One source builds two images, chosen by the top-level parameter `STEREO`:

- mono (`STEREO=0`): one sensor, selected by a register, feeds all four maps;
- stereo (`STEREO=1`): sensor A feeds maps 0 and 1, sensor B maps 2 and 3, and the two output
  streams are merged in time order.

The design is described in `doc/` (start at `doc/index.rst`). The C++ bit-exact model in `model/`
is the reference for every feature word and every error and rate figure.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `pkg` shared constants, `common` crossings, `shell` receivers, stamping, queues, monitor, clocks and resets, `dispatch`, `engine`, `output` merger and bridge, `top` |
| `constraints/` | pins, I/O standards and clock constraints (LPF) |
| `synth/`, `pnr/` | synthesis, place-and-route, floorplan, timing and placement reports |
| `model/` | bit-exact model, floating-point reference, figures tool, unit tests |
| `tb/` | top-level testbench, cell models, unit testbenches, Icarus four-state run |
| `tests/` | stimulus generator, case files, planted-fault table |
| `formal/` | Murphi models (`make model`) |
| `doc/` | specification, interface, design review, hand-off |
| `runs/` | records of decisive place-and-route runs |

## Build and test

The test command, run by CI:

```
make test
```

It installs the Debian packages it needs (`scripts/install_deps.sh`), then runs every check in
`scripts/ci_steps.txt` in parallel and ends with one `N passed, M failed` line. Logs go to
`build/logs/`. Other targets:

| Target | What it does |
|---|---|
| `make synth` | yosys `synth_ecp5 -nowidelut` of both images into `build/<image>/synth` |
| `make pnr SEED=n` | nextpnr-ecp5 of both images with the floorplan, SDF, report and placement picture |
| `make release` | every full-size run of `scripts/release_steps.txt`, with each step's result and minutes in `build/release_summary.md` and the place-and-route table and seed rule in `build/pnr_table.md` |
| `make model` | installs rumur and runs both Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` |

Stages are redone when the content of their inputs changes. The tools are those of the machine
image: yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13,
g++ 12 and Python 3. Debian packages are installed by the scripts: `python3-docutils` and
`python3-pil` for the document check and the placement picture, and `rumur` for `make model`.
`make release` also runs line coverage (`scripts/coverage.sh`), the smoke test on the synthesized
netlist (`tb/netlist/run.sh`) and the multiboot image (`scripts/multiboot.sh`, ecpmulti).

## Release 1.0

Release 1.0 is commit cc8ad58. Every figure in this section comes from one `make release` run of
it on a clean clone with an empty build folder and an empty HOME (`runs/2026-12-21-release-cc8ad58`,
50 minutes, `29 passed, 0 failed` with the two known misses of known issue 4).

Met:

- Both images build from one source, pack and produce bitstreams on every seed, with every port
  pinned (HyperRAM A in bank 6, HyperRAM B in bank 3), and every run of both images leaves the
  static placer's strict legalisation within minutes.
- Both images meet every clock, hold too, on the committed seed 1 and on seeds 2, 3 and 4.
- Hold is met and every clock crossing is synchronized and bounded in all eight routed runs, and
  both CK-enable transfers stay inside a quarter period less the PLL phase error (at most 1.78 ns
  against 2.30 ns).
- The full-length runs show the stated rates: 10 ms at 25 Mev/s per sensor (latency at most
  1.2 us mono, 1.8 us stereo, against 200 us), 10.4 ms of feature output at 25 M/s or more in
  both images with the dispatcher's counters equal to the issue model, dense bursts, a 40 Mev/s
  burst, and the three 50 ms spill runs at 40 Mev/s with no lost word and every group equal to
  the model (backlog gone 40.76 ms after the burst in mono and 111.11 ms with both sensors; the
  healthy sensor's feature latency at most 51.1 us while the other drains, though its markers
  were held up to 335 us early in the burst, known issue 11).
- Line coverage 98.3% of 1,282 RTL lines against 90%; the smoke test on the synthesized netlist
  passes in both images; the multiboot image builds and checks its layout in both images.

Not met, with the reasons in the known issues:

- The host-hold runs' idle counter against the issue model (known issue 4), the LUT estimate
  (known issue 2), the HyperRAM's 140 MB/s usable in a 100 us window (known issue 3), and the
  bridge's I/O timing budget with its assumed chip figures (known issue 5).
- The 200 us latency for the healthy sensor's group while the other group's lag grows: its
  markers were held up to 335 us in the one-sided spill run (known issue 11).
- Timing margins are thin (eng_clk 75.92 MHz and hr_clk 101.67 MHz at the least), and closure
  relies on nextpnr's experimental timing-driven rip-up (known issue 1).

## Status

Each figure below names the commit or run it comes from. The release run (`make release`,
`runs/2026-12-21-release-cc8ad58`) is of commit cc8ad58. Later commits add run records and
documents and change no RTL, constraint, flow setting or test. `.ci/run` (which runs `make test`)
passed on a clean clone of a343e1d, which holds the release run's record, with an empty HOME in 14
minutes (63 steps, `63 passed, 0 failed`, 36 planted faults caught). Later commits change only
this file and drop an unused set from `pnr/crossing_table.py`, after which its cases in
`pnr/tests/run.sh` passed again (41 passed, 0 failed).

| Item | State | Evidence |
|---|---|---|
| Both images from one source at full size (4 maps, 25 lanes each, 160x120), with the HyperRAM controllers and spill rings | built | `rtl/`, `synth/synth.sh` |
| Lint (Verilator `-Wall`) of both images | passes | CI `lint_mono`, `lint_stereo` |
| Bit-exact model, floating-point reference, issue model, model unit tests | passes | CI `model_tests`, `model/snn_figures` |
| Unit testbenches: engine, dispatcher, shell, output (with the merger's first and held releases at their exact cycles), register outcomes, spill ring with controller and HyperRAM model (closed eye at start-up and after a failed check, the re-centring sweep), HyperRAM controller (RESET# length, guard taps), in both controller testbenches train_done pulses at least three cycles apart, which the sweep's registered step compare needs, and in the dispatcher testbench the registered source-switch compare equal to the present one in every cycle | pass | CI `unit_*` |
| Top-level testbench against the model, 34 short cases of both images, with both HyperRAM models trained for real (2.8 ns eye, drift within the allowance), one with HyperRAM B's eye closed from power-up | all pass | CI `tb_*` |
| Input-to-feature latency, from the link word's last bit to the bridge pins | checked in every case, 200 us limit in the sustained ones and on the healthy group of the one-sided spill run | CI, `runs/` |
| Four-state Icarus runs: no unknown control output after reset, and an unknown capture failing training | pass | CI `icarus_mono`, `icarus_stereo`, `icarus_capture` |
| Synthesis and packing of both images | pass | CI `synth_*`, `pack_*` |
| Pin check (every port has a pin and I/O standard, banks and their VCCIO, each HyperRAM in one DQS group, clock pins), seen to fail on seven bad inputs | passes | CI `pin_check`, `pin_check_bad_input` |
| Planted faults, anchored by statement text, three or more caught, in RTL, constraints (F1 to F3, F6) and flow settings (F41) | 36 caught, 0 missed; 4 equivalent (F10, F17, F23, F39); 4 retired because their statement is gone (F7, F26, F29, F37) | CI `faults`, `tests/faults/table.tsv` |
| Murphi models of the lane pipeline and dispatcher and of the spill queue as built | pass: 14,688,793 and 9,225,200 states (commit 7bc2207, not rerun since) | `make model` (outside CI) |
| Per-unit utilization beside the estimates | reported, estimate missed (known issue 2) | CI `utilization_*` |
| Place and route of both images on four seeds | both images meet every clock, hold and crossing on all four seeds | `runs/2026-12-21-release-cc8ad58` |
| Hold, every crossing bounded, and both CK-enable transfers within a quarter period less the PLL phase error | met in all eight routed runs of the release | `pnr/path_check.py`, `runs/2026-12-21-release-cc8ad58` |
| Full-length runs: 10 ms at 25 Mev/s per sensor, 10 ms of feature output at 25 M/s or more, dense bursts, 40 Mev/s burst, host backpressure | pass in both images, except the backpressure runs' idle counter against the issue model (known issue 4) | `runs/2026-12-21-release-cc8ad58` |
| Full-length 50 ms spill runs at 40 Mev/s: mono, both sensors, and A only with B healthy | all three pass with no lost word and every group equal to the model; the healthy group's feature latency is at most 51.1 us against 200 us, but its markers were held up to 335 us (known issue 11) | `runs/2026-12-21-release-cc8ad58` |
| Line coverage of the RTL by the testbenches | 98.3% of the 1,282 lines that carry Verilator line points, against 90% | release step `coverage` |
| Smoke test on the synthesized netlist | passes in both images on the sustained_25m cases (22 and 23 checks, each group equal to the model) | release steps `netlist_*` |
| Multiboot image with ecpmulti, seen to fail on bad inputs | builds and checks its layout in both images | release steps `multiboot_*` |
| I/O timing budgets: sensor link, both HyperRAMs, USB bridge, configuration flash | in `doc/rates.rst`; the bridge misses setup with its assumed chip figures (known issue 5) | `doc/rates.rst` |

### Place and route

Nineteen rounds, each recorded with its causes and fixes in `runs/` (`pnr/pnr.sh <image> <seed>`,
static placer, router2 with timing-driven rip-up, no allow-fail option). The latest is the release
run of commit cc8ad58, with HyperRAM B in bank 3 beside sensor B, channel B and its controller in
the lower right on a reset taken through the midway stage, the receiver regions ending at row 44,
the CK-enable copies registered on hr_clk beside their pads, the hr register slave read in two
registered groups and mono's source-switch compare registered a stage ahead
(`pnr/round_table.py`, written to `build/pnr_table.md`):

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 81.85 | 78.00 | 75.92 | 77.02 | 87.69 | 77.32 | 81.02 | 89.03 |
| hr_clk | 100 | 106.73 | 105.26 | 107.76 | 105.00 | 105.49 | 104.73 | 106.19 | 101.67 |
| rx_a_clk | 100 | 118.02 | 130.31 | 124.94 | 125.50 | 123.64 | 125.06 | 132.42 | 115.11 |
| rx_b_clk | 100 | 125.96 | 106.02 | 128.68 | 114.74 | 130.86 | 120.44 | 129.32 | 121.91 |
| usb_clk | 100 | 134.64 | 133.58 | 128.77 | 115.90 | 120.51 | 143.64 | 140.51 | 139.74 |
| hr_clk90 | 100 | 619.58 | 726.74 | 703.23 | 728.33 | 622.28 | 600.60 | 662.69 | 725.16 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | pass | pass |

Both images meet the release rule (seed 1 and at least one other) on all four seeds. After
packing, stereo seed 1 uses 68,418 LUT4 (82%) and mono seed 1 66,271 (79%).

The rounds since HyperRAM B moved are `runs/2026-12-21-pnr-round11` (pins only),
`runs/2026-12-21-pnr-round12` (the tenth round's named RTL fixes and channel B's midway stage),
`runs/2026-12-21-release-1.0` (commit 08a4ace, whose stereo seed 3 never left strict
legalisation), `runs/2026-12-21-pnr-round13` (the controller fixes, and the legalisation hang
traced to the receiver regions), `runs/2026-12-21-release-803903f` (channel B's reset through the
midway stage, the crossings' registered block RAM writes), `runs/2026-12-21-release-2478da4`
(mono met on all four seeds, stereo not on seed 1), `runs/2026-12-21-release-b180577` (the hr
slave's registered select and the controller's registered step compare),
`runs/2026-12-21-pnr-round17` (the hr slave's grouped read, and the rip-up reroute of its stereo
placements), `runs/2026-12-21-release-7763dbd` (routing with rip-up, stereo met, mono seed 1 not)
and the release run of cc8ad58. Earlier rounds are in `runs/2026-12-20-pnr-seed1-*`
and `runs/2026-12-21-pnr-round6` to `-round10`.

### Utilization (synthesis in the release run, commit cc8ad58)

| Unit | LUT4 | estimate | EBR | MULT18 |
|---|---|---|---|---|
| Lane engines (4 x 25 lanes with state banks) | 36,772 | 26,000 | 100 | 100 |
| Kernel stores and window addressing | 9,404 | 4,800 | 0 | 0 |
| Dispatcher | 3,194 | 2,500 | 0 | 0 |
| Sensor receivers, pooling, timestamps | 3,102 | 3,600 | 2 | 0 |
| HyperRAM controllers and spill queues | 5,132 | 3,400 | 14 | 0 |
| Output merger, bridge, register bus | 2,718 | 3,000 | 6 | 0 |
| Link monitor, status, reboot | 781 | 1,200 | 0 | 0 |
| Total, mono | 61,109 | 44,500 | 122 | 100 |

Figures are LUT4 equivalents per unit from `scripts/utilization.py` on the mono synthesis
(stereo totals 62,958 LUT4, 123 EBR). CI prints the table for both images on every run.

### Model figures

From `snn_figures` (model/snn_figures.cpp) on generated scenes against the floating-point
reference: mean absolute potential error 0.9 to 3.0 and 98.4% to 99.9% of the reference's spikes
matched, depending on kernel and tick. The issue model follows the RTL's issue rules (take
sharing between channels, idle cycles at time words, swap gaps, credits) and predicts the
dispatcher's counters cycle for cycle from the stamped stream and the take cycles. A 40 Mev/s
backlog drains at 61.2 Mev/s in mono and, with both channels backlogged, at 36.2 Mev/s per group
in stereo, where the two channels share 75 M takes/s. Details are in `doc/rates.rst`.

### Full-length runs

All from the release run of commit cc8ad58 (`runs/2026-12-21-release-cc8ad58`), on the bit-level
LVDS head models with drifting clocks, the HyperRAM models with a 2.8 ns eye, the host model and
the bit-exact model:

- 10 ms at 25 Mev/s per sensor passes in both images, latency at most 1.2 us (mono) and 1.8 us
  (stereo) against the 200 us limit.
- Feature output at 25 M/s or more at the bridge for 10.4 ms (peak 30.30 M/s mono, 30.26 M/s
  stereo) passes in both images, every group equal to the model, latency at most 1.4 us (mono)
  and 4.7 us (stereo). The dispatcher's stall, event, scrub, operation and idle counters equal the
  issue model's exactly.
- With host holds, R_IDLE_x exceeds the issue model (known issue 4); every other check passes.
- Dense neighbour bursts pass in both images; in stereo both rings take the backlog (peaks 26,764
  and 27,088 words) because the input exceeds the stereo take rate.
- 50 ms at 40 Mev/s, mono, host held 6 of every 10 us during the burst: no lost word, output equal
  to the model, peak ring occupancy 843,196 words (derived 0.75 M), HyperRAM 130.1 MB/s averaged
  over the burst and 149.6 MB/s peak in 100 us, features up to 20.6 ms late, backlog gone 40.76 ms
  after the burst (derived 42 ms).
- 50 ms at 40 Mev/s on both sensors with 120 ms of sustained input after it: no lost word, both
  groups equal to the model, peaks of 862,743 and 862,758 words, 129.3 MB/s averaged on each
  HyperRAM and 134.9 and 134.4 MB/s peak, features up to 26.1 ms late, backlog gone 111.11 ms
  after the burst.
- 50 ms at 40 Mev/s on A with B at 25 Mev/s and the host free: no lost word, both groups equal to
  the model with the late flag masked, B's feature latency at most 51.1 us against 200 us (its
  markers up to 335 us behind early in the burst, known issue 11), peak 369,778 words in A's
  ring, HyperRAM A 147.4 MB/s averaged over the burst and 150.5 MB/s peak, A's backlog gone
  23.67 ms after the burst.
- The averages over the burst come from `scripts/hyperram_load.py` on the runs' HyperRAM traces,
  and the backlog times from `scripts/drain_time.py` on their bridge output: the last marker more
  than 200 us behind module time, less the end of the burst.

## Known issues

Each item stays here until it is fixed or met; none of them is waived.

1. **Timing closure is met with thin margins.** In the release run of cc8ad58 both images meet
   every clock, hold and crossing on all four seeds, but the least margins are small: eng_clk
   75.92 MHz against 75 (mono seed 3) and hr_clk 101.67 MHz against 100 (stereo seed 4). The
   release run of 7763dbd, one RTL change earlier, missed mono seed 1 (eng_clk 74.25 MHz on the
   source-switch compare that cc8ad58 registers, and hr_clk 99.55 MHz) and stereo seed 4 (hr_clk
   98.00 MHz), so a netlist change can move a seed across the target. The path that limited hr_clk
   in those runs, a controller's request ready, combinational from its state, into its ring's read
   withdrawal and written count, is not changed. A change left open for it is to form the ring's
   next state for both values of ready ahead of it, so that ready only selects. Closure relies on
   nextpnr's timing-driven rip-up, which nextpnr 0.11.1 marks experimental. The static placer
   places without regions and its strict legalisation adds about 94,000 (mono) and 130,000
   (stereo) to the wirelength, while the heap placer, which keeps the regions, found no legal site
   for a dispatcher flop in stereo. The floorplan was not changed for this. Stereo seed 3 of commit
   08a4ace never left the static placer's strict legalisation, because the receiver regions
   reaching row 56 shared their tiles with the lower engines' regions. With the receiver regions
   ending at row 44 every later run legalised within minutes (`runs/2026-12-21-pnr-round13`).
   Every round is in `runs/`.
2. **The LUT estimate is missed.** Synthesis gives 61,109 LUT4 (mono) and 62,958 (stereo) against
   44,500, and 66,271 and 68,418 after packing (79% and 82% of the device; release run of
   cc8ad58). The lanes' carry chains
   (generator, rounding add, saturation) and the kernel store's forwarding match account for most
   of it. The HyperRAM controllers and spill queues take 5,132 against 3,400 since the local
   re-centring sweep and the registered ring flags.
3. **HyperRAM load.** The controller's bursts as built (82 cycles for a write, 83 for a read of
   128 bytes) give 155.9 and 154.1 MB/s, so the bus carries up to 150.5 MB/s in a 100 us window,
   above the specification's 140 MB/s usable. Averaged over the 50 ms burst the load is 130.1 MB/s
   in the mono run and 147.4 MB/s with A alone and the host free (release run of cc8ad58), against
   the specification's 130 MB/s worst case. The derivation is in `doc/rates.rst` (Burst size,
   HyperRAM load). The testbench's own drain figure is the ring's last emptying, which is the end
   of the input in every run, so the drain times are read from the bridge output instead (marker
   lag below 200 us, `scripts/drain_time.py`).
4. **Issue model under host holds.** R_IDLE_x exceeds the issue model by 39,541 cycles (mono) and
   about 53,000 per channel (stereo) in the backpressure runs, because the fire-mask FIFO fills
   and the group waits for credits, which the model does not follow. Every other counter agrees
   exactly. The two steps are listed release misses (`scripts/release_known_misses.txt`). The
   model also leaves out source switches, engine resets and busy engines.
5. **Bridge I/O timing.** The bridge's pins are registered in fabric flops 40 to 100 tiles from
   the pads, not in the I/O cells. With the assumed chip figures the budget misses setup on DATA
   in (-7.81 ns), TXE# (-7.22 ns), RXF# (-6.61 ns) and the outputs (-3.29 ns), and holds the input
   hold by 0.21 ns (`doc/rates.rst`, USB FIFO bridge, twelfth round). nextpnr does not time pad
   paths against external parts, so no run fails on them. A version with every pin but TXE# in
   its I/O cell reached +1.9 ns on the outputs but failed 7 of 310 flash register reads in
   flash_update_mono and reached only 106.0 MHz on usb_clk in its one routed run, so it did not
   land. The PLL phase error in the CK-enable limit (0.2 ns) is assumed; no vendor figure was
   found.
6. **Outcomes found questionable where requests meet** (`doc/interface.rst`): after an hr reset
   R_STATUS shows a link up during its hold and a relock reports the other link down with no down
   bit, and an hr reset while a status word is crossing can lose a link-down; every R_SWAP_ARM
   write sets both groups' arms; a write of R_RX_ALIGN causes a reported link-down and a 100 us
   hold; clearing an rx counter in a cycle where it counts loses that count. They are specified as
   built and not changed.
7. **Image update and reboot.** ecpmulti chains each image's boot address to the next (primary
   to 0x400000 to 0x800000 to 0), so a PROGRAMN pulse from the primary image loads the golden
   image, not the updated primary, and a power cycle is needed after an update. Reboot to the
   golden image after a failed primary is device behaviour that cannot be run here. The flash
   model's report passes in cases that never use the flash.
8. **Verification weaknesses:** the Murphi lane model's deadlock check is a bounded-wait
   invariant, not a liveness proof, and Model B cannot show that the withdrawal of a read is
   needed, only that it is safe, because it has no clock cycles; several short cases produce few
   features (flash_update_mono 0, registers_mono 2, framing_stereo 3, source_switch_mono 9,
   burst_40m_stereo 13, the link drop, swap and corner cases 28 to 70), so their comparison rests
   mostly on markers; the merger's exact release checks cover the first release of each scenario
   and include the merger's own two and three cycles of latency, which the specification does
   not pin, and the one-cycle branch of its counts (taken while the host holds) is not exercised;
   no test reaches the full sweep that follows a failed local re-centring sweep (about 140 us of
   held reads); the crossing FIFO's new registered full flag is argued free of overflow by hand
   only (a bounded check was left undecided); F10, F17 and F23 are equivalent by induction
   proofs whose files are not in the repository, and F39 by the language rule that writes past
   an array's range are ignored; the rx_b synchronizers cross the device from receiver B to the
   hr side without a stage and are bounded only by the crossing report; the hr to eng crossings'
   registered block RAM write (cdc_fifo WRITE_STAGE) is argued by hand (the write pointer is shown
   to the read side in the cycle the word is written) and exercised by every top-level case, but
   no unit test runs the crossing with it alone; channel B's path and sensor B's half of the link
   monitor leave an hr reset a cycle after channel A's, which the reset cases exercise but no test
   checks cycle by cycle.
9. **Swap times.** A swap time must lie within 2^31 us (35.8 minutes) of module time, because
   times compare in serial-number order.
10. **Release run.** The release run of commit cc8ad58 passes every step, or fails as a listed
   known miss (known issue 4). The earlier release runs of commits 08a4ace
   (`runs/2026-12-21-release-1.0`), 803903f, 2478da4, b180577 and 7763dbd are kept as records. The
   two testbench failures of 08a4ace were fixed in commits 2a669e4 and 1b2d2a2.
11. **The healthy group can wait past 200 us while the other group's lag grows.** In the
   one-sided spill run (A at 40 Mev/s, B at 25 Mev/s) group 1's markers fall behind module time
   together with group 0's from 0.3 ms on, up to 335 us, and 791 of them leave more than 200 us
   late between 1.82 and 2.61 ms, before group 1 enters lead mode and follows module time again
   (release run of cc8ad58, read from the run's bridge output). The merger's second count, which
   releases a group behind a gradually lagging one, counts only the cycles in which the other
   group has no head, and A's backlogged channel shows a head in most cycles, so the count takes
   about 2.3 ms to reach the window. Only 4 group-1 features leave before 2.7 ms in that run, so
   its latency check on group 1 (at most 51.1 us against 200 us) does not see the hold. A scene
   in which B fires early would exceed the 200 us limit. The merger is not changed.
