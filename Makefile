# Hornbeam-SF build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench early model lock

all: ci

# check the locked limits and the bench on both levels
lock:
	signoff lock

bench:
	signoff run signoff/hsf_bank.toml --only lock,design,bench --out build/signoff/ci_bank
	signoff run signoff/hsf_top.toml --only lock,design,bench --out build/signoff/ci_top

include model/model.mk
-include flow/flow.mk
