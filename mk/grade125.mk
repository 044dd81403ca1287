# Release 2.0, the 125 MHz grade: the release's sources (the RTL, and the bench with its patches) with the
# grade's patches in grade/ applied on top, in a copy under build/grade125/src. The frozen files stay as they are
G125_BUILD := $(BUILD)/grade125
G125_SRC := $(G125_BUILD)/src
G125_PERIOD := 8.0
G125_PATCHES := $(sort $(wildcard $(ROOT)/grade/g125_*.patch))
G125_RELEASE_PATCHES := $(ROOT)/eco/eco1_bench.patch $(ROOT)/eco/eco1_scan_shift.patch $(sort $(wildcard $(ROOT)/bench/*.patch))
G125_ORIGINALS := $(wildcard rtl/*.f rtl/*/*.sv tb/*.sv tb/*.svh tb/*.v model/*.sv)

$(G125_SRC)/patched: $(G125_RELEASE_PATCHES) $(G125_PATCHES) $(G125_ORIGINALS)
	@echo "grade125: the release's RTL and bench with the grade's patches"
	@rm -rf $(G125_SRC)
	@mkdir -p $(G125_SRC)
	@cp -r rtl tb model $(G125_SRC)/
	@for patch in $(G125_RELEASE_PATCHES) $(G125_PATCHES); do \
	  patch -p1 -s -d $(G125_SRC) < $$patch || { echo "grade125: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: grade125-src
grade125-src: $(G125_SRC)/patched ## copy of the release's RTL and bench with the 125 MHz grade's patches applied
