# Release 1.3 servo re-seed, patched into a copy of the released sources

RESEED_DIR     := build/eco
RESEED_SOURCE  := $(RESEED_DIR)/source
RESEED_PATCHES ?= eco/spec.patch eco/bench.patch
RESEED_TEST    ?= servo_reseed
RESEED_SIM     := $(RESEED_DIR)/sim

.PHONY: reseed-source reseed-sim reseed-defect

# Copy the tracked files as they stand in this clone, then apply the patches in order
reseed-source:
	@rm -rf $(RESEED_SOURCE) && mkdir -p $(RESEED_SOURCE)
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(RESEED_SOURCE)
	@for patch in $(RESEED_PATCHES); do \
	  echo "reseed-source: applying $$patch"; \
	  patch -p1 -d $(RESEED_SOURCE) --batch --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done

# One bench run of the copy, for work on a single case. The C++ is built at
# -O0, in about a minute instead of the sign-off build's quarter of an hour.
reseed-sim: reseed-source $(CELL_MODELS)
	@mkdir -p $(RESEED_SIM)
	cd $(RESEED_SOURCE) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	  --top-module meldorf_iwf_tb -Mdir $(CURDIR)/$(RESEED_SIM)/obj \
	  $$($(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tb/fakeram_256x128.sv $(CURDIR)/$(CELL_MODELS) > $(CURDIR)/$(RESEED_SIM)/build.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(RESEED_SIM)/build.log; exit 1; }
	cd $(RESEED_SOURCE) && $(CURDIR)/$(RESEED_SIM)/obj/Vmeldorf_iwf_tb +test=$(RESEED_TEST) +period_ns=0.904224 \
	  > $(CURDIR)/$(RESEED_SIM)/$(RESEED_TEST).log 2>&1 || true
	@grep -v '^- ' $(RESEED_SIM)/$(RESEED_TEST).log | tail -12
	@test "$$(grep -v '^- ' $(RESEED_SIM)/$(RESEED_TEST).log | grep -v '^$$' | tail -1)" = "BENCH PASS"

# The lasting step of the re-seed cases on the released RTL must fail, with the servo rejecting the
# whole step and SERVO_LOCKED still 1
reseed-defect:
	@mkdir -p $(RESEED_DIR)
	@if $(MAKE) --no-print-directory reseed-sim RESEED_PATCHES="eco/spec.patch eco/bench.patch" RESEED_TEST=servo_reseed \
	      > $(RESEED_DIR)/defect.log 2>&1; then \
	  echo "reseed-defect: the step case passed on the released RTL"; exit 1; \
	elif grep -q 'after the step: 24 samples rejected, 0 accepted, SERVO_LOCKED 1' $(RESEED_SIM)/servo_reseed.log; then \
	  echo "reseed-defect: the released servo rejects the whole step"; \
	  grep -E 'after the step' $(RESEED_SIM)/servo_reseed.log; \
	  echo "reseed-defect: $$(grep -c 'BENCH FAIL' $(RESEED_SIM)/servo_reseed.log) BENCH FAIL lines"; \
	else \
	  echo "reseed-defect: the step case failed in another way, see $(RESEED_SIM)/servo_reseed.log"; exit 1; \
	fi
