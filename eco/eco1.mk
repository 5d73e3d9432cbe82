# ECO 1 on release 1.1: lane map 5 frames from the spare lane, and the output parity is odd.
# The release's sources and stages stay as they are; the patched sources live in a copy under build/eco1.

ECO_WORK := $(CURDIR)/build/eco1
ECO_SRC := $(ECO_WORK)/src
ECO_PNR := $(ECO_WORK)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl tb model -type f | sort)

.PHONY: eco-src eco-synth eco eco-gds eco-bench

# patched copy of the RTL, testbench and reference model
$(ECO_WORK)/src.stamp: FORCE
	$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/patched.txt: $(ECO_WORK)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "== $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done > $@.log
	mv $@.log $@

eco-src: $(ECO_SRC)/patched.txt
