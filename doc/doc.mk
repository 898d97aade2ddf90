# ----------------------------------------------------------------------------
# doc.mk: document tables generated from the build
# ----------------------------------------------------------------------------

ifndef TOP_BUILD
include flow/top.mk
endif

# The slice's pin and supply tables, from the LEF abstract of the routed top
DOC_SLICE_LEF := $(TOP_BUILD)/lef/shamal_eq.lef

doc/slice_pins.rst: $(DOC_SLICE_LEF) flow/pin_table.py
	python3 flow/pin_table.py --lef $(DOC_SLICE_LEF) --output $@

# The link figures of the integration notes (sections 3.2 and 4.2), from
# sign-off's timing of the routed slice
.PHONY: doc-link-figures

doc-link-figures:
	@mkdir -p $(GRADE_BUILD)/doc
	python3 doc/link_figures.py --timing build/signoff/shamal_eq$(GRADE_SUFFIX)/timing --grade $(GRADE) \
	    --report $(GRADE_BUILD)/doc/link_figures.txt
