# ==============================================================================
# checks.mk                Reset and scan simulations of the mou block
# ==============================================================================

# Settings and tool lines, when run alone with make -f checks/checks.mk
ifndef simulate_netlist
include flow/settings.mk
include flow/grade.mk
include tools/tools.mk
endif

SIM_OUT  ?= $(BUILD)/sim
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

SIM_SEED ?= 1
SIM_WALL ?= 900

SRAM_MODELS := sim/fakeram7_256x32.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
CELL_MODELS := $(SIM_OUT)/cells/asap7_cells.v

RESET_RTL     ?= $(RTL)
RESET_NETLIST ?= $(BUILD)/synth/mou.v
SCAN_NETLIST  ?= $(BUILD)/final/mou.v
SCAN_TABLE    ?= $(BUILD)/scan_chains.txt

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist scan-flush check-cases-sim

# $(call run_sim,NAME,COMMAND): the bench must exit 0 and log its PASS line
define run_sim
@echo "simulation $(1)"
@timeout $(SIM_WALL) $(2) > $(SIM_OUT)/$(1).log 2>&1; status=$$?; \
    if [ $$status -eq 124 ]; then echo "$(1): no result after $(SIM_WALL) s"; exit 1; fi; \
    if [ $$status -ne 0 ]; then tail -25 $(SIM_OUT)/$(1).log; echo "$(1): exit status $$status"; exit 1; fi
@grep -qE '^[a-z-]+: PASS' $(SIM_OUT)/$(1).log || { tail -25 $(SIM_OUT)/$(1).log; echo "$(1): no PASS line"; exit 1; }
@grep -E '^[a-z-]+: ' $(SIM_OUT)/$(1).log
endef

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py --models $(PLATFORM)/verilog/stdcell --out $@

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

reset-sim: reset-sim-rtl reset-sim-netlist

# The RTL instantiates the kit's clock gate, so the cell models come too
reset-sim-rtl: $(CELL_MODELS) $(RESET_RTL) $(SRAM_MODELS) tb/mou_reset_tb.sv
	@mkdir -p $(SIM_OUT)
	@printf '%s\n' $^ > $(SIM_OUT)/reset_rtl.f
	$(call run_sim,reset_rtl,$(call simulate_rtl,$(SIM_OUT)/reset_rtl.f,mou_reset_tb,$(SIM_SEED)))

# The netlist is copied first because the flow may rewrite it during the run
reset-sim-netlist: $(RESET_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) tb/mou_reset_tb.sv
	@mkdir -p $(SIM_OUT)
	cp $(RESET_NETLIST) $(SIM_OUT)/reset_netlist.v
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SIM_OUT)/reset_netlist.v tb/mou_reset_tb.sv > $(SIM_OUT)/reset_netlist.f
	$(call run_sim,reset_netlist,$(call simulate_netlist,$(SIM_OUT)/reset_netlist.f,mou_reset_tb,$(SIM_SEED)))

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

scan-flush: $(SCAN_NETLIST) $(SCAN_TABLE) $(CELL_MODELS) $(SRAM_MODELS) tb/mou_scan_tb.sv
	@mkdir -p $(SIM_OUT)
	cp $(SCAN_NETLIST) $(SIM_OUT)/scan_netlist.v
	cp $(SCAN_TABLE) $(SIM_OUT)/scan_chains.txt
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SIM_OUT)/scan_netlist.v tb/mou_scan_tb.sv > $(SIM_OUT)/scan_flush.f
	$(call run_sim,scan_flush,$(call simulate_netlist,$(SIM_OUT)/scan_flush.f,mou_scan_tb,$(SIM_SEED),+chains=$(SIM_OUT)/scan_chains.txt))

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

check-cases-sim: $(SCAN_NETLIST) $(SCAN_TABLE)
	SIM_OUT=$(SIM_OUT) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$(SCAN_TABLE) THREADS=$(THREADS) \
	    bash tests/cases/run_sim_cases.sh
