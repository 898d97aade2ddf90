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
