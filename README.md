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
| `make release` | every full-size run of `scripts/release_steps.txt` |
| `make model` | installs rumur and runs both Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` |

Stages are redone when the content of their inputs changes. The tools are those of the machine
image: yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13,
g++ 12 and Python 3. Debian packages are installed by the scripts: `python3-docutils` and
`python3-pil` for the document check and the placement picture, and `rumur` for `make model`.

## Status

Each figure below names the commit it comes from. CI (`make test`) runs every check of this table
on a clean checkout of commit 5707cd9 in about 12 minutes on this machine (48 passed, 0 failed).

| Item | State | Evidence |
|---|---|---|
| Both images from one source at full size (4 maps, 25 lanes each, 160x120) | built | `rtl/`, `synth/synth.sh` |
| Lint (Verilator `-Wall`) of both images | passes | CI `lint_mono`, `lint_stereo` |
| Bit-exact model, floating-point reference, model unit tests | passes | CI `model_tests`, `model/snn_figures` |
| Unit testbenches (engine, dispatcher, shell, output) | pass | CI `unit_*` |
| Top-level testbench against the model, 24 short cases of both images with drifting clocks, framing errors, link drops, resets of every domain, swaps, source switches and host backpressure | all pass | CI `tb_*` |
| Four-state Icarus run, no unknown control output after reset | passes (20 us per image) | CI `icarus_mono`, `icarus_stereo` |
| Synthesis and packing of both images | pass | CI `synth_*`, `pack_*` |
| Pin check (every port has a pin and I/O standard, banks, voltages, clock pins), seen to fail on bad inputs | passes | CI `pin_check`, `pin_check_bad_input` |
| Planted faults, three or more caught, one of them in the constraints | 9 caught, 1 equivalent, 2 retired (line moved) | CI `faults`, `tests/faults/table.tsv` |
| Murphi models of the lane pipeline and dispatcher and of the spill queue | pass | `make model` (outside CI) |
| Per-unit utilization beside the estimates | reported, estimate missed | CI `utilization_*` |
| Place and route of both images, seed 1, with the floorplan | three rounds, timing not met | `runs/` |
| Hold and crossing report on the routed netlist | hold met, crossings bounded | `runs/`, `pnr/path_check.py` |
| HyperRAM controller and spill ring | not built | known issues |
| Bitstream packing (ecppack) of the routed images | packs | each round in `runs/` |
| Full-length runs: 10 ms at 25 Mev/s per sensor | pass in both images | `runs/2026-12-20-full-length-sustained` |
| Full-length dense run, 50 ms burst, coverage, netlist smoke test, four seeds | failing or not run | known issues |

### Place and route, seed 1

Three rounds, each recorded with its causes and fixes in `runs/` (`pnr/pnr.sh <image> 1`,
static placer, router2, no allow-fail option). The latest is of commit b795b36:

| Clock | Target MHz | Mono | Stereo | Best so far |
|---|---|---|---|---|
| eng_clk | 75 | 76.49 | 60.21 (fail) | mono 77.43, stereo 62.14 |
| hr_clk | 100 | 96.59 (fail) | 86.43 (fail) | 96.88 |
| rx_a_clk | 100 | 111.02 | 112.02 | 112.02 |
| rx_b_clk | 100 | 88.27 (fail) | 110.61 | 110.61 (mono best 96.10) |
| usb_clk | 100 | 136.11 | 110.88 | 136.57 |
| hr_clk90 | 100 | 279.02 | 376.22 | 412.20 |

After packing, mono uses 61,293 LUT4 (73%), 52,933 FF, 118 DP16KD, 100 MULT18X18D and 93 I/O;
stereo 62,836 LUT4 (75%), 54,716 FF and 119 DP16KD. A small picture of each placement is in
`runs/`.

Hold is met in every domain and every crossing enters a synchronizer, a memory read or held data
within its bound (`pnr/path_check.py` on the routed netlist and SDF; clock networks taken as
ideal, as nextpnr models them).

### Utilization (synthesis, commit 7d81657)

| Unit | LUT4 | estimate | EBR | MULT18 |
|---|---|---|---|---|
| Lane engines (4 x 25 lanes with state banks) | 36,772 | 26,000 | 100 | 100 |
| Kernel stores and window addressing | 9,424 | 4,800 | 0 | 0 |
| Dispatcher | 3,122 | 2,500 | 0 | 0 |
| Sensor receivers, pooling, timestamps | 2,969 | 3,600 | 2 | 0 |
| Spill queues (on-chip bypass only) | 1,208 | 3,400 | 10 | 0 |
| Output merger, bridge, register bus | 2,564 | 3,000 | 6 | 0 |
| Link monitor, status, reboot | 439 | 1,200 | 0 | 0 |
| Total, mono | 56,504 | 44,500 | 118 | 100 |

Figures are LUT4 equivalents per unit from `scripts/utilization.py` on the mono synthesis
(stereo totals 57,999 LUT4, 119 EBR). CI prints the table for both images on every run.

### Model figures

From `snn_figures` (model/snn_figures.cpp) on generated scenes against the floating-point
reference: mean absolute potential error 0.9 to 3.0 and 98.4% to 99.9% of the reference's spikes
matched, depending on kernel and tick. The stall rule predicts no stall cycles on dense
neighbour bursts in either image and a guaranteed rate of 68.2 Mev/s per group, set by markers
and scrubs. Details are in the specification.

### Full-length runs

`runs/2026-12-20-full-length-sustained` (commit 5155519): 10 ms at 25 Mev/s on each sensor passes in both images
(every event in order, within 50 us of being sent, outputs equal to the model); a 5 ms dense
run near 40 Mev/s on both sensors loses counted words in the bypass queues (known issue 3 and 4).

## Known issues

Each item stays here until it is fixed or met; none of them is waived.

1. **Timing closure is not met.** Three rounds of fixes on seed 1 have not closed every clock in
   either image. Best figures: eng_clk 77.43 MHz in mono (met) and 62.14 MHz in stereo, limited
   by the stereo merger's head selection and the output FIFO's full flag; hr_clk 96.88 MHz,
   limited by handshake depth between the channel's read side, the bypass queue and the
   crossings; rx_b_clk 96.10 MHz in mono, limited by the receiver's register decode (registered
   in fc3c7b2, not yet placed). The table above and `runs/` give every round.
2. **The LUT estimate is missed.** Synthesis gives about 56,500 LUT4 (mono) and 58,000 (stereo)
   against 44,500, and 61,000 to 62,700 after packing (73% and 75% of the device). The lanes'
   carry chains (generator, rounding add, saturation) and the kernel store's shared forwarding
   match account for most of it; the dispatcher is 3,300 to 4,400 against 2,500.
3. **HyperRAM controller and spill ring are not built.** The I/O cells and pins are in place.
   Words beyond the 4,096-word on-chip bypass queue are dropped, counted and followed by an
   input-loss word, so a 50 ms burst at 40 Mev/s is not absorbed, and the HyperRAM capture
   budget has not been checked in a placed run.
4. **Dispatcher throughput.** One channel word is taken per cycle across both channels, and each
   marker costs five idle issue cycles. In the stereo image the two channels share 75 Mw/s, so
   dense input near 40 Mev/s on both sensors overflows the bypass queues
   (`long_dense_stereo`, under Full-length runs). The model's issue simulation predicts
   68.2 Mev/s per group;
   the RTL's bound is about 61 Mev/s.
5. **Kernel write during a pending swap.** The write is held with its acknowledge until 16
   cycles after OP_SWAP; when the swap waits longer than the register crossing's time-out, the
   host sees ERR_TIMEOUT although the write still lands.
6. **Not run yet:** four-seed place and route, line coverage of the testbench (target 90%), the
   smoke test on the synthesized netlist and the 50 ms burst full-length run. `make release`
   lists the place-and-route and full-length steps; coverage and the netlist smoke test have no
   step yet. The input-to-feature latency (200 us) is derived in the specification but not yet
   measured by the testbench.
7. **Unchecked device behaviour:** reboot to the golden image after a failed primary image
   (PROGRAMN and the flash) cannot be run here.
8. **Verification weaknesses:** the Murphi lane model's deadlock check is a bounded-wait
   invariant, not a liveness proof; the top-level testbench accepts losses inside 100 us before
   and 300 us after a soft reset; several short cases produce few feature words, so their
   comparison rests mostly on markers; the Icarus four-state run covers 20 us after reset; the
   stereo merge across the 2^32 us time wrap is covered by reasoning only.
9. **Swap times.** A swap time must lie within 2^31 us (35.8 minutes) of module time, because
   times compare in serial-number order.
