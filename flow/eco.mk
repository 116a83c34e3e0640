# ECO 1: DROP_MISS
# Release 1.3 is release 1.2's routed top changed in metal only. The frozen RTL, bench and reference model stay as
# they are; the change to each is a patch in eco/ that is applied to a copy under ECO_SOURCES.
ECO_BUILD := $(abspath build/rsch_top_eco1)
ECO_RESULTS := $(ECO_BUILD)/results
ECO_SOURCES := build/rsch_top_eco1/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched.txt

$(ECO_SOURCES)/patched.txt: $(call stamp,$(ECO_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv model/*.py))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@
