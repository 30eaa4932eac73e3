# Scan shift of every chain in the routed netlist of each level, in the four-state simulator without timing

include tools/sim.mk

SCAN_DIR       ?= $(BUILD)/scan
SCAN_THREADS   ?= 4
SCAN_LEVELS    := kangri_mud kangri_mud_revb
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS    := $(STDCELL_MODELS)/sg13g2_stdcell.v $(STDCELL_MODELS)/sg13g2_udp.v \
                  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Revision B is placed from the base's frozen netlist and keeps its chains
SCAN_CHAINS_kangri_mud      = $(BUILD)/kangri_mud/chains.txt
SCAN_CHAINS_kangri_mud_revb = $(BUILD)/kangri_mud/chains.txt

.PHONY: scan-shift $(addprefix scan-shift.,$(SCAN_LEVELS))
scan-shift: $(addprefix scan-shift.,$(SCAN_LEVELS))

# The netlist is not a prerequisite: a stale or missing one is the flow's to write, and this check never
# starts a layout run of its own
$(addprefix scan-shift.,$(SCAN_LEVELS)): scan-shift.%: tests/scan/scan_shift_tb.sv
	@test -f $(BUILD)/$*/final.v || { echo "FAIL  scan shift $*: no $(BUILD)/$*/final.v"; exit 1; }
	@test -f $(SCAN_CHAINS_$*) || { echo "FAIL  scan shift $*: no $(SCAN_CHAINS_$*)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/$*
	@awk '{ printf "@%x %x\n", $$1, $$2 }' $(SCAN_CHAINS_$*) > $(SCAN_DIR)/$*/lengths.hex
	@echo $(SCAN_MODELS) $(BUILD)/$*/final.v | tr ' ' '\n' > $(SCAN_DIR)/$*/files.f
	@$(call run_sim4_netlist,$(SCAN_DIR)/$*/files.f,tests/scan/scan_shift_tb.sv,scan_shift_tb,\
	  +lengths=$(SCAN_DIR)/$*/lengths.hex,$(SCAN_DIR)/$*/scan_shift.log,$(SCAN_THREADS)) || { tail -20 $(SCAN_DIR)/$*/scan_shift.log; exit 1; }
	@grep "^SCAN FAIL chain" $(SCAN_DIR)/$*/scan_shift.log | head -20 || true
	@if grep -qx 'SCAN PASS' $(SCAN_DIR)/$*/scan_shift.log && ! grep -q '^SCAN FAIL' $(SCAN_DIR)/$*/scan_shift.log; then \
	  echo "pass  scan shift $*: $$(wc -l < $(SCAN_CHAINS_$*)) chains of $$(cut -d ' ' -f 2 $(SCAN_CHAINS_$*) | sort -n | uniq | paste -sd /) flops"; \
	else \
	  echo "FAIL  scan shift $*: $$(grep '^SCAN' $(SCAN_DIR)/$*/scan_shift.log | tail -n 1)"; exit 1; \
	fi
