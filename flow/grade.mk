# ----------------------------------------------------------------------------
# grade.mk: speed grade of the build
# ----------------------------------------------------------------------------

# Both grades build from the same RTL and constraint files. GRADE picks the
# core period, which the constraints read from the environment, the build
# folder, the sign-off configurations and the cases that the benches replay.
# A case holds its core period, so the 1.2 GHz grade replays the same
# vectors from cases whose period is 832 ps.
GRADE ?= 1125

ifeq ($(GRADE),1125)
GRADE_SUFFIX    :=
GRADE_BUILD     := build
GRADE_PERIOD_NS := 0.8889
GRADE_PERIOD_PS := 888
GRADE_CASE_DIR  := tests/cases
else ifeq ($(GRADE),1200)
GRADE_SUFFIX    := _1200
GRADE_BUILD     := build/g1200
GRADE_PERIOD_NS := 0.8333
GRADE_PERIOD_PS := 832
GRADE_CASE_DIR  := tests/cases_1200
else
$(error GRADE is 1125 or 1200, not $(GRADE))
endif

export GRADE
