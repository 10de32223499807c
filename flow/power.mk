# power of a database in the workload's virus window, at TT with the func constraints

POWER_DB ?= $(OUT)/global_route.odb
POWER_DIR = $(OUT)/power/$(basename $(notdir $(POWER_DB)))
POWER_THREADS := 4
POWER_SCOPE_nolina_lane := nolina_tb/dut/u_lane0
POWER_SCOPE_nolina_vrs := nolina_tb/dut
POWER_SPEF ?=
# the top counts each lane with the lane's own power: a figure in mW, or a lane estimate's power.txt
LANE_POWER ?= build/nolina_lane/power/$(basename $(notdir $(POWER_DB)))/power.txt
POWER_TABLE ?= $(POWER_DIR)/instances.tsv
POWER_NETLIST ?= $(POWER_DIR)/$(LEVEL).v
# macro figures that a table leaves out, as MASTER=MW
POWER_FIGURES ?=

.PHONY: power-estimate power-breakdown

power-estimate: macro_power
	@test -f $(POWER_DB) || { echo "power-estimate: $(POWER_DB) is missing" >&2; exit 1; }
	@mkdir -p $(POWER_DIR)
	@lane_mw=; \
	if [ $(LEVEL) = nolina_vrs ]; then \
	  lane_mw=$(LANE_POWER); \
	  if [ -f "$(LANE_POWER)" ]; then lane_mw=$$(sed -n 's/^estimate_total_mw //p' $(LANE_POWER)); fi; \
	  echo "$$lane_mw" | grep -Eq '^[0-9]+(\.[0-9]+)?$$' \
	    || { echo "power-estimate: no lane power in LANE_POWER=$(LANE_POWER)" >&2; exit 1; }; \
	  echo "power-estimate: each lane at $$lane_mw mW"; \
	fi; \
	env THREADS=$(POWER_THREADS) python3 scripts/power_activity.py --level $(LEVEL) --database $(POWER_DB) \
	  --out $(POWER_DIR) || exit 1; \
	start=$$(date +%s); \
	env POWER_DB=$(POWER_DB) POWER_VCD=$(POWER_DIR)/window.vcd POWER_SCOPE=$(POWER_SCOPE_$(LEVEL)) \
	  POWER_MACRO_DIR=$(OUT)/macro_power POWER_DIR=$(POWER_DIR) POWER_SPEF=$(POWER_SPEF) POWER_BLOCK_MW=$$lane_mw \
	  openroad -threads $(POWER_THREADS) -exit -no_init flow/power_estimate.tcl > $(POWER_DIR)/power_estimate.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power_estimate.log >&2; echo "power-estimate: openroad failed" >&2; exit 1; }; \
	echo "openroad_seconds $$(( $$(date +%s) - start ))"; \
	grep -q '^estimate_total_mw ' $(POWER_DIR)/power.txt \
	  || { echo "power-estimate: no total in $(POWER_DIR)/power.txt" >&2; exit 1; }; \
	cat $(POWER_DIR)/power.txt

# a sign-off table works too: POWER_TABLE=build/signoff/LEVEL/power/instances.tsv with POWER_DB of its database
power-breakdown:
	@test -f $(POWER_TABLE) || { echo "power-breakdown: $(POWER_TABLE) is missing" >&2; exit 1; }
	@if [ ! -f $(POWER_NETLIST) ]; then \
	  mkdir -p $(dir $(POWER_NETLIST)); \
	  env DFT_DB=$(POWER_DB) DFT_NETLIST=$(POWER_NETLIST) openroad -threads $(POWER_THREADS) -exit -no_init \
	    scripts/write_netlist.tcl > $(POWER_NETLIST).log 2>&1 \
	    || { tail -5 $(POWER_NETLIST).log >&2; echo "power-breakdown: no netlist from $(POWER_DB)" >&2; exit 1; }; \
	fi
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_breakdown.py $(POWER_TABLE) $(POWER_NETLIST) $(addprefix --figure ,$(POWER_FIGURES)) \
	  > $(POWER_DIR)/breakdown.txt || exit 1; cat $(POWER_DIR)/breakdown.txt
