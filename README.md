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

STATUS-TABLE

## Known issues

KNOWN-ISSUES
