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

Release 1.0 is commit 08a4ace. Every figure in this section comes from one `make release` run of
it on a clean checkout with an empty build folder (`runs/2026-12-21-release-1.0`, 92 minutes,
`26 passed, 3 failed` with two known misses), except two runs repeated on later commits that
changed only the testbench (known issue 10).

Met:

- Both images build from one source, pack and produce bitstreams on every seed that finished,
  with every port pinned (HyperRAM A in bank 6, HyperRAM B in bank 3).
- Mono meets every clock, hold too, on the committed seed 1 and on seeds 3 and 4.
- Hold is met and every clock crossing is synchronized and bounded in all seven routed runs, and
  both CK-enable transfers stay inside a quarter period less the PLL phase error (1.2 to 1.8 ns
  against 2.3 ns).
- The full-length runs show the stated rates: 10 ms at 25 Mev/s per sensor (latency at most
  1.2 us mono, 1.7 us stereo, against 200 us), 10.4 ms of feature output at 25 M/s or more in
  both images with the dispatcher's counters equal to the issue model, dense bursts, a 40 Mev/s
  burst, and the three 50 ms spill runs at 40 Mev/s with no lost word and every group equal to
  the model (backlog gone 40.74 ms after the burst in mono and 110.88 ms with both sensors;
  the healthy sensor's latency at most 51.0 us while the other drains).
- Line coverage 98.2% of 1,258 RTL lines against 90%; the smoke test on the synthesized netlist
  passes in both images; the multiboot image builds and checks its layout in both images.

Not met, with the reasons in the known issues:

- Stereo timing closure: hr_clk reaches 94.74, 89.06 and 99.04 MHz on seeds 1, 2 and 4, eng_clk
  73.30 MHz on seed 2, and seed 3 did not finish strict legalisation (known issue 1).
- The host-hold runs' idle counter against the issue model (known issue 4), the LUT estimate
  (known issue 2), the HyperRAM's 140 MB/s usable in a 100 us window (known issue 3), and the
  bridge's I/O timing budget with its assumed chip figures (known issue 5).

## Status

Each figure below names the commit or run it comes from. CI (`make test`) ran every check of this
table on a clean checkout of commit 1b2d2a2 with an empty HOME in about 20 minutes on this machine
(63 steps, `63 passed, 0 failed`). The release run (`make release`, `runs/2026-12-21-release-1.0`)
is of commit 08a4ace. Commits between them change only the testbench's check lookup, the dense
stereo case's expectation and documents, and the two release runs they touch were repeated on
them. Later commits change only documents, `runs/`, the reasons in
`scripts/release_known_misses.txt` and this file.

| Item | State | Evidence |
|---|---|---|
| Both images from one source at full size (4 maps, 25 lanes each, 160x120), with the HyperRAM controllers and spill rings | built | `rtl/`, `synth/synth.sh` |
| Lint (Verilator `-Wall`) of both images | passes | CI `lint_mono`, `lint_stereo` |
| Bit-exact model, floating-point reference, issue model, model unit tests | passes | CI `model_tests`, `model/snn_figures` |
| Unit testbenches: engine, dispatcher, shell, output (with the merger's first and held releases at their exact cycles), register outcomes, spill ring with controller and HyperRAM model (closed eye at start-up and after a failed check, the re-centring sweep), HyperRAM controller (RESET# length, guard taps) | pass | CI `unit_*` |
| Top-level testbench against the model, 34 short cases of both images, with both HyperRAM models trained for real (2.8 ns eye, drift within the allowance), one with HyperRAM B's eye closed from power-up | all pass | CI `tb_*` |
| Input-to-feature latency, from the link word's last bit to the bridge pins | checked in every case, 200 us limit in the sustained ones and on the healthy group of the one-sided spill run | CI, `runs/` |
| Four-state Icarus runs: no unknown control output after reset, and an unknown capture failing training | pass | CI `icarus_mono`, `icarus_stereo`, `icarus_capture` |
| Synthesis and packing of both images | pass | CI `synth_*`, `pack_*` |
| Pin check (every port has a pin and I/O standard, banks and their VCCIO, each HyperRAM in one DQS group, clock pins), seen to fail on seven bad inputs | passes | CI `pin_check`, `pin_check_bad_input` |
| Planted faults, anchored by statement text, three or more caught, in RTL, constraints (F1 to F3, F6) and flow settings (F41) | 33 caught, 0 missed; 4 equivalent (F10, F17, F23, F39); 4 retired because their statement is gone (F7, F26, F29, F37) | CI `faults`, `tests/faults/table.tsv` |
| Murphi models of the lane pipeline and dispatcher and of the spill queue as built | pass: 14,688,793 and 9,225,200 states (commit 7bc2207, not rerun since) | `make model` (outside CI) |
| Per-unit utilization beside the estimates | reported, estimate missed (known issue 2) | CI `utilization_*` |
| Place and route of both images on four seeds | mono meets every clock, hold and crossing on seeds 1, 3 and 4; stereo misses hr_clk on seeds 1, 2 and 4 (best 99.04 MHz) and its seed 3 did not finish strict legalisation | `runs/2026-12-21-release-1.0`, known issue 1 |
| Hold, every crossing bounded, and both CK-enable transfers within a quarter period less the PLL phase error | met in all seven routed runs of the release | `pnr/path_check.py`, `runs/2026-12-21-release-1.0` |
| Full-length runs: 10 ms at 25 Mev/s per sensor, 10 ms of feature output at 25 M/s or more, dense bursts, 40 Mev/s burst, host backpressure | pass in both images, except the backpressure runs' idle counter against the issue model (known issue 4) | `runs/2026-12-21-release-1.0` |
| Full-length 50 ms spill runs at 40 Mev/s: mono, both sensors, and A only with B healthy | all three pass with no lost word and every group equal to the model; the healthy group's latency is at most 51.0 us against 200 us (the one-sided run repeated on commit 1b2d2a2) | `runs/2026-12-21-release-1.0` |
| Line coverage of the RTL by the testbenches | 98.2% of the 1,258 lines that carry Verilator line points, against 90% | release step `coverage` |
| Smoke test on the synthesized netlist | passes in both images on the sustained_25m cases (22 and 23 checks, each group equal to the model) | release steps `netlist_*` |
| Multiboot image with ecpmulti, seen to fail on bad inputs | builds and checks its layout in both images | release steps `multiboot_*` |
| I/O timing budgets: sensor link, both HyperRAMs, USB bridge, configuration flash | in `doc/rates.rst`; the bridge misses setup with its assumed chip figures (known issue 5) | `doc/rates.rst` |

### Place and route

Thirteen rounds, each recorded with its causes and fixes in `runs/` (`pnr/pnr.sh <image> <seed>`,
static placer, router2, no allow-fail option). The latest is the release run of commit 08a4ace,
with HyperRAM B in bank 3 beside sensor B, channel B and its controller in the lower right,
receiver regions beside the sensor pins, and the CK-enable copies registered on hr_clk beside
their pads (`pnr/round_table.py`, written to `build/pnr_table.md`):

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 83.30 | 72.70 (fail) | 87.34 | 89.64 | 79.21 | 73.30 (fail) | none | 82.22 |
| hr_clk | 100 | 101.05 | 108.25 | 104.85 | 106.27 | 94.74 (fail) | 89.06 (fail) | none | 99.04 (fail) |
| rx_a_clk | 100 | 133.23 | 122.80 | 120.22 | 138.26 | 122.84 | 125.09 | none | 110.88 |
| rx_b_clk | 100 | 118.12 | 108.60 | 113.92 | 121.61 | 120.25 | 113.97 | none | 112.92 |
| usb_clk | 100 | 109.40 | 141.94 | 123.58 | 131.04 | 111.78 | 135.74 | none | 130.60 |
| hr_clk90 | 100 | 883.39 | 619.96 | 566.89 | 726.74 | 881.06 | 736.92 | none | 881.06 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | none | pass |

Mono meets the release rule (seed 1 and at least one other). Stereo does not, and its seed 3
stayed in the static placer's strict legalisation for 52 minutes and was stopped. The stereo rx_b_clk miss of the twelfth round (84.8 to 88.3 MHz) is gone
with the receiver regions, and the CK-enable transfers route in 1.2 to 1.5 ns against their
2.3 ns limit in stereo seed 1. After packing, stereo seed 1 uses 68,395 LUT4 (82%) and mono seed 1
66,266 (79%).

The rounds since HyperRAM B moved are `runs/2026-12-21-pnr-round11` (pins only, on the tenth round's
netlists), `runs/2026-12-21-pnr-round12` (the tenth round's named RTL fixes and channel B's
midway stage; mono met on seeds 1 and 4) and the release run. Earlier rounds are in
`runs/2026-12-20-pnr-seed1-*` and `runs/2026-12-21-pnr-round6` to `-round10`.

### Utilization (synthesis in the release run, commit 08a4ace)

| Unit | LUT4 | estimate | EBR | MULT18 |
|---|---|---|---|---|
| Lane engines (4 x 25 lanes with state banks) | 36,772 | 26,000 | 100 | 100 |
| Kernel stores and window addressing | 9,448 | 4,800 | 0 | 0 |
| Dispatcher | 3,149 | 2,500 | 0 | 0 |
| Sensor receivers, pooling, timestamps | 3,112 | 3,600 | 2 | 0 |
| HyperRAM controllers and spill queues | 5,126 | 3,400 | 14 | 0 |
| Output merger, bridge, register bus | 2,736 | 3,000 | 6 | 0 |
| Link monitor, status, reboot | 762 | 1,200 | 0 | 0 |
| Total, mono | 61,112 | 44,500 | 122 | 100 |

Figures are LUT4 equivalents per unit from `scripts/utilization.py` on the mono synthesis
(stereo totals 62,939 LUT4, 123 EBR). CI prints the table for both images on every run.

### Model figures

From `snn_figures` (model/snn_figures.cpp) on generated scenes against the floating-point
reference: mean absolute potential error 0.9 to 3.0 and 98.4% to 99.9% of the reference's spikes
matched, depending on kernel and tick. The issue model follows the RTL's issue rules (take
sharing between channels, idle cycles at time words, swap gaps, credits) and predicts the
dispatcher's counters cycle for cycle from the stamped stream and the take cycles. A 40 Mev/s
backlog drains at 61.2 Mev/s in mono and, with both channels backlogged, at 36.2 Mev/s per group
in stereo, where the two channels share 75 M takes/s. Details are in `doc/rates.rst`.

### Full-length runs

All from the release run of commit 08a4ace (`runs/2026-12-21-release-1.0`), on the bit-level LVDS
head models with drifting clocks, the HyperRAM models with a 2.8 ns eye, the host model and the
bit-exact model:

- 10 ms at 25 Mev/s per sensor passes in both images, latency at most 1.2 us (mono) and 1.7 us
  (stereo) against the 200 us limit.
- Feature output at 25 M/s or more at the bridge for 10.4 ms (peak 30.3 M/s) passes in both
  images, every group equal to the model, latency at most 1.4 us (mono) and 4.7 us (stereo). The
  dispatcher's stall, event, scrub, operation and idle counters equal the issue model's exactly.
- With host holds, R_IDLE_x exceeds the issue model (known issue 4); every other check passes.
- Dense neighbour bursts pass in both images; in stereo both rings take the backlog (peaks 26,762
  and 27,088 words) because the input exceeds the stereo take rate.
- 50 ms at 40 Mev/s, mono, host held 6 of every 10 us during the burst: no lost word, output equal
  to the model, peak ring occupancy 842,724 words (derived 0.75 M), HyperRAM 130.1 MB/s averaged
  over the burst and 149.6 MB/s peak in 100 us, backlog gone 40.74 ms after the burst (derived
  42 ms).
- 50 ms at 40 Mev/s on both sensors with 120 ms of sustained input after it: no lost word, both
  groups equal to the model, peaks of 860,850 and 860,871 words, 129.4 MB/s averaged and 134.2 MB/s
  peak on each HyperRAM, backlog gone 110.88 ms after the burst.
- 50 ms at 40 Mev/s on A with B at 25 Mev/s and the host free: no lost word, both groups equal to the
  model with the late flag masked, B's latency at most 51.0 us against 200 us, A's features up to
  9.03 ms late and flagged late (1,403,482 words), peak 369,779 words in A's ring, HyperRAM A
  147.4 MB/s averaged over the burst and 150.5 MB/s peak, A's backlog gone 23.74 ms after the
  burst (repeated on commit 1b2d2a2, known issue 10).

## Known issues

Each item stays here until it is fixed or met; none of them is waived.

1. **Stereo timing closure is not met.** Three rounds since HyperRAM B moved to bank 3, each with
   its named fixes, leave stereo hr_clk short: best 99.68 MHz (twelfth round, seed 4) and 99.04
   MHz in the release run (seed 4), with 94.74 MHz on the committed seed 1. The limits are in the
   controllers themselves: controller A's sweep bookkeeping (window length and candidate flags
   into the run registers' enables, 10.56 ns, with 2 to 2.5 ns routes inside the crowded lower-left
   corner), its training compare into the candidate flags (11.23 ns), and, in seed 4, the hr reset
   reaching controller B's local reset copy in one hop across the device (9.64 ns of routing). The
   sweep logic changes once per 34-cycle step and could be staged, and the reset copy could take
   a midway stage like the rest of channel B's shared signals; neither is done. eng_clk misses in
   one seed of each image (72.70 and 73.30 MHz) on dispatcher paths whose last route into a
   high-fanout enable takes 3 to 4 ns. Stereo seed 3 of the release run did not finish the static
   placer's strict legalisation in 52 minutes and was stopped. That legaliser moves only the cell
   it places, never the other flop of a slice, so a dense region without a slice free of other
   control sets can hold it; this happened with every region that held a rare control set (the
   CK-enable regions with an hr_clk90 flop, the midway region on the lanes) and was fixed each
   time by removing that region, but seed 3's cause is not found. Mono meets every clock on seeds
   1, 3 and 4. Every round is in `runs/`.
2. **The LUT estimate is missed.** Synthesis gives 61,112 LUT4 (mono) and 62,939 (stereo) against
   44,500, and 66,266 and 68,395 after packing (79% and 82% of the device). The lanes' carry chains
   (generator, rounding add, saturation) and the kernel store's forwarding match account for most
   of it. The HyperRAM controllers and spill queues take 5,126 against 3,400 since the local
   re-centring sweep and the registered ring flags.
3. **HyperRAM load.** The controller's bursts as built (82 cycles for a write, 83 for a read of
   128 bytes) give 155.9 and 154.1 MB/s, so the bus carries up to 150.5 MB/s in a 100 us window,
   above the specification's 140 MB/s usable. Averaged over the 50 ms burst the load is 130.1 MB/s
   in the mono run and 147.4 MB/s with A alone and the host free (release run), against the
   specification's 130 MB/s worst case. The derivation is in `doc/rates.rst` (Burst size, HyperRAM
   load). The testbench's own drain figure is the ring's last emptying, which is the end of the
   input in every run, so the drain times are read from the bridge output instead (marker lag
   below 200 us).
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
   an array's range are ignored; channel B's hr reset and the rx_b synchronizers into the link
   monitor cross the device without a stage and are bounded only by the crossing report.
9. **Swap times.** A swap time must lie within 2^31 us (35.8 minutes) of module time, because
   times compare in serial-number order.
10. **Release run.** In the release run of commit 08a4ace two steps failed on the testbench, not on
   the design: the dense stereo case expected no spill although its input exceeds the stereo take
   rate, and the one-sided 50 ms run reported no model comparison result because the check lookup
   died of SIGPIPE under pipefail, although the comparator had passed it. Both were fixed (commits
   2a669e4 and 1b2d2a2) and those two runs repeated on the fixed commits, with the same RTL.
