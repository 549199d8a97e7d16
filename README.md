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
| `formal/` | Murphi models (`make model`), equivalence proofs (`make equiv`) |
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
| `make equiv` | the equivalence proofs of the planted faults F10, F17 and F23 and of the spill ring against its form before the ready split (`formal/equiv.py`, `formal/ring_equiv.sh`) |
| `make cases` | regenerates `tests/cases/` |

Stages are redone when the content of their inputs changes. The tools are those of the machine
image: yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13,
g++ 12 and Python 3. Debian packages are installed by the scripts: `python3-docutils` and
`python3-pil` for the document check and the placement picture, and `rumur` for `make model`.
`make release` also runs line coverage (`scripts/coverage.sh`), the smoke test on the synthesized
netlist (`tb/netlist/run.sh`) and the multiboot image (`scripts/multiboot.sh`, ecpmulti).

## Release 1.1

Release 1.1 is commit 74926c6. Every figure in this section comes from one `make release` run of
it on a clean clone with an empty build folder and an empty HOME
(`runs/2026-12-22-release-74926c6`, 52 minutes). It ended `34 passed, 0 failed` with four listed
known misses, and both images meet every clock, hold and crossing on all four seeds. Commit
2a5f470 after it rewrites one simulation assertion for Icarus and changes no synthesized logic.

Changes since release 1.0 (commit cc8ad58):

- Every bridge pin is registered in its I/O cell (DATA, BE, TXE#, RXF#, WR#, RD#, OE# and the
  driver of each DATA and BE pad), usb_clk reaches those registers through the upper-right PLL fed
  back after its global buffer, and a two-word replay drives again each word that the chip did not
  take. `pnr/io_figures.py` fails any routed run with a bridge pin whose register sits in the
  fabric. The bridge's logic has rows 1 to 3 to itself, a slice beside it takes its stream ready,
  and RXF# reaches the pad drivers through one LUT.
- The stereo merger's held count is replaced by the lag rule: a group leads when the other group's
  head is lower in (time, group) order, more than the merge window behind module time, and the
  other group's channel is in spill mode.
- The issue model takes each fire-mask FIFO pop from the run and returns the credit in that cycle.
- Each channel hands its words to the hr to eng crossing through a slice flushed at an eng
  restart, the spill ring forms its next state for both values of the controller's ready, and the
  dispatcher keeps each channel's upper time plus one in a register for the marker unwrap.
- The crossing FIFO has overflow and underflow assertions and a unit test of its own at the clock
  ratios it meets, the spill testbench reaches the full sweep after a failed local sweep, and the
  HyperRAM model fails on an unwritten word handed to the ring.

Met:

- Both images build from one source, pack and produce bitstreams on all four seeds, with every
  port pinned.
- Both images meet every clock, hold too, on seeds 1 to 4. The least margins are eng_clk
  75.11 MHz (mono seed 2) and hr_clk 101.86 MHz (stereo seed 2), and usb_clk is at least
  104.65 MHz.
- All 41 bridge ports that need an I/O register have it in all eight runs, and the bridge budget
  worked from the routed design leaves 2.70 ns setup and 0.40 ns hold on the inputs and 3.35 and
  3.15 ns on the outputs, with the chip, board, buffer and PLL figures assumed
  (`doc/rates.rst`, USB FIFO bridge).
- Every crossing is synchronized and bounded in all eight runs (at most 8.06 of 10.00 ns), and
  both CK-enable transfers take at most 1.79 of 2.30 ns.
- In the one-sided 50 ms spill run, with B firing from the start, every group-1 feature leaves
  within 124.4 us and every marker within 125.0 us against 200 us. The short stereo case
  tb_lead_stereo in CI shows the same within 113.3 us.
- Both host-hold runs match the issue model on every counter.
- The sustained, dense, rate and burst runs pass in both images (latency at most 1.2 us mono and
  1.8 us stereo at 25 Mev/s per sensor). Line coverage is 97.9% of 1,306 RTL lines against 90%.
  The netlist smoke test passes in both images, and the multiboot image builds in both.

Not met, with the reasons in the known issues:

- The mono and two-sided 50 ms spill runs do not drain their backlogs before the runs end,
  because the bridge asserts WR# on one edge in two and these scenes' feature output exceeds what
  it carries (known issue 12). They and their drain steps are the four listed known misses.
- Group 1's latency bound beside a backlog is 185.8 us, but a swap with its clear pass in the same
  interval (204.3 us) and an untrained HyperRAM (217 us) exceed 200 us (known issue 11).
- The LUT estimate (known issue 2) and the HyperRAM's 140 MB/s usable in a 100 us window (known
  issue 3).

## Region mask and rate limit (release 2.0, not met yet)

The region-of-interest mask and the per-map rate limit are built in the dispatcher and the output
merger on main, with the specification, interface and formats of `doc/`, the design review rows D2
to D5, and 20 short cases of both images that compare the output and every drop counter with the
model. Both units stay within a tenth of their LUT4 at commit 21177c9 and within their block RAM
(synthesis of c653abf):

| Unit | Image | LUT4 | Baseline | Bound | EBR |
|---|---|---|---|---|---|
| Dispatcher | mono | 3,337 | 3,150 | 3,465 | 2 of 4 |
| Dispatcher | stereo | 4,375 | 4,123 | 4,535 | 2 of 4 |
| Output merger, bridge, register bus | mono | 3,062 | 2,835 | 3,118 | 7 of 10 |
| Output merger, bridge, register bus | stereo | 3,818 | 3,495 | 3,844 | 8 of 10 |

The first release run of the change, of commit c653abf (`runs/2026-12-22-release-c653abf`), meets
every clock in stereo on seeds 1, 2 and 4, but mono misses eng_clk on seeds 1 to 3 (74.01 to
74.13 MHz, the dispatcher's register request pipeline into its take decision) and hr_clk on seed 4
(98.45 MHz, inside HyperRAM controller A). The dense neighbour bursts stall no cycle with or
without the left half of every map masked, and the mask drops 127,116 events before issue in mono.
A second round on commit f12106c met every clock on mono seeds 1 and 2 and missed eng_clk on mono
seed 3 and stereo seed 1 (`runs/2026-12-22-pnr-mask-round2`). The release run of commit a5eeb67
(`runs/2026-12-23-release-a5eeb67`), which gives the crossing's write-stage flag and the reset tree
power-up values, meets every clock on mono seeds 1 and 3, so mono meets the release rule, but
stereo misses eng_clk on seeds 1 and 4 (74.52 and 74.76 MHz) and rx_a_clk on seed 3 (99.19 MHz),
and seed 2 did not finish placement. Release 2.0 is therefore not met (known issue 14).

## Release 1.0

Release 1.0 was commit cc8ad58 (`runs/2026-12-21-release-cc8ad58`, 50 minutes, `29 passed, 0
failed` with two listed misses). Both images met every clock, hold and crossing on all four
seeds, with the bridge's pins in fabric flops and the host-hold idle counts above the issue model.

## Status

Each figure below names the commit or run it comes from. The release run of release 1.1
(`make release`, `runs/2026-12-22-release-74926c6`) is of commit 74926c6, and the first release
run with the region mask and rate limit (`runs/2026-12-22-release-c653abf`) of commit c653abf.
`.ci/run` on a clean clone of 773a58d (release 1.1 with this file) with an empty HOME passed
(`71 passed, 0 failed`). On a clean clone of 752137e, with the mask and limit, it ended
`90 passed, 1 failed`: 44 planted faults were caught and none missed, but F22 could not run
because the mask added six copies of its statement, and commit 970e74d anchors it again (caught
by unit_output when run alone). Later commits register the dispatcher's R_SOURCE write flag
(f12106c) and pass the drop counter file to the coverage runner (9002b1b), and `.ci/run` passed
on a clean clone of 5cd88bf with an empty HOME in 29 minutes beside place-and-route runs
(`91 passed, 0 failed`, 45 planted faults caught, none missed). Commit a5eeb67 gives the hr to eng
crossing's write-stage flag and the reset tree defined power-up values and adds two cases that fill
a crossing from a random power-up state; `.ci/run` on a clean clone of it with an empty HOME passed
in 28 minutes (`93 passed, 0 failed`, 45 planted faults caught, none missed), and its release run
(`runs/2026-12-23-release-a5eeb67`) meets the release rule in mono but not in stereo (known issue
14). The commits after it change only documents and run records; `.ci/run` on a clean clone of
7dd991a, which records that run, passed too (`93 passed, 0 failed`, 45 planted faults caught).

| Item | State | Evidence |
|---|---|---|
| Both images from one source at full size (4 maps, 25 lanes each, 160x120), with the HyperRAM controllers and spill rings | built | `rtl/`, `synth/synth.sh` |
| Region-of-interest mask and per-map rate limit | built in the dispatcher and merger; 20 top-level cases of both images compare the output and every drop counter with the model; three closure rounds recorded, timing not met in stereo (place-and-route row below, known issue 14) | `doc/specification.rst`, CI `tb_roi_*`, `unit_dispatcher`, `unit_output`, `runs/2026-12-23-release-a5eeb67` |
| Lint (Verilator `-Wall`) of both images | passes | CI `lint_mono`, `lint_stereo` |
| Bit-exact model, floating-point reference, issue model, model unit tests | passes | CI `model_tests`, `model/snn_figures` |
| Unit testbenches: engine, dispatcher, shell (with the crossing FIFO's burst testbench at 100 to 75, 75 to 100 and drifting 100 MHz), output (the merger's lead entry and end at their exact cycles, the bridge against a strict host with TXE# toggling every cycle, held in mid-burst and on a response's last word, RXF# rising in a command, status words under a hold, and the I/O-register structure check), register outcomes, spill ring with controller and HyperRAM model (closed eye, re-centring, the full sweep after a failed local sweep at 40 Mev/s), HyperRAM controller | pass | CI `unit_*` |
| Top-level testbench against the model, 60 short cases of both images with a strict host model (takes a word only with WR# and its own TXE# low at one edge, drives DATA, TXE# and RXF# 1 to 7 ns after the edge); two of them start every register and memory without reset or power-up value at random and fill a channel's hr to eng crossing to its 1,024 words under a host hold | all pass | CI `tb_*`, `tb_crossing_full_mono`, `tb_crossing_full_stereo` |
| Input-to-feature latency and marker latency, to the bridge pins | checked in every case, 200 us limit in the sustained ones, on group 1 of the one-sided spill run and in tb_lead_stereo | CI, `runs/` |
| Four-state Icarus runs | pass | CI `icarus_mono`, `icarus_stereo`, `icarus_capture` |
| Synthesis and packing of both images | pass | CI `synth_*`, `pack_*` |
| Pin check, seen to fail on seven bad inputs | passes | CI `pin_check`, `pin_check_bad_input` |
| Growth of the dispatcher and output unit against the baseline of commit 21177c9, seen to fail on five bad baselines | within a tenth in both images with the mask and limit built: dispatcher 3,337 of 3,465 (mono) and 4,375 of 4,535 (stereo) LUT4, output unit 3,062 of 3,118 and 3,818 of 3,844, EBR 2 of 4 and 7 and 8 of 10 (synthesis of c653abf) | CI `growth_check`, `growth_check_bad_input`, `runs/2026-12-21-mask-baseline` |
| Planted faults, anchored by statement text, in RTL, constraints (F1 to F3, F6) and flow settings (F41) | 45 caught, 0 missed (CI run of 5cd88bf); 4 equivalent (F10, F17, F23, F39); 4 retired (F7, F26, F29, F37); F51 to F53 in the mask test, the window test and the swap-pending refusal | CI `faults`, `tests/faults/table.tsv` |
| Equivalence proofs of F17 and F23 (with F28 and F43 shown to differ), of F10 on the dispatcher of df38e60, and of the spill ring against its form before the ready split | pass | CI `equiv`, release steps `equiv_history`, `ring_equiv` |
| Murphi models of the lane pipeline and dispatcher and of the spill queue as built | pass: 14,688,793 and 9,225,200 states (commit 7bc2207, not rerun since) | `make model` (outside CI) |
| Per-unit utilization beside the estimates | reported, estimate missed (known issue 2) | CI `utilization_*` |
| Place and route of both images on four seeds | release 1.1 (74926c6): met on all four seeds in both images; with the mask (a5eeb67): mono met on seeds 1 and 3, stereo met on no seed (eng_clk 74.52 and 74.76 MHz, rx_a_clk 99.19 MHz, seed 2 stopped in strict legalisation) | `runs/2026-12-22-release-74926c6`, `runs/2026-12-23-release-a5eeb67` |
| Hold, every crossing bounded, both CK-enable transfers within a quarter period less the PLL phase error, and every bridge pin in its I/O cell | met in all eight runs of 74926c6 and in the seven finished runs of a5eeb67 (crossings at most 4.82 of 10.00 ns, CK enables at most 1.75 of 2.30 ns) | `pnr/path_check.py`, `pnr/io_figures.py`, `runs/2026-12-22-release-74926c6`, `runs/2026-12-23-release-a5eeb67` |
| Full-length runs: 10 ms at 25 Mev/s per sensor, 10 ms of feature output at 25 M/s or more, dense bursts, 40 Mev/s burst, host backpressure | pass in both images, every dispatcher counter equal to the issue model | `runs/2026-12-22-release-74926c6` |
| Full-length 50 ms spill runs at 40 Mev/s: mono, both sensors, and A only with B firing from the start | no word lost in any; the one-sided run passes with group 1 within 125.0 us; the mono and two-sided runs end with their backlogs not drained (known issue 12) | `runs/2026-12-22-release-74926c6` |
| Line coverage of the RTL by the testbenches | 97.8% of 1,423 lines, against 90% (release run of a5eeb67; 97.9% of 1,306 in that of 74926c6) | release step `coverage` |
| Smoke test on the synthesized netlist | passes in both images (25 and 26 checks, release run of a5eeb67) | release steps `netlist_*` |
| Multiboot image with ecpmulti | builds and checks its layout in both images | release steps `multiboot_*` |
| I/O timing budgets: sensor link, both HyperRAMs, USB bridge, configuration flash | in `doc/rates.rst`; the bridge meets setup and hold with its assumed chip figures | `doc/rates.rst` |

### Place and route

Twenty-two rounds, each recorded with its causes and fixes in `runs/` (`pnr/pnr.sh <image> <seed>`,
static placer, router2 with timing-driven rip-up, no allow-fail option). The table below is the
release run of commit 74926c6, release 1.1, with the bridge's region in rows 1 to 3 alone
(`pnr/round_table.py`, written to `build/pnr_table.md`). The later rounds with the region mask,
the latest of which is the release run of a5eeb67, are in the region mask section above and known
issue 14.

| Clock | Target MHz | Mono 1 | Mono 2 | Mono 3 | Mono 4 | Stereo 1 | Stereo 2 | Stereo 3 | Stereo 4 |
|---|---|---|---|---|---|---|---|---|---|
| eng_clk | 75 | 77.18 | 75.11 | 75.47 | 79.16 | 76.75 | 80.19 | 83.42 | 77.82 |
| hr_clk | 100 | 109.52 | 104.21 | 106.33 | 106.94 | 105.11 | 101.86 | 103.31 | 103.28 |
| rx_a_clk | 100 | 112.20 | 112.02 | 117.43 | 120.83 | 117.36 | 125.60 | 126.04 | 106.70 |
| rx_b_clk | 100 | 105.71 | 109.88 | 137.17 | 107.85 | 125.63 | 122.04 | 107.76 | 118.18 |
| usb_pll_clk | 100 | 104.65 | 111.73 | 115.77 | 109.04 | 106.97 | 111.21 | 116.04 | 106.91 |
| hr_clk90 | 100 | 696.86 | 617.28 | 625.78 | 650.20 | 736.92 | 726.74 | 881.06 | 726.74 |
| Hold and crossings | | pass | pass | pass | pass | pass | pass | pass | pass |

Both images meet the release rule on all four seeds. After packing, stereo seed 1 uses 68,611
LUT4 (82%) and mono seed 1 66,703 (80%).

The earlier rounds are the release runs of 4d38de9 (stereo seeds 1 to 3 stopped in strict
legalisation, `runs/2026-12-22-release-4d38de9`), dc6c1d6, cc8ad58 (release 1.0), 7763dbd,
b180577, 2478da4, 803903f and 08a4ace (`runs/2026-12-21-release-1.0`), and
`runs/2026-12-21-pnr-round6` to `-round17` and `runs/2026-12-20-pnr-seed1-*`.

### Utilization (synthesis in the release run, commit 74926c6)

| Unit | LUT4 | estimate | EBR | MULT18 |
|---|---|---|---|---|
| Lane engines (4 x 25 lanes with state banks) | 36,772 | 26,000 | 100 | 100 |
| Kernel stores and window addressing | 9,436 | 4,800 | 0 | 0 |
| Dispatcher | 3,181 | 2,500 | 0 | 0 |
| Sensor receivers, pooling, timestamps | 3,106 | 3,600 | 2 | 0 |
| HyperRAM controllers and spill queues | 5,380 | 3,400 | 14 | 0 |
| Output merger, bridge, register bus | 2,871 | 3,000 | 6 | 0 |
| Link monitor, status, reboot | 782 | 1,200 | 0 | 0 |
| Clocks and top-level glue | 49 | 0 | 0 | 0 |
| Total, mono | 61,577 | 44,500 | 122 | 100 |

Figures are LUT4 equivalents per unit from `scripts/utilization.py` on the mono synthesis (stereo
totals 63,219 LUT4, 123 EBR, with the dispatcher at 4,130 and the output unit at 3,540). CI prints
the table for both images on every run, and `scripts/growth_check.py` holds the dispatcher and the
output unit to a tenth over the baseline of commit 21177c9 (3,150 and 2,835 in mono, 4,123 and
3,495 in stereo).

### Model figures

From `snn_figures` (model/snn_figures.cpp) on generated scenes against the floating-point
reference: mean absolute potential error 0.9 to 3.0 and 98.4% to 99.9% of the reference's spikes
matched, depending on kernel and tick. The issue model follows the RTL's issue rules (take
sharing between channels, idle cycles at time words, swap gaps, credits) and predicts the
dispatcher's counters cycle for cycle from the stamped stream, the take cycles and the fire-mask
FIFO pops of the run. A 40 Mev/s backlog drains at 61.2 Mev/s in mono and, with both channels
backlogged, at 36.2 Mev/s per group in stereo, where the two channels share 75 M takes/s, when the
output keeps up. Details are in `doc/rates.rst`.

### Full-length runs

All from the release run of commit 74926c6 (`runs/2026-12-22-release-74926c6`), on the bit-level
LVDS head models with drifting clocks, the HyperRAM models with a 2.8 ns eye, the strict host model
and the bit-exact model:

- 10 ms at 25 Mev/s per sensor passes in both images, feature latency at most 1.2 us (mono) and
  1.8 us (stereo), marker latency at most 13.5 and 13.7 us, against the 200 us limit.
- The dense rate runs pass in both images, every group equal to the model, latency at most 1.9 us
  (mono) and 4.7 us (stereo), and the dispatcher's counters equal the issue model's exactly.
- With host holds, every counter equals the issue model's (R_IDLE_A 480,645 in mono).
- Dense neighbour bursts pass in both images; in stereo both rings take the backlog (peaks 26,761
  and 27,086 words).
- 50 ms at 40 Mev/s on A with B at 25 Mev/s from the start and the host free: no lost word, both
  groups equal to the model with the late flag masked, group 1's features at most 124.4 us and its
  markers at most 125.0 us behind, peak 451,461 words in A's ring, HyperRAM A 146.2 MB/s averaged
  over the burst and 150.5 MB/s peak in 100 us, A's backlog gone 28.48 ms after the burst.
- 50 ms at 40 Mev/s, mono, host held 6 of every 10 us during the burst: no word lost or dropped,
  but the ring peaks at 1,464,345 words and still holds 1,055,365 when the run ends, with engine
  time 46 ms behind module time (known issue 12).
- 50 ms at 40 Mev/s on both sensors with 120 ms of sustained input after it: no word dropped, but
  B's ring peaks at 2,618,188 words and engine time on B is 65.6 ms behind when the run ends
  (known issue 12).
- The averages over the burst come from `scripts/hyperram_load.py` on the runs' HyperRAM traces,
  and the backlog time from `scripts/drain_time.py` on the bridge output (release step
  drain_spill_40m_25m_stereo): the last marker more than 200 us behind module time, less the end
  of the burst.

## Known issues

Each item stays here until it is fixed or met; none of them is waived.

1. **Timing margins are thin.** In the release run of 74926c6 every run meets, but the least
   margins are eng_clk 75.11 MHz (mono seed 2) and hr_clk 101.86 MHz (stereo seed 2). Closure
   relies on nextpnr's timing-driven rip-up, which nextpnr 0.11.1 marks experimental. The static
   placer places without regions, and its strict legalisation, which searches around each cell's
   unconstrained position and rips up other cells once its radius has grown, did not finish on
   stereo seeds 1 to 3 of 4d38de9 while the bridge's region shared rows with engines 0 and 1, and
   on stereo seed 2 of a5eeb67 (still there 136 minutes later, when the step's 150-minute limit
   stopped it) with the bridge's rows to itself, so the separate rows do not prevent it. The heap placer, which keeps the
   regions, found no legal site for a dispatcher flop in stereo.
2. **The LUT estimate is missed.** Synthesis gives 61,577 LUT4 (mono) and 63,219 (stereo) against
   44,500, and 66,703 and 68,611 after packing (80% and 82% of the device; release run of
   74926c6). The lanes' carry chains (generator, rounding add, saturation) and the kernel store's
   forwarding match account for most of it. The HyperRAM controllers and spill queues take 5,380
   against 3,400.
3. **HyperRAM load.** The controller's bursts as built (82 cycles for a write, 83 for a read of
   128 bytes) give 155.9 and 154.1 MB/s, so the bus carries up to 150.5 MB/s in a 100 us window,
   above the specification's 140 MB/s usable. Averaged over the 50 ms burst the load is 146.2 MB/s
   with A alone and the host free (release run of 74926c6), against the specification's 130 MB/s
   worst case. The derivation is in `doc/rates.rst` (Burst size, HyperRAM load).
4. **The issue model takes the fire-mask FIFO pops from the run.** Under host holds every counter
   now matches exactly, but the model does not predict the output side: it returns each credit in
   the cycle the run's tap log shows the pop, so it cannot give idle counts for a run not yet made.
   It also leaves out source switches, engine resets and busy engines.
5. **Bridge I/O timing rests on assumed figures.** The budget meets setup and hold with the chip's
   clock-to-out (1.0 to 7.0 ns), setup (1.0 ns) and hold, the board (0.5 ns a trace), the input
   buffers of the clock and data pins within 0.2 ns of each other and the PLL phase error (0.2 ns)
   all assumed. The input hold margin (0.40 ns) depends on the buffer match. nextpnr gives every
   top I/O cell the same figures and the global network no delay, so the routed delays cannot
   show skew between pins. The bridge knows which register write resets the usb domain by its
   address and bit.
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
   needed, only that it is safe; several short cases produce few features, so their comparison
   rests mostly on markers; the merger's exact-cycle checks read internal signals and cover the
   lead end only after the first lead of a scenario; the crossing FIFO's overflow and underflow
   are checked in simulation only, and a bounded proof was not retried; the full-sweep case
   closes the HyperRAM model's eye rather than moving it; the HyperRAM model's rule for which
   unwritten reads reach the ring is positional in top-level runs (one or two extra words past a
   ring burst are read and dropped, and counted); the proofs of F10 and of the spill ring read
   older files from git history (commits df38e60 and d657e83), so they fail on a shallow clone and
   run as release steps, not in CI; the link-monitor proofs start from reset; F39 is equivalent by
   the language rule that writes past an array's range are ignored; the rx_b synchronizers cross
   from receiver B without a stage and are bounded by the crossing table only (at most 5.74 of
   10.00 ns in the release run of 74926c6); the I/O-register check in the unit tests reads yosys's
   structure, and the routed check in `pnr/io_figures.py` is the one that sees placement. Only the
   two crossing_full cases start from a random power-up state, each with one seed (the mono case
   was also run with seeds 1 to 15 outside CI); every other case, the unit tests, the coverage
   build and the netlist run start every flop and memory without reset or power-up value at zero,
   so a check or count that rests on such a flop elsewhere is not exercised. The crossing-fill
   check reads an internal count and cannot run on the netlist.
9. **Swap times.** A swap time must lie within 2^31 us (35.8 minutes) of module time, because
   times compare in serial-number order.
10. **Release run.** The release run of commit 74926c6 ended `34 passed, 0 failed` with four
   listed known misses (known issue 12). The release run of a5eeb67, with the region mask, failed
   pnr_table and crossing_table besides the four known misses, because stereo met on no seed
   (known issue 14). The release runs of c653abf, 4d38de9, dc6c1d6, cc8ad58 (release
   1.0), 7763dbd, b180577, 2478da4, 803903f and 08a4ace are kept as records. An earlier start of
   the same steps on commit 21177c9 was stopped when the disk filled.
11. **Group 1's latency bound beside a backlog has two exceptions.** With the lag rule group 1
   leads once A's channel spills with A's head more than the window behind, and the rates
   document bounds group 1's latency at 185.8 us against 200 us (A's lag at spill entry, 4,625
   words at 26 M words/s, plus the path). A swap with its clear pass on group 1 in the same
   interval gives 204.3 us, and an untrained HyperRAM, which keeps A in bypass until its queue is
   full, gives up to 217 us. Neither is covered by a test. In tb_lead_stereo group 1 was held up
   to 113.3 us, a few microseconds short of the 118 us that B's bypass queue holds at 25 Mev/s,
   so a small timing change would put B into spill mode too.
12. **The backlog drains slower than derived when features are dense.** With its pins in the I/O
   cells the bridge sees TXE# a cycle late and asserts WR# on one edge in two, which carries
   50 M words/s with TXE# always low and less under the host model's TXE# gaps (the mono run's
   drain implies about 35 M words/s), against the 25 M feature events per second of the
   specification. The mono and two-sided spill scenes produce about one feature per event, so
   after their bursts the output, not the engine, sets the drain: in the release run of 74926c6
   the mono run ends with 1,055,365 words still in the ring (engine time 46 ms behind), and the
   two-sided run with B 65.6 ms behind. No word is lost. Full rate would need the
   chip to keep TXE# low for at least two edges, which the host model does not guarantee; a word
   offered before the previous outcome is known can be taken out of order. The two runs and their
   drain steps are listed release misses.
13. **Bridge placement depends on its region.** With the bridge region removed the estimate after
   legalisation gave usb_pll_clk 72.29 MHz, and with engines 0 and 1 starting at row 10 the design
   no longer legalised (`runs/2026-12-22-release-4d38de9`). Rows 1 to 3 for the bridge alone met
   on all eight seeds of 74926c6, but no further trial of the region's size was run.
14. **Region-of-interest mask and rate limit: release 2.0 not met.** The mask and the limit are
   built as specified: two mask copies in the dispatcher (one per channel) with the input-side
   drop, R_IN_DROPS_x, the host write's read-modify-write, the 1,024-cycle clear after an eng
   reset and the ERR_SWAP_PENDING and ERR_IN_RESET refusals, and a copy in the merger with the
   window limit, the per-map counts in one distributed RAM behind one incrementer, and the swap
   applied one step per map. The 20 tb_roi cases pass in both images, and planted faults F51 to
   F53 in the mask test, the window test and the refusal are caught. In the release run of
   c653abf, the first round of closure, stereo met on seeds 1, 2 and 4 with eng_clk at most
   75.92 MHz, and mono missed eng_clk on seeds 1 to 3 at 74.01 to 74.13 MHz on paths from the
   dispatcher's register request pipeline into its take decision and its read data, and hr_clk
   on seed 4 (98.45 MHz). A second round on commit f12106c, which registers the dispatcher's
   R_SOURCE write flag, met every clock on mono seeds 1 and 2 but missed eng_clk on mono seed 3
   (74.07 MHz) and stereo seed 1 (74.49 MHz) in the dispatcher's word decode
   (`runs/2026-12-22-pnr-mask-round2`). The release run of a5eeb67, whose power-up values for the
   crossing and the reset tree changed the netlists, is the third round: mono meets every clock on
   seeds 1 and 3 and misses eng_clk on seeds 2 and 4 (73.73 and 74.86 MHz), and stereo misses
   eng_clk on seeds 1 and 4 (74.52 and 74.76 MHz), on paths from the word decode into group 1's
   push, and rx_a_clk on seed 3 (99.19 MHz, one 4.31 ns route in receiver A), while seed 2 did not
   finish placement (`runs/2026-12-23-release-a5eeb67`). The dispatcher's region was not grown
   for the mask, and that is the next step. Out of context the mono dispatcher reaches 95.8 to
   99.0 MHz and the mono merger 97.4 MHz against the aim of 100 MHz. In that run coverage failed because its runner
   did not pass the drop counter file (fixed since), and netlist_stereo was killed for memory
   (rerun alone afterwards, it passed with 26 checks).
   Weaknesses: the merger's expander and the dispatcher's take wait in every cycle that writes a
   mask word, because the block RAM does not define a read of a word its other port writes, and
   no test makes a lookup meet such a write (the mask copy's model returns a wrong word if one
   does); the dispatcher's event, stall, scrub, idle and discard counts now sit in distributed
   RAM and read 0 during the clear; the D2 cases rely on the traffic rate to place the refused
   writes between the two swaps; the limit cases rely on module time starting 2,573 ns after
   power-on; the testbench places an accepted write at its reg_valid cycle; the drop counters are
   compared only at the end of each case; the output unit is within 26 LUT4 of its bound in
   stereo.
