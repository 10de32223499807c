REGPORT_DIR := build/regport
REGPORT_SOURCES := nolina_clock_gate.v nolina_sync.v nolina_reset.v nolina_regport.v
REGPORT_CELLS = $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REGPORT_SECONDS := 120
# the kit's cell models carry specify blocks that Icarus skips with these words
REGPORT_KIT_MESSAGES := -e 'sorry: ifnone with an edge-sensitive path is not supported' \
  -e 'Timing checks are not supported'
REGPORT_BENCH_LINES := -e '^(PASS|FAIL|INFO) ' -e '^FATAL: tests/regport_tb\.v:[0-9]+: regport bench failed$$' \
  -e '^ +Time: [0-9]+ +Scope: regport_tb' \
  -e '^tests/regport_tb\.v:[0-9]+: \$$finish called at [0-9]+ \([0-9]+[a-z]+\)$$'

# bench on the sources in folder $1, outputs in $2; status 0 for a pass, 1 for a fail, and 2 for a bench that did
# not compile, did not finish or gave no clear verdict
REGPORT_RUN = regport_run() { \
  sources=; \
  for file in $(REGPORT_SOURCES); do sources="$$sources $$1/$$file"; done; \
  out=$$2; \
  mkdir -p $$out && rm -f $$out/regport_tb.vvp $$out/compile.log $$out/bench.log || return 2; \
  for tool in iverilog vvp timeout; do \
    command -v $$tool > /dev/null || { echo "$$out: $$tool is not installed"; return 2; }; \
  done; \
  for source in $(REGPORT_CELLS) tests/regport_tb.v $$sources; do \
    [ -f $$source ] || { echo "$$out: $$source is missing"; return 2; }; \
  done; \
  iverilog -g2012 -o $$out/regport_tb.vvp -s regport_tb $(REGPORT_CELLS) tests/regport_tb.v $$sources \
    > $$out/compile.log 2>&1 || { cat $$out/compile.log; echo "$$out: the bench does not compile"; return 2; }; \
  if grep -v -E $(REGPORT_KIT_MESSAGES) $$out/compile.log | grep -q .; then \
    grep -v -E $(REGPORT_KIT_MESSAGES) $$out/compile.log; echo "$$out: unexpected compiler message"; return 2; \
  fi; \
  timeout -k 10 $(REGPORT_SECONDS) vvp -n $$out/regport_tb.vvp > $$out/bench.log 2>&1; status=$$?; \
  if [ $$status -ge 124 ]; then \
    tail -5 $$out/bench.log; echo "$$out: vvp timed out after $(REGPORT_SECONDS) s or crashed, status $$status"; \
    return 2; \
  fi; \
  unparsed=$$(grep -v -E $(REGPORT_BENCH_LINES) $$out/bench.log | head -1); \
  if [ -n "$$unparsed" ]; then echo "$$out: unparsed bench line: $$unparsed"; return 2; fi; \
  passes=$$(grep -c '^PASS ' $$out/bench.log); \
  fails=$$(grep -c '^FAIL ' $$out/bench.log); \
  if [ $$status -eq 0 ] && [ $$passes -eq 1 ] && [ $$fails -eq 0 ]; then return 0; fi; \
  if [ $$status -eq 1 ] && [ $$passes -eq 0 ] && grep -q '^FAIL regport: ' $$out/bench.log; then return 1; fi; \
  echo "$$out: no clear verdict, vvp status $$status, $$passes PASS and $$fails FAIL lines"; \
  return 2; \
}

.PHONY: regport-bench test-regport-bench

regport-bench:
	@$(REGPORT_RUN); \
	start=$$(date +%s); \
	regport_run rtl $(REGPORT_DIR); status=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $(REGPORT_DIR)/bench.log 2> /dev/null; \
	echo "regport-bench: $$(( $$(date +%s) - start )) s, log in $(REGPORT_DIR)/bench.log"; \
	[ $$status -eq 0 ]

# every case must make the bench fail; the patches go to copies of the sources, never to rtl/
test-regport-bench:
	@$(REGPORT_RUN); \
	cases=$$(ls tests/cases/regport_*.patch 2> /dev/null); \
	[ -n "$$cases" ] || { echo "FAIL test-regport-bench: no tests/cases/regport_*.patch"; exit 1; }; \
	count=0; missed=0; \
	for case_patch in $$cases; do \
	  name=$$(basename $$case_patch .patch); folder=$(REGPORT_DIR)/cases/$$name; count=$$((count + 1)); \
	  start=$$(date +%s); \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp $(addprefix rtl/,$(REGPORT_SOURCES)) $$folder/rtl/ \
	    && patch -p1 -s -f -d $$folder < $$case_patch > $$folder/patch.log 2>&1 \
	    || { cat $$folder/patch.log; echo "FAIL $$name: the case does not apply"; missed=$$((missed + 1)); continue; }; \
	  regport_run $$folder/rtl $$folder; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$status in \
	    1) echo "PASS $$name: caught in $$seconds s, $$(grep '^FAIL regport: ' $$folder/bench.log)";; \
	    0) echo "FAIL $$name: the bench passes, log in $$folder/bench.log"; missed=$$((missed + 1));; \
	    *) echo "FAIL $$name: the bench gave no verdict, log in $$folder/bench.log"; missed=$$((missed + 1));; \
	  esac; \
	done; \
	echo "test-regport-bench: $$((count - missed)) of $$count cases caught"; \
	[ $$missed -eq 0 ]
