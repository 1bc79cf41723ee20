# =============================================================================
# eco.mk : patched source copy of the ECO revision
# =============================================================================

ECO_SRC     := $(ROOT)/build/eco/src
ECO_PATCHES  = $(sort $(wildcard $(ROOT)/eco/rtl/*.patch)) $(sort $(wildcard $(ROOT)/eco/tb/*.patch))
ECO_TB_NEW   = $(sort $(wildcard $(ROOT)/eco/tb/*.sv))

.PHONY: eco-src

# The copy is rebuilt on every call, so that a changed patch always takes
# effect. Fuzz is refused and rejected hunks are not kept, so any hunk that
# does not apply exactly stops the target.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "eco-src: $${file#$(ROOT)/}"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC) -i $$file || { echo "eco-src: $${file#$(ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(ECO_TB_NEW),cp $(ECO_TB_NEW) $(ECO_SRC)/tb/)
	cd $(ROOT) && $(PYTHON) eco/design_json.py --base design.json --copy build/eco/src \
	  --out build/eco/src/design.json

# =============================================================================
# ECO benches
# =============================================================================
include $(ROOT)/eco/tb.mk
