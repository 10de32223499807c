# hand-off views of both levels, gathered from their ECO stages, which write them from each level's final database;
# the SDC is written here once for each mode, because the constraints file selects its mode when it is read

HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
handoff_views = build/$(1)/eco/$(1).lef build/$(1)/eco/views/$(1).v \
  $(foreach corner,SS TT FF,build/$(1)/eco/$(1)_$(corner).lib build/$(1)/eco/views/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),build/$(1)/eco/views/$(1)_$(mode).sdc)
HANDOFF_FILES := $(call handoff_views,nolina_lane) $(call handoff_views,nolina_vrs)

.PHONY: handoff handoff-sdc check-abstract test-abstract

# the top's abstract leaves the register file's notch free, and the check fails on the box-shaped abstract of
# release 1.0
ABSTRACT_CHECK = tclsh scripts/check_abstract.tcl
check-abstract:
	@$(ABSTRACT_CHECK) build/nolina_vrs/eco/nolina_vrs.lef build/nolina_vrs/eco/check_abstract.txt

test-abstract:
	@mkdir -p build/nolina_vrs
	@if $(ABSTRACT_CHECK) tests/cases/abstract_box.lef build/nolina_vrs/test_abstract_box.txt > /dev/null; then \
	  echo "FAIL tests/cases/abstract_box.lef: the abstract check passes a box over the notch"; exit 1; \
	else \
	  grep -q '^FAIL notch' build/nolina_vrs/test_abstract_box.txt \
	    || { echo "FAIL tests/cases/abstract_box.lef: the check failed for another reason"; exit 1; }; \
	  echo "PASS tests/cases/abstract_box.lef: finds what it must"; \
	fi

handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  $(STAGE) $@_$$mode $(ECO_OUT)/views/$(LEVEL)_$$mode.sdc $(ECO_OUT)/final.odb $(COMMON) \
	    flow/handoff_sdc.tcl -- \
	    env MODE=$$mode SDC_DB=$(ECO_OUT)/final.odb SDC_OUT=$(ECO_OUT)/views/$(LEVEL)_$$mode.sdc \
	    $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done

# the top's GDS holds the lanes' layout, so the lane's own GDS is not handed off
handoff: check-abstract test-abstract
	@$(MAKE) --no-print-directory LEVEL=nolina_lane handoff-sdc
	@$(MAKE) --no-print-directory LEVEL=nolina_vrs handoff-sdc
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(HANDOFF_FILES) build/nolina_vrs/eco/final.gds; do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@cp build/nolina_vrs/eco/final.gds $(HANDOFF_DIR)/nolina_vrs.gds
	@for file in $(HANDOFF_FILES); do cp $$file $(HANDOFF_DIR)/ || exit 1; done
	@cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"
