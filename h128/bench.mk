# The derivative's runs hold every run of release 1.2.1's bench, and its
# bench and model differ from release 1.2.1's in the height range, the SHAPE
# field and mask, the identification and the derivative's own tests alone.
.PHONY: check-h128-bench
check-h128-bench: h128-source
	@bash h128/check_bench.sh $(METAL_SOURCE) $(H128_SOURCE)
