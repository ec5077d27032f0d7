.DEFAULT_GOAL := place

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include tb/gate/gate.mk
include tb/bench.mk

.PHONY: place test signoff cases model-tests function clean

place: lane-place top-place

test:
	scripts/run_tests.sh

signoff:
	scripts/run_signoff.sh

cases:
	python3 model/gen_cases.py

model-tests:
	python3 -m pytest -q tests/model

function:
	signoff run signoff/lzw_lane.toml --only lock,design,bench,coverage,mutants --out build/function/lzw_lane
	signoff run signoff/grebe_lzw.toml --only lock,design,bench,coverage,mutants --out build/function/grebe_lzw

clean:
	rm -rf build/*
