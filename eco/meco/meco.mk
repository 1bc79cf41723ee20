# =============================================================================
# meco.mk : patched source copy of the metal-only revision
# =============================================================================

MECO_SRC     := $(ROOT)/build/meco/src
MECO_PATCHES  = $(sort $(wildcard $(ROOT)/eco/meco/rtl/*.patch)) $(sort $(wildcard $(ROOT)/eco/meco/tb/*.patch))
MECO_TB_NEW   = $(sort $(wildcard $(ROOT)/eco/meco/tb/*.sv))

.PHONY: meco-src

# The ECO revision's patches and new bench files go first, then the
# metal-only patches on top of them, each as eco-src applies its own. The
# copy does not use build/eco, so it can be made while the ECO stage works
# there.
meco-src:
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(MECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "meco-src: $${file#$(ROOT)/}"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(MECO_SRC) -i $$file || { echo "meco-src: $${file#$(ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(ECO_TB_NEW),cp $(ECO_TB_NEW) $(MECO_SRC)/tb/)
	for file in $(MECO_PATCHES); do \
	  echo "meco-src: $${file#$(ROOT)/}"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(MECO_SRC) -i $$file || { echo "meco-src: $${file#$(ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(MECO_TB_NEW),cp $(MECO_TB_NEW) $(MECO_SRC)/tb/)
	cd $(ROOT) && $(PYTHON) eco/design_json.py --base design.json --copy $(MECO_SRC:$(ROOT)/%=%) \
	  --out $(MECO_SRC:$(ROOT)/%=%)/design.json
