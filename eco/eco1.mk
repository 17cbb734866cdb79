# ===========================================================================
# eco1.mk : patched sources of ECO 1
# ===========================================================================

ECO1_PATCHES := eco/eco1
ECO1_SRC     := $(or $(BUILD),build)/eco1/src

.PHONY: eco1-sources

# rtl/, model/, tb/ and sim/ of release 2.0 are copied and patched. The copy
# is made anew each time, so a patch that no longer applies fails here.
eco1-sources:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb sim tests $(ECO1_SRC)/
	for part in rtl model tb; do \
	  test ! -f $(ECO1_PATCHES)/$$part.patch || \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $(ECO1_PATCHES)/$$part.patch || exit 1; \
	done
