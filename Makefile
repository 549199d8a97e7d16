BUILD  ?= build
IMAGES := mono stereo
SEED   ?= 1
SEEDS  ?= 1 2 3 4
JOBS   ?= $(shell nproc)

.PHONY: all test lint refmodel synth pack pnr release model equiv cases deps clean

all: test

deps:
	bash scripts/install_deps.sh

test:
	python3 scripts/run_checks.py --steps scripts/ci_steps.txt --known-misses scripts/known_misses.txt --build $(BUILD) --jobs $(JOBS)

lint:
	python3 scripts/run_checks.py --steps scripts/ci_steps.txt --build $(BUILD) --only lint_mono lint_stereo

refmodel:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

synth: $(foreach image,$(IMAGES),$(BUILD)/$(image)/synth/synth.json)

$(BUILD)/%/synth/synth.json: rtl/files.f $(shell cat rtl/files.f) synth/synth.sh
	bash synth/synth.sh $* $(BUILD)/$*/synth

pack: synth
	for image in $(IMAGES); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/$$image/synth/synth.json \
	    --lpf constraints/snn.lpf --pack-only --log $(BUILD)/$$image/pack.log || exit 1; \
	done

pnr: synth
	status=0; for image in $(IMAGES); do \
	  NETLIST=$(BUILD)/$$image/synth/synth.json bash pnr/pnr.sh $$image $(SEED) $(BUILD)/$$image/pnr-seed$(SEED) || status=1; \
	done; exit $$status

release:
	python3 scripts/run_checks.py --steps scripts/release_steps.txt --known-misses scripts/release_known_misses.txt \
	  --build $(BUILD) --jobs $(JOBS) --summary $(BUILD)/release_summary.md

model:
	bash formal/install.sh
	bash formal/run.sh $(BUILD)/formal

equiv:
	python3 formal/equiv.py --build $(BUILD)/equiv --prove F10 F17 F23 --differ F28 F43
	bash formal/ring_equiv.sh $(BUILD)/formal/ring_equiv

cases:
	python3 tests/gen/gen_cases.py --out tests/cases

clean:
	rm -rf $(BUILD)/*
