# MODEL CHECK
# The Liberty models against the flat timing of the signed-off layout, port by port, under the
# same constraints without driving cells on both sides. The check reads the views and the
# sign-off's parasitics as they stand and builds neither, because both come from long runs.
MODEL_CHECK_DIR := build/model_check
MODEL_CHECK_VIEWS ?= build/views
MODEL_CHECK_DEF ?= build/flow/final.def
MODEL_CHECK_ABSTRACT ?= $(MODEL_CHECK_VIEWS)/beq.lef
MODEL_CHECK_SPEF_slow ?= $(MODEL_CHECK_VIEWS)/beq_slow.spef
MODEL_CHECK_SPEF_fast ?= $(MODEL_CHECK_VIEWS)/beq_fast.spef
MODEL_CHECK_LIBERTY_func_slow ?= $(MODEL_CHECK_VIEWS)/beq_func_slow.lib
MODEL_CHECK_LIBERTY_func_fast ?= $(MODEL_CHECK_VIEWS)/beq_func_fast.lib
MODEL_CHECK_LIBERTY_shift_slow ?= $(MODEL_CHECK_VIEWS)/beq_shift_slow.lib
MODEL_CHECK_LIBERTY_shift_fast ?= $(MODEL_CHECK_VIEWS)/beq_shift_fast.lib
MODEL_CHECK_MODES ?= func shift
# The bar adds up what still parts the two sides, each at its worst over the checked ports of
# the views of release 1.0 (slow corner): the output tables read between their load points at
# 20 fF (2.9 ps), the model's own values at those points (5.2 ps, the writer's constant raise of
# each late table), the two timers on one path (0.4 ps) and rounding (0.1 ps). Both sides read
# one SPEF, and the input checks are read at the tables' first point, at ideal transitions.
# The sum is 8.6 ps.
MODEL_CHECK_THRESHOLD ?= 10
MODEL_CHECK_JOBS ?= 2

MODEL_CHECK_COMMAND = python3 scripts/model_check.py --layout $(MODEL_CHECK_DEF) --abstract $(MODEL_CHECK_ABSTRACT) \
	--threshold $(MODEL_CHECK_THRESHOLD) --threads $(or $(THREADS),4) --jobs $(MODEL_CHECK_JOBS)

# Both sides count the port delays from the clock pins, as the chip does with a model. The
# budgets of the constraints count from the mean clock arrival at the registers, which the
# model's wrapper does not have, so the copy drops that reference.
# $(1): mode, $(2): output folder
define model_check_constraints
mkdir -p $(2) && grep -v "^ *set_driving_cell" $(VIEW_SDC_$(1)) \
	| sed -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' > $(2)/$(1).sdc && \
	! grep -q at_mean_arrival $(2)/$(1).sdc
endef

.PHONY: model-check model-check-bad

model-check:
	@$(foreach mode,$(MODEL_CHECK_MODES),$(call model_check_constraints,$(mode),$(MODEL_CHECK_DIR)) &&) true
	@$(MODEL_CHECK_COMMAND) --out $(MODEL_CHECK_DIR) $(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,slow fast, \
		--run $(mode) $(corner) $(MODEL_CHECK_DIR)/$(mode).sdc $(MODEL_CHECK_LIBERTY_$(mode)_$(corner)) $(MODEL_CHECK_SPEF_$(corner))))

# The check must reject the slow model against the flat timing at the fast corner, and must
# get as far as the comparison to do so.
model-check-bad:
	@$(call model_check_constraints,func,$(MODEL_CHECK_DIR)/bad)
	@if $(MODEL_CHECK_COMMAND) --out $(MODEL_CHECK_DIR)/bad --run func fast $(MODEL_CHECK_DIR)/bad/func.sdc \
		$(MODEL_CHECK_LIBERTY_func_slow) $(MODEL_CHECK_SPEF_fast) > $(MODEL_CHECK_DIR)/bad/check.log 2>&1; then \
		echo "model check passed the slow model at the fast corner"; exit 1; \
	elif grep -q "^FAIL func fast: .* ps$$" $(MODEL_CHECK_DIR)/bad/check.log; then \
		grep "^FAIL" $(MODEL_CHECK_DIR)/bad/check.log | head -5; echo "model check rejected the slow model at the fast corner, as it must"; \
	else tail -3 $(MODEL_CHECK_DIR)/bad/check.log; echo "model check failed before it compared the arcs"; exit 1; fi
