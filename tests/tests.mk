.PHONY: scan-check xcheck

ODB ?= build/flow/results/ihp-sg13g2/stronsay_bft/base/6_final.odb

# shift through every scan chain of a placed or later database
scan-check:
	tests/scan/scan_check.sh $(ODB) build/tests/scan/$(basename $(notdir $(ODB)))

# no unknown output after both resets
xcheck:
	tests/xcheck/xcheck.sh build/tests/xcheck
