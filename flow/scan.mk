# Scan shift simulation

SCAN_SHIFT_DB ?= $(PNR_DIR)/place.odb
SCAN_SHIFT_DIR ?= build/scan/shift

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_DB)
	ECO_SPARES=$(ECO_SPARES) THREADS=$(PNR_THREADS) scripts/scan_shift.sh $(SCAN_SHIFT_DB) $(SCAN_SHIFT_DIR)
