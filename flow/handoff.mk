# Hand-off views of the routed block

HANDOFF_DIR     ?= build/handoff
HANDOFF_SOURCE  ?= $(B)
HANDOFF_RUN     ?= route-5
# The stage that builds the source files; empty to take them as they stand
HANDOFF_AFTER   ?= gds
HANDOFF_THREADS ?= 2
HANDOFF_JOBS    ?= 2
HANDOFF_MODES   := func_opt10 func_opt7 scan_shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_BROKEN  := build/handoff_broken

export HANDOFF_LIBS_SS := $(SLOW_LIBS)
export HANDOFF_LIBS_TT := $(foreach vt,$(PLACE_VT),$(call cell_libs,$(vt),TT)) $(MACRO_LIB)
export HANDOFF_LIBS_FF := $(FAST_LIBS)

HANDOFF_OPENROAD = HANDOFF_RUN=$(HANDOFF_RUN) THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-check handoff-fails handoff-pins handoff-pins-fails

# Read every view back; $(1) is the hand-off folder. Each check session
# writes its own part of the report, and a missing part is a miss.
define handoff_check
	status=0; rm -f $(1)/reports/check*.txt; \
	echo "handoff-check: abstract in OpenROAD"; \
	HANDOFF_DIR=$(1) HANDOFF_REPORT=$(1)/reports/check_lef.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl > $(1)/logs/check_lef.log 2>&1 || status=1; \
	for view in $(HANDOFF_VIEWS); do \
	  echo "handoff-check: $$view model in OpenSTA"; \
	  HANDOFF_DIR=$(1) HANDOFF_VIEW=$$view HANDOFF_REPORT=$(1)/reports/check_$$view.txt \
	    $(HANDOFF_STA) flow/handoff_check_lib.tcl > $(1)/logs/check_$$view.log 2>&1 || status=1; \
	done; \
	echo "handoff-check: corners in order"; \
	HANDOFF_DIR=$(1) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" HANDOFF_REPORT=$(1)/reports/check_corners.txt \
	  $(HANDOFF_STA) flow/handoff_check_lib.tcl > $(1)/logs/check_corners.log 2>&1 || status=1; \
	for part in lef $(HANDOFF_VIEWS) corners; do \
	  file=$(1)/reports/check_$$part.txt; \
	  if ! grep -q '^misses: 0$$' $$file 2>/dev/null; then \
	    echo "MISS check_$$part         session failed or missed, see $(1)/logs/check_$$part.log" >> $(1)/reports/check.txt; \
	    status=1; \
	  fi; \
	  grep -h '^\(ok\|MISS\) ' $$file >> $(1)/reports/check.txt 2>/dev/null; \
	done; \
	grep '^MISS' $(1)/reports/check.txt; \
	echo "handoff-check: $$(grep -c '^ok' $(1)/reports/check.txt) passed, $$(grep -c '^MISS' $(1)/reports/check.txt) failed"; \
	exit $$status
endef

handoff: $(HANDOFF_AFTER)
	@test -n "$(HANDOFF_DIR)" && test "$(abspath $(HANDOFF_DIR))" != "$(abspath $(HANDOFF_SOURCE))"
	@for file in final.odb final.gds final.v final.spef; do \
	  test -f $(HANDOFF_SOURCE)/$$file || { echo "handoff: no $(HANDOFF_SOURCE)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	@date +%s > $(HANDOFF_DIR)/work/start

	@echo "handoff: copy the routed database, GDS, netlist and SPEF of $(HANDOFF_RUN) from $(HANDOFF_SOURCE)"
	cp $(HANDOFF_SOURCE)/final.odb $(HANDOFF_DIR)/$(DESIGN).odb
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_SOURCE)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef

	@echo "handoff: abstract"
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=abstract HANDOFF_FACTS=$(HANDOFF_DIR)/work/block.tcl \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }

	@printf '%s\n' $(foreach view,$(HANDOFF_VIEWS),timing:$(view) model:$(view)) | \
	  xargs -P $(HANDOFF_JOBS) -n 1 sh -c '\
	    step=$${0%%:*}; view=$${0#*:}; mode=$${view%_*}; corner=$${view##*_}; \
	    log=$(HANDOFF_DIR)/logs/$${step}_$$view.log; \
	    echo "handoff: $$step $$mode at $$corner"; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=$$step HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_SUMMARY=$(HANDOFF_DIR)/work/$$view.summary \
	      $(HANDOFF_OPENROAD) flow/handoff.tcl > $$log 2>&1 \
	      || { echo "handoff: $$step $$view FAILED, see $$log"; exit 1; }'

	@{ printf '%-11s %-3s %9s %9s %5s %5s\n' mode corner setup hold "#set" "#hold"; \
	   for view in $(HANDOFF_VIEWS); do cat $(HANDOFF_DIR)/work/$$view.summary || exit 1; done; \
	 } > $(HANDOFF_DIR)/reports/summary.txt
	@cat $(HANDOFF_DIR)/reports/summary.txt

	@$(call handoff_check,$(HANDOFF_DIR))

	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) --source $(HANDOFF_SOURCE) \
	  --design $(DESIGN) --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)"
	@echo "handoff: done in $$(( $$(date +%s) - $$(cat $(HANDOFF_DIR)/work/start) )) s"

# Read back the views already in HANDOFF_DIR
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	@$(call handoff_check,$(HANDOFF_DIR))

# The read-back must fail on a truncated abstract and on a model that lost a
# pin, name both, and pass every other view
handoff-fails:
	@test -f $(HANDOFF_DIR)/$(DESIGN).lef || { echo "handoff-fails: no views in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)/lib $(HANDOFF_BROKEN)/work $(HANDOFF_BROKEN)/logs $(HANDOFF_BROKEN)/reports
	cp $(HANDOFF_DIR)/lib/*.lib $(HANDOFF_BROKEN)/lib/
	cp $(HANDOFF_DIR)/work/block.tcl $(HANDOFF_BROKEN)/work/
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(DESIGN).lef) / 2 )) $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BROKEN)/$(DESIGN).lef
	sed -i '/^    pin("pll_freq_update") {/,/^    }$$/d' $(HANDOFF_BROKEN)/lib/$(DESIGN)_func_opt7_TT.lib
	@if ( $(call handoff_check,$(HANDOFF_BROKEN)) ) > $(HANDOFF_BROKEN)/logs/check.log 2>&1; then \
	  echo "handoff-fails: the read-back passed broken views"; exit 1; \
	fi
	@tail -1 $(HANDOFF_BROKEN)/logs/check.log
	@for item in lef_ func_opt7_TT; do \
	  if grep -q "^MISS .*$$item" $(HANDOFF_BROKEN)/reports/check.txt; then \
	    echo "handoff-fails: the broken view was caught"; grep "^MISS .*$$item" $(HANDOFF_BROKEN)/reports/check.txt | head -3; \
	  else \
	    echo "handoff-fails: the read-back failed without naming $$item"; exit 1; \
	  fi; \
	done
	@if grep '^MISS' $(HANDOFF_BROKEN)/reports/check.txt | grep -v -e 'lef' -e 'func_opt7_TT' -e 'corners_func_opt7 '; then \
	  echo "handoff-fails: views that were not broken failed too"; exit 1; \
	fi

# Every signal pin of the abstract where the pin table puts it
handoff-pins:
	$(PYTHON) flow/compare_pins.py $(PIN_TABLE) $(HANDOFF_DIR)/$(DESIGN).lef

# The comparison must fail on a table with one pin moved by a track
handoff-pins-fails:
	@mkdir -p $(HANDOFF_BROKEN)
	awk '$$1 == "core_clk" { $$3 = sprintf("%.3f", $$3 + 0.144); $$5 = sprintf("%.3f", $$5 + 0.144) } { print }' \
	  $(PIN_TABLE) > $(HANDOFF_BROKEN)/pins_moved.txt
	@if $(PYTHON) flow/compare_pins.py $(HANDOFF_BROKEN)/pins_moved.txt $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BROKEN)/pins.log; then \
	  echo "handoff-pins-fails: a moved pin passed"; exit 1; \
	fi
	@grep '^MISS core_clk' $(HANDOFF_BROKEN)/pins.log || { echo "handoff-pins-fails: the moved pin was not named"; exit 1; }
	@echo "handoff-pins-fails: the moved pin was caught"
