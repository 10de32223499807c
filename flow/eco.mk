# ECO on the routed database, from the parasitics, drop maps and deck markers of its sign-off run, which make does
# not build, so the stage names its files as inputs rather than the route target; the run's report, which names the
# failing rules, changes with every run and is read without being an input

ECO_OUT = $(OUT)/eco
# the top repairs hold only below the 5 ps that each level keeps in hand at sign-off, plus 1 ps for the flow's
# reading, and spends setup on it down to the same figure; the lane keeps the flow's hold margin
ECO_MARGIN_PS_nolina_vrs := 6
ECO_MARGIN_PS = $(ECO_MARGIN_PS_$(LEVEL))
ECO_SIGNOFF ?= $(SIGNOFF_DIR)/$(LEVEL)
ECO_INPUTS = $(OUT)/final.odb $(ECO_SIGNOFF)/parasitics/SS.spef $(ECO_SIGNOFF)/parasitics/FF.spef \
  $(ECO_SIGNOFF)/ir/VDD.voltage.csv $(ECO_SIGNOFF)/ir/VSS.voltage.csv $(ECO_SIGNOFF)/drc/violations.txt \
  signoff/$(LEVEL).limits.toml

.PHONY: eco eco-views eco-gds eco-layout test-hot-spots

eco:
	@$(STAGE) $@ $(ECO_OUT)/final.odb $(ECO_INPUTS) $(ROUTE_COMMON) flow/eco.tcl flow/hot_spots.tcl flow/eco_route.tcl \
	  flow/repair.tcl -- \
	  env ECO_SIGNOFF=$(ECO_SIGNOFF) $(if $(ECO_DROP_PCT),ECO_DROP_PCT=$(ECO_DROP_PCT)) \
	    $(if $(ECO_MARGIN_PS),ECO_MARGIN_PS=$(ECO_MARGIN_PS)) sh -c '$(OPENROAD) flow/eco.tcl || exit 1; $(ECO_ROUTE)'

eco-gds: eco
	@$(STAGE) $@ $(ECO_OUT)/final.gds $(ECO_OUT)/final.def $(ECO_OUT)/final.odb $(BLOCK_GDS) flow/stream.py -- \
	  klayout -zz -rd def_file=$(ECO_OUT)/final.def -rd out_file=$(ECO_OUT)/final.gds -rd top=$(TOP) \
	    -rd lefs="$(STREAM_LEFS)" -rd gds_files="$(CELL_GDS) $(BLOCK_GDS)" -rd allow_empty="fakeregfile_.*" \
	    -r flow/stream.py

# hand-off views of the ECO result, one session a corner
eco-views: eco
	@for corner in SS TT FF; do \
	  $(STAGE) $@_$$corner $(ECO_OUT)/$(LEVEL)_$$corner.lib $(ECO_OUT)/final.odb $(COMMON) flow/views.tcl -- \
	    env OUT=$(ECO_OUT) CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done

eco-layout: eco-gds eco-views

# the hot-spot search must find what each case plants in the drop maps and stop on an unreadable map
test-hot-spots:
	@env ECO_SIGNOFF=$(ECO_SIGNOFF) python3 scripts/test_hot_spot_cases.py
