# ECO 1 (release 1.1): A_BIST_EN of every macro held low while scan_mode is high.
# Release 1.0's RTL, bench and flow scripts stay as they are; the changes are the patches in eco/, applied here
# to a copy in the build folder.

ECO1_BUILD ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src

# the patched copy of rtl/, tb/ and the scan shift simulation, made again when a patch or a patched file changes
$(ECO1_SRC)/stamp: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/* scripts/scan_sim/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/scripts
	cp -r rtl tb $(ECO1_SRC)/
	cp -r scripts/scan_sim $(ECO1_SRC)/scripts/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

eco1-src: $(ECO1_SRC)/stamp
