.PHONY: scan-check xcheck apb-reset-skew detector-equiv stamp-dates notch-sweep notch-follow notch-strongest notch-close \
  notch-check-trace notch-noise

ODB ?= build/flow/results/ihp-sg13g2/stronsay_bft/base/6_final.odb

# shift through every scan chain of a placed or later database
scan-check:
	tests/scan/scan_check.sh $(ODB) build/tests/scan/$(basename $(notdir $(ODB)))

# no unknown output after both resets
xcheck:
	tests/xcheck/xcheck.sh build/tests/xcheck

APB_LATE_NS ?= 0.5

# a fall of rst_n that reaches apb_pready, apb_pslverr or the read-data gate later than the rest
apb-reset-skew:
	tests/apb_reset/apb_reset_skew.sh build/tests/apb_reset $(APB_LATE_NS)

# the detector's carry trees against release 1.3's detector, proved equal
detector-equiv:
	tests/equiv/detector_equiv.sh build/tests/equiv

# the dates that the stage stamp gives kept results keep their order
stamp-dates:
	tests/flow/stamp_dates.sh

SWEEP_PAIRS ?= 20

# random carrier pairs 6 dB apart through the reference model's notch at every k
notch-sweep:
	$(PYTHON) tests/notch/sweep.py --pairs $(SWEEP_PAIRS) --jobs 2

# the strongest carrier changing after the null has settled, through the reference model's eight
# notches with the shared check, at every k and both sampling rates
notch-follow:
	$(PYTHON) tests/notch/follow.py --jobs 2

# two carriers with the null on the stronger one: the locked pair f1 + 3 f2 = fs at k = 4 and MU 5
# over 150,000 samples, drawn pairs 6 dB apart, random and phase-locked, at every k and both
# sampling rates, and 1000 counts at 50 MHz with 800 or 900 at 20 MHz of 135 MHz at k = 4 and 3;
# the shared check must not restart a null that lies on the strongest carrier
notch-strongest:
	$(PYTHON) tests/notch/strongest.py --jobs 2

# noise alone, then 1200 counts beside 600 counts at the null that the noise left, at k = 4 with noise
# of 300 and 100 counts rms: every null must end on the 1200 counts
notch-noise:
	$(PYTHON) tests/notch/noise_first.py --jobs 4

# drawn pairs of 1000 and 800 and of 1000 and 900 counts, too close in level for the check to tell
# apart, in the strongest-carrier and follow tests, against tracking alone on the same inputs; every
# run goes on after a failure and the target fails if one did
notch-close:
	status=0; \
	for levels in 1000,800 1000,900; do \
	  $(PYTHON) tests/notch/strongest.py --jobs 2 --parts 2 --levels $$levels || status=1; \
	  $(PYTHON) tests/notch/follow.py --jobs 2 --levels $$levels || status=1; \
	done; \
	exit $$status

# the shared check's sum, restarts and tick counts of the RTL against the model, sample by sample,
# in Icarus
notch-check-trace:
	tests/notch/check_trace.sh build/tests/check_trace
