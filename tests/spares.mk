# ==============================================================================
# spares.mk    Spare sets against the plan
# ==============================================================================

SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# check_spares(level, def, plan, report)
check_spares = $(PYTHON) scripts/check_spares.py --def $(2) --plan $(3) --cells flow/spare_cells.csv \
               --lef $(SPARE_LEFS) --report $(4)

.PHONY: check-spares check-spares-fault

check-spares: $(BUILD)/ssr_tile/final.def $(BUILD)/ssr_top/final.def scripts/check_spares.py
	$(call check_spares,ssr_tile,$(BUILD)/ssr_tile/final.def,flow/spares_ssr_tile.csv,$(BUILD)/ssr_tile/spares.rpt)
	$(call check_spares,ssr_top,$(BUILD)/ssr_top/final.def,flow/spares_ssr_top.csv,$(BUILD)/ssr_top/spares.rpt)

# Three bad inputs, each of which must fail: the tile's plan without one
# set, a tile whose spare NAND input is moved off its tie net, and a tile
# whose spare inverter drives a released register's scan input.
SPARE_FAULTS := $(CHECKS)/spares

check-spares-fault: $(BUILD)/ssr_tile/final.def scripts/check_spares.py scripts/spare_faults.py
	@mkdir -p $(SPARE_FAULTS)
	$(PYTHON) scripts/spare_faults.py --def $(BUILD)/ssr_tile/final.def --plan flow/spares_ssr_tile.csv \
	    --out $(SPARE_FAULTS) --drop-set r1c2 --untie spare_r0c0_nand2x1_0/A --load spare_r0c0_invx1_0/Y \
	    --load-by $$(grep -m1 -oE '\( [^ ]+ SI \)' $(BUILD)/ssr_tile/final.def | awk '{print $$2 "/SI"}')
	@status=0; \
	for case in "plan_short.csv $(BUILD)/ssr_tile/final.def" "flow/spares_ssr_tile.csv $(SPARE_FAULTS)/untied.def" \
	            "flow/spares_ssr_tile.csv $(SPARE_FAULTS)/loaded.def"; do \
	    set -- $$case; plan=$$1; [ -f $$plan ] || plan=$(SPARE_FAULTS)/$$1; \
	    if $(call check_spares,ssr_tile,$$2,$$plan,$(SPARE_FAULTS)/report.txt) > $(SPARE_FAULTS)/case.log 2>&1; then \
	        echo "FAIL: the spare check passed $$case"; status=1; \
	    else \
	        echo "caught $$case: $$(grep -m1 '^FAIL' $(SPARE_FAULTS)/case.log)"; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "CHECK PASS spares-fault: 3 of 3 bad inputs fail" || { echo "CHECK FAIL spares-fault"; exit 1; }
