# ----------------------------------------------------------------------
# ir_sum.mk
# Sum of the two levels' static drop and its bad case
# ----------------------------------------------------------------------

.PHONY: ir-sum ir-sum-selftest

# Each level's sign-off run, as make signoff leaves them
IR_SUM_TILE_REPORT ?= build/signoff/mauke_tile/report.json
IR_SUM_TOP_REPORT  ?= build/signoff/mauke_fr/report.json

ir-sum:
	python3 scripts/ir_sum/ir_sum.py --tile $(IR_SUM_TILE_REPORT) --top $(IR_SUM_TOP_REPORT)

# Drops of 0.9% and 1.2% in the tile and 1.9% on both rails at the top
# must fail on VSS (3.1%) and pass on VDD (2.8%).
ir-sum-selftest:
	@if python3 scripts/ir_sum/ir_sum.py --tile tests/cases/ir_sum_over_tile.json \
	     --top tests/cases/ir_sum_over_top.json > build/ir_sum_bad.log 2>&1; then \
	  cat build/ir_sum_bad.log; echo "ir-sum-selftest: the bad case passed"; exit 1; fi
	@cat build/ir_sum_bad.log
	@grep -q "^FAIL VSS: tile 1.200% + top 1.900% = 3.100%" build/ir_sum_bad.log \
	  && grep -q "^PASS VDD" build/ir_sum_bad.log \
	  || { echo "ir-sum-selftest: the bad case failed for another reason"; exit 1; }
	@echo "ir-sum-selftest: the bad case failed as expected"
