SRC_PATCHES := $(ROOT)/eco/eco1_bench.patch $(ROOT)/eco/eco1_scan_shift.patch $(sort $(wildcard $(ROOT)/bench/*.patch))
SRC_ORIGINALS := $(wildcard rtl/*.f rtl/*/*.sv tb/*.sv tb/*.svh tb/*.v model/*.sv)

# The locked bench stays as it is: its later runs and checks are patches, applied in order to a copy
$(SRC)/patched: $(SRC_PATCHES) $(SRC_ORIGINALS)
	@echo "src: copy of the RTL, model and bench with the bench's patches"
	@rm -rf $(SRC)
	@mkdir -p $(SRC)
	@cp -r rtl tb model $(SRC)/
	@for patch in $(SRC_PATCHES); do \
	  patch -p1 -s -d $(SRC) < $$patch || { echo "src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: src
src: $(SRC)/patched ## copy of the RTL, model and bench with the bench's patches applied
